=========================================
Run record: signoff-13, release 3.0
=========================================

1 Run
=====

Release 3.0 is the 125 MHz grade: release 2.2's RTL synthesized and laid
out again with core_clk at 8.0 ns in func and mbist, on a new mask set
(specification, section 14). runs/signoff.csv was renewed with ``make
signoff-record`` in run signoff-13-record, a build of commit 53cb7b0, and
committed as the release commit 8401dc2, which changes only the csv.

A clean clone of 53cb7b0 with an empty build folder built the GDS and
views (``make gds views``) and was moved on to 8401dc2 before its sign-off
runs. Its synthesized netlist, final DEF and hand-off netlist are byte for
byte those of signoff-13-record. On that build, at 8401dc2:

* ``make signoff THREADS=8``: the sign-off command gave SIGNOFF PASS (30
  passed), and the own steps passed 4 of 4 (sign-off command, netlist
  simulations, checks, power runs).
* ``signoff run signoff/jb2_chip.toml --release --out
  build/signoff-release/jb2_chip``, run beside make signoff: SIGNOFF PASS,
  30 passed, with the lock, goals and record checks passing. Its lines are
  given below.
* make views and make handoff: see section 8.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    6 of 6 items passed, 53 s
   PASS  placement    3 of 3 items passed, 78 s
   PASS  antenna      1 of 1 items passed, 156 s
   PASS  grid         11 of 11 items passed, 183 s
   PASS  bench        18 of 18 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 253 s
   PASS  crossings    18 of 18 items passed, 268 s
   PASS  coverage     3 of 3 items passed, 278 s
   PASS  parasitics   3 of 3 items passed, 342 s
   PASS  electrical   28 of 28 items passed, 354 s
   PASS  slack        60 of 60 items passed, 374 s
   PASS  corners      15 of 15 items passed, 375 s
   PASS  macros       15 of 15 items passed, 536 s
   PASS  exceptions   3 of 3 items passed, 553 s
   PASS  clocks       36 of 36 items passed, 554 s
   PASS  sdc          35 of 35 items passed, 554 s
   PASS  constrained  26 of 26 items passed, 554 s
   PASS  routing      6 of 6 items passed, 1328 s
   PASS  gatesim      24 of 24 items passed, 1391 s
   PASS  power        6 of 6 items passed, 1417 s
   PASS  mutants      2 of 2 items passed, 1521 s
   PASS  rtl          7 of 7 items passed, 1624 s
   PASS  ir           2 of 2 items passed, 1655 s
   PASS  drc          3 of 3 items passed, 2534 s
   PASS  lvs          26 of 26 items passed, 2672 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS jb2_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

2 Closure
=========

Synthesis at 8.0 ns gave 30,242 logic cells against 30,227 for release 2.2
(+0.05%), and every class of the plan closed on the first layout with the
floorplan, SRAM places, pad ring and power grid of release 2.2. Nothing of
these moved. Three changes to the flow followed from reports of the trial
layouts, and the RTL is unchanged.

* The spares stage keeps the groups out of the middle crossing of strips 2
  and 3, and a group takes the register nearest its part's middle outside
  it. On the same netlist the flow's setup slack rose from +0.287 to
  +0.340 ns against the placement of release 2.2's rule, and make
  check-spares refused the first version, which left the lanes' group
  161 to 179 um from a register in the crossing.
* The ECO rounds repeat until one changes nothing, at most four. In the
  first record run a buffer added in the second and last round was routed
  round strip 2 and left lane 4's bank write pin A_DIN[33] at 0.608 ns of
  slew against 0.595 ns, which failed sign-off's electrical check.
* The ECO rounds repair setup on the extracted routes with 0.1 ns in hand.
  A reduction path of small gates on long routes (lookup_slot[3] to
  size_rd_height_m1[3], an or2_1 into 0.16 pF at 1.0 ns of slew) fell from
  +0.36 ns at global route to +0.018 ns once extracted. Two upsized cells
  brought the layout back to +0.355 ns in the flow and +0.295 ns at
  sign-off.

The clock tree is built as before and no skew was put to use. The worst
path of each class is given in runs/path_classes.rst (run classes-3.0) and
in section 14.6 of the specification. The worst setup path at sign-off is
lane 5's probe_left into next_valid, +0.295 ns, the class that bounded
release 2.2 at 8.0 ns (-0.090 ns on its layout).

3 Figures
=========

The figures of signoff-13 are given below beside those of release 2.2
(signoff-12) and release 2.0 (signoff-10).

.. table:: Figures of releases 2.0, 2.2 and 3.0

   ================================ ============ ============ ============
   Figure                           signoff-10   signoff-12   signoff-13
   ================================ ============ ============ ============
   core_clk period                  8.474 ns     8.474 ns     8.0 ns
   setup slack, func and mbist      +0.909 ns    +0.384 ns    +0.295 ns
   setup slack, shift               +1.643 ns    +2.592 ns    +1.365 ns
   hold slack, fast corner          +0.027 ns    +0.024 ns    +0.021 ns
   clock insertion, skew, slow      2.922, 0.288 2.923, 0.366 3.122, 0.333
   clock insertion, skew, typical   1.923, 0.193 1.910, 0.225 2.081, 0.216
   clock insertion, skew, fast      1.339, 0.126 1.344, 0.157 1.492, 0.170
   static IR drop                   0.456%       0.464%       0.492%
   supply electromigration          35.2%        34.6%        31.6%
   clock trunk                      22.6%        21.5%        24.0%
   power, peak window               99.58 mW     101.49 mW    108.21 mW
   energy per core cycle            0.844 nJ     0.860 nJ     0.866 nJ
   cell area                        922,729 um2  933,460 um2  938,504 um2
   routed utilization               54.70%       54.95%       55.06%
   logic cells, synthesized         30,186       30,227       30,242
   spare cells used, left           none         40, 1,099    0, 1,139
   hold buffers                     734          696          740
   bench cycles, refine and exact   3,178, 531   3,178, 531   3,178, 530
   bench cycles, decode             3,229, 91    3,229, 91    3,227, 91
   32x32 refined symbol, worst run  27.4 us      27.4 us      25.8 us
   DRC, LVS                         clean        clean        clean
   ================================ ============ ============ ============

Insertion delay and skew are the project's clock check (make check-clock)
on the routed layout. Energy per core cycle is the peak-window power times
the core period. The symbol time is the bench's slowest refined stream
(decode, 3,227 cycles) times the period. The bench's cycle counts move by
one or two cycles because comp_clk stays at 10 ns while core_clk is
faster, so the port words arrive at other core cycles.

The global route before the ECO and the ECO's own timing are in the build's
reports; the flow's last ECO round changed nothing.

4 Power
=======

Power over the peak window of the workload at 8.0 ns, by group, from
sign-off's power files of signoff-13-record (make power-record), against
release 2.2 at 8.474 ns. The 1.059 ratio of the frequencies would take
101.49 mW to 107.5 mW.

.. table:: Power by group, peak window, mW

   ============= ============ ============ ============
   Group         2.2, 8.474   3.0, 8.0     Ratio
   ============= ============ ============ ============
   SRAMs         48.26        51.11        1.059
   registers     21.85        23.06        1.055
   clock network 18.95        21.24        1.121
   pads          8.59         8.68         1.010
   other logic   3.83         4.13         1.078
   total         101.49       108.21       1.066
   energy/cycle  0.860 nJ     0.866 nJ     1.007
   ============= ============ ============ ============

The SRAMs and registers scale with the frequency. The clock network grows
more, by 2.29 mW: the tree was built again for the new placement and its
insertion delay at the slow corner is 0.2 ns longer. The pads move little,
since the ports run on comp_clk. The peak window stays under the limit of
110 mW by 1.79 mW. The exact stream draws 95.48 mW and the BIST groups
51.41, 51.35, 29.61 and 25.57 mW, all below the peak window (make power-runs on the clean
build).

5 Hold buffers
==============

Of 740 hold buffers, 673 are needed by some mode at the fast corner
(make hold-buffers on the sign-off parasitics of signoff-13-record):

.. code-block:: text

   Modes that need it        Buffers
   func, shift, mbist            516
   func, shift                    95
   shift                          62
   margin only                    55
   none                           12

Release 2.1 had 46 that no mode needed (8 none, 38 margin only). In
release 3.0 there are 67, kept for these causes:

.. code-block:: text

   Cause                          Stage          Fast          Buffers
   margin of the ECO              ECO            margin only        41
   estimate missed, routes meet   after the tree none                8
   estimate missed, routes meet   after the tree margin only         6
   estimate met                   global route   margin only         5
   estimate met                   after the tree none                4
   estimate met                   after the tree margin only         3

The ECO's 41 are its 0.03 ns margin, kept because its extraction has come
within 0.01 ns of sign-off's, above and below, and because at 8.0 ns the
ECO rounds now run until one changes nothing, three rounds here. The 14
placed after the tree where the routes meet rest on estimated wires that
were more pessimistic than the routes. The 12 where the estimate already
met are the cause of release 2.1's eight: repair on estimates pads a few
ends within its own rounding. None was removed, since the layout has no
stage that takes a hold buffer out and one built for release 3.0 would
have needed its own closure run. The hold slack at the fast corner is
+0.021 ns with them.

6 Spare cells
=============

The 33 groups keep the kinds and numbers of section 13 of the
specification: 1,139 cells, 809 logic spares, 66 diodes and 264 ties,
14,437 um2, none used. make check-spares gives them by region of the strip
table: channel B west 10, channel C east 9, strip 4 east 5, channel A
west 5, channel B east 2, channel C west 1, channel A east 1. None stands
in the middle crossing of strips 2 and 3, where release 2.2 had three.

7 Not checked
=============

The comp_clk phase of the testbench is its own and was not swept, and no
MTBF is given for the synchronizers (doc/design_review.rst, G10). No run
writes and reads one context word back to back (G8). The 67 hold buffers
that no mode needs stay in the layout. The 2.2-style metal ECO path was
not run on release 3.0 (runs/eco.rst, section 6).

8 Views and hand-off
====================

After make signoff, make views had nothing to do. make handoff compared
the timing models with sign-off at all three corners, every arc within
1 ps, refused its four views bad cases, and gathered 34 files of 454 MB at
commit 8401dc2 with a clean tree, refusing its three bad lists.

.. code-block:: text

   PASS handoff: 34 files, 454 MB, commit 8401dc21e159 (clean tree) in build/handoff
