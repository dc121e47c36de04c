=========================================
Run record: signoff-9, release 1.1
=========================================

1 Run
=====

Commit ac16fb6 was checked out afresh beside the locked limits, with an
empty build folder, and built with ``make signoff THREADS=8``
(3,578 s). ``make views`` then had nothing to do, ``make handoff``
ran the comparison of the views with sign-off and gathered the hand-off
folder, and ``signoff run signoff/jb2_chip.toml --release --out
build/signoff-release/jb2_chip`` judged the same build (1,529 s).
runs/signoff.csv was renewed with ``make signoff-record`` in run
gated-record, a build of commit ea5f241 whose layout sources are those of
ac16fb6. Its final DEF equals that of this run byte for byte.

Against release 1.0.1 the netlist has 572 clock gates inferred by
synthesis over 2,958 enable registers (runs/clock_gating.rst), the clock
tree's leaves are sized to their loads (runs/clock_power.rst), hold is
repaired before routing only where the estimate misses
(runs/hold_buffers.rst), and the floorplan plan states the placement that
is kept, after its review (doc/design_review.rst, section 3). The RTL,
the testbench and the bench cases are those of release 1.0.

Both runs gave SIGNOFF PASS with 30 checks passed and none failed or open.
The lock, goals and record checks passed in both.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   28 of 28 items passed, 98 s
   PASS  slack        60 of 60 items passed, 106 s
   PASS  clocks       36 of 36 items passed, 175 s
   PASS  ir           2 of 2 items passed, 695 s
   PASS  lvs          26 of 26 items passed, 1410 s
   PASS  drc          3 of 3 items passed, 1523 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS jb2_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lines above are the release run's. make signoff printed the same
verdict, and the record check found every figure within its bound of
runs/signoff.csv. The project's own steps all passed: the netlist
simulations, the checks and the power runs (4 passed, 0 failed). make
handoff ran the comparison of the timing models first: all 176 arcs of each
model lie 1 ps on the safe side of sign-off, the largest share being
0.98% (code_ready hold at the slow corner), and it gathered 34 files of
431 MB with the three bad lists refused.

2 Figures
=========

The figures of signoff-9 are given below beside those of signoff-8.

.. table:: Figures of signoff-8 and signoff-9

   ================================ ============ ============
   Figure                           signoff-8    signoff-9
   ================================ ============ ============
   power, peak window               111.13 mW    90.86 mW
   exact stream                     90.93 mW     81.15 mW
   BIST groups 0 to 3               52.39, 44.17 47.82, 39.53
                                    31.79, 28.16 27.22, 23.39
   setup slack, func and mbist      +0.493 ns    +0.398 ns
   setup slack, shift               +2.030 ns    +2.666 ns
   hold slack, fast corner          +0.059 ns    +0.029 ns
   clock insertion, skew, slow      3.235, 0.414 3.292, 0.586
   clock insertion, skew, typical   2.150, 0.328 2.241, 0.468
   clock insertion, skew, fast      1.531, 0.278 1.636, 0.395
   static IR drop                   0.424%       0.354%
   supply electromigration          40.1%        39.2%
   clock trunk                      19.1%        18.0%
   DRC, LVS                         clean        clean
   synthesized cells, logic cells   35,038,      30,226,
                                    32,684       28,422
   cell area                        920,686 um2  866,668 um2
   routed utilization               55.34%       54.00%
   hold buffers                     1,123        799
   ================================ ============ ============

Insertion delay and skew are the project's clock check on the routed
layout, with gated and ungated registers both counted. The outline is the
frozen one of release 1.0 (532 rows by 4,190 sites, 2,682 um die), and the
synthesized netlist fills 51.13% of its core, against the frozen 51.84%.

3 Power
=======

Power falls 20.27 mW, 18.2% below release 1.0's 111.13 mW. The table below
splits sign-off's figure of the peak window by group, from its instance
table (make power-record).

.. table:: Peak-window power by group in mW, signoff-8 and signoff-9

   ============= ========= ========= =======
   Group         signoff-8 signoff-9 Change
   ============= ========= ========= =======
   SRAMs         40.32     40.32      0.00
   registers     33.70     20.44     -13.26
   clock network 24.50     17.68      -6.82
   pads          8.36      8.36       0.00
   other logic   4.24      4.06      -0.18
   total         111.13    90.86     -20.27
   ============= ========= ========= =======

The registers' share falls because 1,536 fewer registers take the clock in
the window (4,058 against 5,594), and quiet registers draw 6.08 mW against
18.62 mW. The tree's buffers draw 9.36 mW of internal power against 15.26
mW, with 1,880 sg13g2_buf_2 in the core_clk tree in place of buf_8 and
buf_16 leaves. The 757
clock gates draw 1.72 mW. The exact stream and every BIST group stay below
the peak window, so the sign-off window and its IR and EM runs stay where
they were.

4 Worst paths
=============

The worst setup path in func and mbist is the code port's code_ready input
into u_port_tx.slot0_full, +0.398 ns, ahead of the comp_ready output
(+0.765 ns) and lane 1's bank read (+0.805 ns). The worst hold path is the
BIST collar's data into the output queue's A_BIST_DIN[7], +0.029 ns at the
fast corner. The five worst of each mode, split into parts, are in
build/reports/worst_paths.rst (make worst-paths).

.. code-block:: text

   code_ready -> u_core.u_port_tx.slot0_full/D   comp_clk  +0.398  budget +10.000  external -4.500
                                                 cells -2.277  skew -2.335  CRPR +0.102  check -0.593

The global route left 525 gcell edges over the adjusted capacity by 1,293
tracks, all with free tracks, against 696 edges in release 1.0. The most
crowded region is the gap between banks 2 and 3 (109 gcells, 649 tracks
over), as the review's finding F2 expects.

5 Hold buffers
==============

The routed layout holds 799 hold buffers, against 1,123 in release 1.0.
make hold-buffers times each mode at the fast corner on sign-off's SPEF.

.. table:: Hold buffers by the modes that need them, signoff-9

   ======================== ========
   Modes that need it        Buffers
   ======================== ========
   func, shift, mbist            555
   func, shift                    53
   shift                          70
   margin only                    75
   none                           46
   total                         799
   ======================== ========

Of the 46 that no mode needs, 29 delay SRAM pins, 10 scan links and 7
register paths of one clock. The 75 of the margin only row lie within the
0.03 ns margin that the ECO stage keeps on the extracted routes.

6 Review runs
=============

make review-runs gives the figures that the floorplan review calls for.
The worst context loop path is u_ctx2's output registers to the MQ coder,
+1.278 ns at the slow corner. Cycle 3 (next context to the port A address
pins) keeps +1.964 ns. Both strip 2 crossings carry fewer wires a row (82
and 59) than their free tracks (84 and 64). The comp_clk sinks stand in the
east parts of strips 2 to 5 and channels A to C, with 1.90 to 2.95 ns of
insertion at the slow corner, and the code port keeps +0.398 ns of setup
and +0.432 ns of hold. The SPI and register block stands in channel B's
west part, not in channel C's east part as the strip table gives it.

7 Picture
=========

doc/layout.png and doc/layout_routed.png are drawn from this run's final
DEF (make layout-picture).

8 Open
======

* The trunk's east run stays on Metal5, since the routing stage opens
  TopMetal1 only around the north run. It draws 0.13 mW.
* 46 hold buffers are needed by no mode, and 75 only by the repair
  margin.
* The SPI and register block stands in channel B's west part, unlike the
  strip table of the specification's section 9.1 (review finding F4).
* Logic cells fall to 28,422, since the clock gates replace the enable
  multiplexers; the requirement's 32,000 is an estimate.
* The timing models have no pulse width, period or clock tree tables and
  no arcs for rst_n and jtag_trst_n, as in release 1.0.1.
