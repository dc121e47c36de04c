=========================================
Run record: signoff-10, release 2.0
=========================================

1 Run
=====

Commit f0ff0d0 was checked out afresh beside the locked limits, with an
empty build folder, and built with ``make signoff THREADS=8``
(4,516 s). ``make views`` then had nothing to do, ``make handoff``
ran the comparison of the views with sign-off and gathered the hand-off
folder, and ``signoff run signoff/jb2_chip.toml --release --out
build/signoff-release/jb2_chip`` judged the same build (1,779 s).
runs/signoff.csv was renewed with ``make signoff-record`` in run
signoff-10-record, a build of commit ea5450a whose layout, bench and
sign-off sources are those of f0ff0d0. The two builds gave the same final
DEF (byte for byte, as did the synthesized netlists, and every sign-off figure but the simulator's run time was the same).

Against release 1.1 the RTL sets N_LANES to 6 and changes nothing else, the
outline is frozen from the six-lane netlist (553 rows by 4,355 sites, a
2,761 um die), bank 5 stands east of bank 4 in split strips 2 and 3 with
u_outq 40 um inside the east edge (runs/floorplan.rst, section 8), the ECO
repairs on the extracted routes in two rounds, and the testbench and cases
fill all six banks (runs/bench.rst).

Both runs gave SIGNOFF PASS with 30 checks passed and none failed or open.
The lock, goals and record checks passed in both.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 24 s
   PASS  placement    3 of 3 items passed, 32 s
   PASS  bench        16 of 16 items passed, 32 s
   PASS  antenna      1 of 1 items passed, 56 s
   PASS  grid         11 of 11 items passed, 87 s
   PASS  parasitics   3 of 3 items passed, 97 s
   PASS  electrical   28 of 28 items passed, 99 s
   PASS  corners      15 of 15 items passed, 105 s
   PASS  slack        60 of 60 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  crossings    18 of 18 items passed, 123 s
   PASS  clocks       36 of 36 items passed, 204 s
   PASS  sdc          35 of 35 items passed, 204 s
   PASS  exceptions   3 of 3 items passed, 204 s
   PASS  constrained  26 of 26 items passed, 205 s
   PASS  macros       15 of 15 items passed, 241 s
   PASS  coverage     3 of 3 items passed, 243 s
   PASS  routing      6 of 6 items passed, 454 s
   PASS  power        6 of 6 items passed, 623 s
   PASS  gatesim      20 of 20 items passed, 664 s
   PASS  mutants      2 of 2 items passed, 681 s
   PASS  ir           2 of 2 items passed, 797 s
   PASS  rtl          7 of 7 items passed, 803 s
   PASS  drc          3 of 3 items passed, 1725 s
   PASS  lvs          26 of 26 items passed, 1773 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS jb2_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lines above are the release run's. make signoff printed the same
verdict, and the record check found every figure within its bound of
runs/signoff.csv. The project's own steps all passed: the netlist
simulations, the checks and the power runs (4 passed, 0 failed). make handoff ran the
comparison of the timing models first: all 190 arcs of each model, the
reset arcs among them, lie 1 ps on the safe side of sign-off, and it
gathered 34 files of 449 MB with the three bad lists refused
(runs/handoff.rst, section 5).

2 Figures
=========

The figures of signoff-10 are given below beside those of signoff-9.

.. table:: Figures of signoff-9 and signoff-10

   ================================ ============ ============
   Figure                           signoff-9    signoff-10
   ================================ ============ ============
   lanes, symbols, SRAMs            5, 160, 10   6, 192, 11
   die                              2,682 um     2,761 um
   power, peak window               90.86 mW     99.58 mW
   exact stream                     81.15 mW     88.96 mW
   BIST groups 0 to 3               47.82, 39.53 48.00, 47.97
                                    27.22, 23.39 27.42, 23.59
   setup slack, func and mbist      +0.398 ns    +0.909 ns
   setup slack, shift               +2.666 ns    +1.643 ns
   hold slack, fast corner          +0.029 ns    +0.027 ns
   clock insertion, skew, slow      3.292, 0.586 2.922, 0.288
   clock insertion, skew, typical   2.241, 0.468 1.923, 0.193
   clock insertion, skew, fast      1.636, 0.395 1.339, 0.126
   static IR drop                   0.354%       0.456%
   supply electromigration          39.2%        35.2%
   clock trunk                      18.0%        22.6%
   DRC, LVS                         clean        clean
   synthesized cells, logic cells   30,226,      32,088,
                                    28,422       30,186
   cell area                        866,668 um2  922,729 um2
   routed utilization               54.00%       54.70%
   hold buffers                     799          734
   bench cycles, refine and exact   3,187, 530   3,178, 531
   bench cycles, decode             3,230, 89    3,229, 91
   ================================ ============ ============

Insertion delay and skew are the project's clock check on the routed
layout, with gated and ungated registers both counted. The synthesized
netlist fills 51.82% of the frozen core. The routed utilization splits
into 18.24 points of the synthesized netlist with its scan twins and 2.88
points added after synthesis: 1.38 of clock tree and repeaters, 0.23 of
hold buffers, 0.97 of repair buffers less 0.38 of the cells that repair
removed, 0.02 of antenna diodes, 0.35 of tie cells and 0.29 of the scan
enable tree, links and gates. The bench cycles are those of the
192-symbol cases, which differ from release 1.1's (runs/bench.rst).

3 Power
=======

Power rises 8.72 mW over release 1.1's 90.86 mW. The table below splits
sign-off's figure of the peak window by group, from its instance table
(make power-record, runs/power.rst, section 7).

.. table:: Peak-window power by group in mW, signoff-9 and signoff-10

   ============= ========= ========== =======
   Group         signoff-9 signoff-10 Change
   ============= ========= ========== =======
   SRAMs         40.32     48.26       +7.94
   registers     20.44     21.46       +1.02
   clock network 17.68     17.42       -0.26
   pads          8.36      8.59        +0.23
   other logic   4.06      3.84        -0.22
   total         90.86     99.58       +8.72
   ============= ========= ========== =======

Bank 5 draws 8.15 mW and lane 5 2.21 mW, against the 8 mW and 3 mW that
section 10.3 of the specification gives them, so the added lane and bank
cost no more than their share. The rest of the chip draws 1.65 mW less,
most of it in the clock network outside lane 5, which was built again on
the larger outline. The exact stream draws 88.96 mW and the BIST groups
48.00, 47.97, 27.42 and 23.59 mW, all below the peak window, so the
sign-off window and its IR and EM runs stay where they were. BIST group 1
now tests banks 3 to 5 and takes the sixth bank's 8 mW.

4 Worst paths
=============

The worst setup path in func and mbist is u_ctx0's read into its port B
output register, +0.909 ns, ahead of bank 4's read into rdata[63]
(+0.917 ns) and a lane 4 control path (+0.919 ns). The SRAM read paths
bind, as section 12.9 of the specification expects, and the SRAM's
clock-to-output takes 6.86 to 6.94 ns of them with the 5% derate. The
worst hold path is comp_data[1] into u_port_rx.in_data[1], +0.027 ns at
the fast corner. The five worst of each mode, split into parts, are in
build/reports/worst_paths.rst (make worst-paths).

.. code-block:: text

   u_ctx0.u_sram -> u_ctx0.rdata_b[31]/D   core_clk +0.909  budget +8.474  SRAM -6.936
                                           skew -0.250  CRPR +0.185  check -0.564
   comp_data[1] -> u_port_rx.in_data[1]/D  comp_clk +0.027 (hold)  cells +0.849
                                           skew -0.871  check +0.048

The global route left 48 gcell edges over the adjusted capacity by 52
tracks, all with free tracks, against 525 edges in release 1.1. The most
crowded region is the foot of the middle crossing beside bank 5, 6 gcells
with 10 tracks over.

5 Hold buffers
==============

The routed layout holds 734 hold buffers, against 799 in release 1.1.
make hold-buffers times each mode at the fast and slow corners on
sign-off's SPEF (runs/hold_buffers.rst, section 10).

.. table:: Hold buffers by the modes that need them, signoff-10

   ======================== ========
   Modes that need it        Buffers
   ======================== ========
   func, shift, mbist            502
   func, shift                   103
   shift                          62
   margin only                    23
   none                           44
   total                         734
   ======================== ========

No buffer is needed at the slow corner alone. 726 buffers come from the
repair after the tree and 8 from the ECO's first round. Of the 67 that no
mode needs, 26 stand on paths whose estimate missed hold before that repair
and whose routes meet, 3 come from the ECO's margin on its own extraction,
and 38 met on the estimate before the repair, with their cause not found.

6 Review runs
=============

make review-runs on this layout and its sign-off parasitics gives the
figures that the design review of the floorplans calls for
(doc/design_review.rst, sections 3 and 4). The context loop's worst setup
path at the slow corner is u_ctx1's output registers into the MQ coder,
+1.138 ns, and every other group of the loop has more. Every crossing of
strips 2 and 3 stays within its free tracks in every row: the middle
crossing had 32 tracks over its adjusted capacity in 7 rows, the west
margin 7 and the east edge 8. The comp_clk tree reaches its 327 sinks in
the east parts of channel A to channel C with 1.856 to 2.895 ns of
insertion at the slow corner, and the code port meets setup by 1.130 ns and
hold by 0.383 ns.

Every unit's main region is one that the strip table gives it except the
TAP, BIST and collars, whose cells stand beside every SRAM and are counted
mostly in channel B's west part (31%), beside banks 4 and 5 and the
context memories.

7 Not checked
=============

The removal arcs of the reset ports were compared with the project's own
timing run only (runs/views.rst). The cycle limits hold for integer values
below 4,436 (doc/design_review.rst, finding S5), and no bench run codes a
larger one. The power runs of the exact stream and the BIST groups take the
testbench's windows, and no other workload was measured.
