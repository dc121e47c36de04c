=========================================
Run record: signoff-11, release 2.1
=========================================

1 Run
=====

Commit 19171aa was checked out afresh beside the locked limits, with an
empty build folder, and built with ``make signoff THREADS=8``
(5,198 s). ``make views`` then had nothing to do, ``make handoff``
ran the comparison of the views with sign-off and gathered the hand-off
folder, and ``signoff run signoff/jb2_chip.toml --release --out
build/signoff-release/jb2_chip`` judged the same build (2,575 s).
runs/signoff.csv was renewed with ``make signoff-record`` in run
signoff-11-record, a build of commit 3d7af5f whose layout, bench and
sign-off sources are those of 19171aa. The two
builds gave the same final DEF and synthesized netlist, byte for byte, and
the same sign-off figures. The release run was started on the same build
as soon as make signoff had built the GDS and views, and ran beside its
sign-off command.

Against release 2.0 no RTL line changed. The layout gains 33 groups of
spare cells (specification, section 13), placed by the spares stage after
global placement (flow/spares.tcl), and the hold repair before routing
pads only the ends that miss (runs/hold_buffers.rst, section 10.5). The
bench plants a read fault in the input queue's SRAM, which catches mutant
109 (runs/mutants.rst, section 8). The lock gained the die area goal of the
six-lane outline, 7,623,000 to 7,623,250 um2, which the die of 7,623,121
um2 meets.

Both runs gave SIGNOFF PASS with 30 checks passed and none failed or open.
The lock, goals and record checks passed in both.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    6 of 6 items passed, 43 s
   PASS  placement    3 of 3 items passed, 46 s
   PASS  bench        17 of 17 items passed, 73 s
   PASS  antenna      1 of 1 items passed, 144 s
   PASS  grid         11 of 11 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 236 s
   PASS  crossings    18 of 18 items passed, 248 s
   PASS  coverage     3 of 3 items passed, 280 s
   PASS  parasitics   3 of 3 items passed, 294 s
   PASS  electrical   28 of 28 items passed, 299 s
   PASS  corners      15 of 15 items passed, 364 s
   PASS  slack        60 of 60 items passed, 373 s
   PASS  macros       15 of 15 items passed, 426 s
   PASS  clocks       36 of 36 items passed, 949 s
   PASS  exceptions   3 of 3 items passed, 962 s
   PASS  constrained  26 of 26 items passed, 962 s
   PASS  sdc          35 of 35 items passed, 964 s
   PASS  routing      6 of 6 items passed, 1066 s
   PASS  power        6 of 6 items passed, 1314 s
   PASS  gatesim      22 of 22 items passed, 1448 s
   PASS  mutants      2 of 2 items passed, 1560 s
   PASS  ir           2 of 2 items passed, 1630 s
   PASS  rtl          7 of 7 items passed, 1646 s
   PASS  lvs          26 of 26 items passed, 2514 s
   PASS  drc          3 of 3 items passed, 2568 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS jb2_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lines above are the release run's. make signoff printed the same
verdict, and the record check found every figure within its bound of
runs/signoff.csv. The project's own steps all passed: the netlist
simulations, the checks and the power runs (4 passed, 0 failed), and the
checks now hold the spare check with its three bad cases. make handoff
ran the comparison of the views with sign-off first, with every timing
model arc within 1 ps of sign-off at all three corners and its four views
bad cases refused, and gathered 34 files of 452 MB with its three bad lists
refused.

2 Figures
=========

The figures of signoff-11 are given below beside those of signoff-10.

.. table:: Figures of signoff-10 and signoff-11

   ================================ ============ ============
   Figure                           signoff-10   signoff-11
   ================================ ============ ============
   power, peak window               99.58 mW     101.49 mW
   exact stream                     88.96 mW     90.60 mW
   BIST groups 0 to 3               48.00, 47.97 49.42, 49.37
                                    27.42, 23.59 28.84, 24.96
   setup slack, func and mbist      +0.909 ns    +0.384 ns
   setup slack, shift               +1.643 ns    +2.594 ns
   hold slack, fast corner          +0.027 ns    +0.024 ns
   clock insertion, skew, slow      2.922, 0.288 2.922, 0.365
   clock insertion, skew, typical   1.923, 0.193 1.909, 0.224
   clock insertion, skew, fast      1.339, 0.126 1.344, 0.157
   static IR drop                   0.456%       0.464%
   supply electromigration          35.2%        34.6%
   clock trunk                      22.6%        21.5%
   DRC, LVS                         clean        clean
   synthesized cells, logic cells   32,088,      32,088,
                                    30,186       30,186
   spare cells, with diodes, ties   none         809, 66, 264
   cell area                        922,729 um2  933,460 um2
   routed utilization               54.70%       54.95%
   hold buffers                     734          696
   global route overflow            52 tracks    179 tracks
   bench cycles, refine and exact   3,178, 531   3,178, 531
   bench cycles, decode             3,229, 91    3,229, 91
   ================================ ============ ============

Insertion delay and skew are the project's clock check on the routed
layout, with gated and ungated registers both counted. The logic cell
figure leaves the spares out: they are added by the layout, so the
synthesized netlist and sign-off's size check do not hold them. The routed
utilization splits into 18.24 points of the synthesized netlist with its
scan twins and 2.95 points added after synthesis: 1.45 of clock tree and
repeaters, 0.22 of hold buffers, 0.88 of repair buffers and restructured
logic less 0.42 of the cells that repair removed, 0.02 of antenna diodes,
0.35 of tie cells, 0.33 of spare cells with their ties and diodes, and
0.29 of the scan enable tree, links and gates. The global route overflow
is that of the last repair round, all of it on edges with free tracks, and
detailed routing ended with no violation.

3 Spare cells
=============

make check-spares read the final DEF against the spares stage's list and
passed, with its moved, resized and legalized bad cases refused. The
table below counts the spares by kind.

.. table:: Spare cells of signoff-11 by kind

   ===================== ===== ===================== =====
   Cell                  Count Cell                  Count
   ===================== ===== ===================== =====
   sg13g2_inv_1          66    sg13g2_a21oi_1        33
   sg13g2_nand2_1        66    sg13g2_a21o_1         33
   sg13g2_nor2_1         66    sg13g2_a22oi_1        33
   sg13g2_and2_1         66    sg13g2_o21ai_1        33
   sg13g2_or2_1          33    sg13g2_buf_4          33
   sg13g2_xor2_1         33    sg13g2_dlygate4sd3_1  33
   sg13g2_xnor2_1        33    sg13g2_sdfrbpq_1      33
   sg13g2_nand2b_1       33    sg13g2_sdfrbpq_2      16
   sg13g2_nor2b_1        33    sg13g2_dfrbpq_1       17
   sg13g2_nand3_1        33    sg13g2_slgcp_1        17
   sg13g2_mux2_1         66    sg13g2_antennanp      66
   sg13g2_tielo          231   sg13g2_tiehi          33
   ===================== ===== ===================== =====

The 1,139 cells cover 14,437 um2, of which 809 are logic spares (726
gates, 66 flip-flops and 17 clock gates). The next table gives the groups
by the region of the strip table in which their first cell stands.

.. table:: Spare groups of signoff-11 by region

   ================== ====== =============================================
   Region             Groups Units
   ================== ====== =============================================
   Channel A west     3      candidate buffers
   Channel A east     1      queues and ports
   Strip 2 middle     1      reference window
   Strip 3 middle     2      match lanes
   Channel B west     9      match lanes (4), coder (2), parser, reduction,
                             TAP and BIST
   Channel B east     2      parser, queues and ports
   Strip 4 east       6      coder (2), emitter (2), parser, queues and
                             ports
   Channel C west     1      context logic
   Channel C east     8      coder (2), registers (3), emitter, context
                             logic, SPI
   ================== ====== =============================================

The 66 spare flip-flops are core_clk sinks of the tree. The 49 of scan
kind sit in the 12 core_clk chains, which hold 701 or 702 flip-flops each
against 698 in release 2.0, and the scan shift run of the final netlist
passes through all 14 chains. The spares draw 0.36 mW of the peak window, all of it the
internal power of the flip-flops' clock pins, and 0.16 uW of leakage at the
typical corner (make power-record, section 1).

4 Power
=======

Power rises 1.91 mW over release 2.0's 99.58 mW. The table below splits
sign-off's figure of the peak window by group.

.. table:: Peak-window power by group in mW, signoff-10 and signoff-11

   ============= ========== ========== =======
   Group         signoff-10 signoff-11 Change
   ============= ========== ========== =======
   SRAMs         48.26      48.26       0.00
   registers     21.46      21.85      +0.39
   clock network 17.42      18.95      +1.53
   pads          8.59       8.59        0.00
   other logic   3.84       3.83       -0.01
   total         99.58      101.49     +1.91
   ============= ========== ========== =======

The registers' rise is the 0.36 mW of the spare flip-flops. The clock
network was built again with the 66 spare sinks among the others and draws
1.53 mW more. Its leaves reach more places, since the spare groups stand
apart from the registers of their units. The exact stream and the BIST
groups stay below the peak window.

5 Worst paths
=============

The worst setup path in func and mbist is now a lane 4 control path,
probe_left into next_valid, +0.384 ns, ahead of lane 4 and lane 0 paths
into clock gate enables (+0.463 and +0.504 ns). In release 2.0 the SRAM
read paths bound at +0.909 ns, and a lane 4 control path stood at
+0.919 ns. Two spare groups of the match lanes stand in the middle
crossing of strip 3, where lane 4's control logic is placed, and the
logic around them is spread further, so the path's cells take 7.415 ns.
The worst hold path is parser pair_data[51] into bank 5's A_DIN[51],
+0.024 ns at the fast corner. The five worst of each mode are in
build/reports/worst_paths.rst (make worst-paths).

.. code-block:: text

   g_lane[4].probe_left -> g_lane[4].next_valid/D  core_clk +0.384  budget +8.474  cells -7.415
                                                   skew -0.376  CRPR +0.297  check -0.597

6 Hold buffers
==============

The routed layout holds 696 hold buffers, against 734 in release 2.0.
make hold-buffers timed each mode at the fast and slow corners on the
record run's SPEF (runs/hold_buffers.rst, section 11).

.. table:: Hold buffers by the modes that need them, signoff-11

   ======================== ========
   Modes that need it        Buffers
   ======================== ========
   func, shift, mbist            504
   func, shift                    84
   shift                          62
   margin only                    38
   none                            8
   total                         696
   ======================== ========

46 buffers are needed by no mode, against 67. Eight stand after the tree
where the estimate met (38 in release 2.0), twelve where the estimate
missed and the routes meet, and 26 come from the ECO's 0.03 ns margin,
which now takes the ends that the repair after the tree no longer pads.

7 Base of release 2.2
=====================

This layout is the base of the metal-only release 2.2. Its build does not
keep a copy of it: with ECO_BASE set to commit 19171aa (the Makefile of
release 2.2), make checks that commit out of git into build/base/source,
builds its GDS in build/base/build as this run did, and starts the metal
ECO from that routed database. The flow is repeatable at a fixed thread
count, so the base comes back byte for byte.

8 Not checked
=============

The removal arcs of the reset ports were compared with the project's own
timing run only (runs/views.rst). The cycle limits hold for integer values
below 4,436 (doc/design_review.rst, finding S5), and no bench run codes a
larger one. The spare clock gates and the sg13g2_dfrbpq_1 spares are not
used by release 2.2, so their ECO rules (specification, section 13.4) rest
on reading. The stuck-at faults of the tied spares are an estimate, and no
fault simulation was run.
