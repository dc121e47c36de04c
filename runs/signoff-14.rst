=========================================
Run record: signoff-14, release 3.1
=========================================

1 Run
=====

Release 3.1 lets an END record end coded data that has no marker and adds
the read-only REVISION register at 0x09, which reads 1 (specification,
section 15). It is a metal-only change on the layout of release 3.0
(commit 8401dc2, run signoff-13): the change is mapped onto release 3.0's
spare cells in Metal1 to Metal5 and Via1 to Via4 alone (runs/eco.rst,
section 7). runs/signoff.csv was renewed with ``make signoff-record`` in
run signoff-14-record, a build of commit 5d33aaf (the commits up to
2f75896 change only documents and the picture script), and committed as
the release commit 1af7823, which changes only the csv.

A clean clone of 2f75896 with an empty build folder rebuilt release 3.0's
layout from its commit, built the GDS and views (``make gds views``) and
was moved on to 1af7823 before its sign-off runs. Its synthesized netlist,
final DEF and hand-off netlist are byte for byte those of
signoff-14-record. On that build, at 1af7823:

* ``make signoff THREADS=8``: the sign-off command gave SIGNOFF PASS (31
  passed), and the own steps passed 4 of 4 (sign-off command, netlist
  simulations, checks, power runs).
* ``signoff run signoff/jb2_chip.toml --release --out
  build/signoff-release/jb2_chip``, run beside make signoff: SIGNOFF PASS,
  31 passed, with the lock, frozen, goals and record checks passing. Its
  lines are given below.
* make views and make handoff: see section 8.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 62 s
   PASS  placement    3 of 3 items passed, 66 s
   PASS  antenna      1 of 1 items passed, 129 s
   PASS  bench        18 of 18 items passed, 149 s
   PASS  parasitics   3 of 3 items passed, 168 s
   PASS  electrical   28 of 28 items passed, 176 s
   PASS  corners      15 of 15 items passed, 184 s
   PASS  slack        60 of 60 items passed, 190 s
   PASS  grid         11 of 11 items passed, 200 s
   PASS  crossings    18 of 18 items passed, 213 s
   PASS  coverage     3 of 3 items passed, 290 s
   PASS  equiv        6 of 6 items passed, 335 s
   PASS  clocks       36 of 36 items passed, 358 s
   PASS  exceptions   3 of 3 items passed, 359 s
   PASS  sdc          35 of 35 items passed, 359 s
   PASS  constrained  26 of 26 items passed, 359 s
   PASS  frozen       3 of 3 items passed, 425 s
   PASS  macros       15 of 15 items passed, 714 s
   PASS  routing      6 of 6 items passed, 1241 s
   PASS  power        6 of 6 items passed, 1304 s
   PASS  gatesim      24 of 24 items passed, 1481 s
   PASS  mutants      2 of 2 items passed, 1538 s
   PASS  ir           2 of 2 items passed, 1589 s
   PASS  rtl          7 of 7 items passed, 1643 s
   PASS  drc          3 of 3 items passed, 2451 s
   PASS  lvs          26 of 26 items passed, 2492 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS jb2_chip: 31 passed; not applicable: rebuilt, levels, faults

2 Change
========

The RTL change (commit d511f7e) adds the register data_end to the coding
unit, the term ones = marker | data_end to the MQ decoder's byte intake,
and REVISION at 0x09 to the registers unit (specification, section 15).
flow/eco_patch.tcl maps it onto 15 spares of release 3.0: one
sg13g2_sdfrbpq_1 on a core_clk chain for data_end, 14 gates, and the tie
of spare_regs_0 for REVISION's value. 45 nets were routed again, no diode
was needed, and every one of release 3.0's 44,709 cells kept its master,
place and orientation. runs/eco.rst, section 7, gives the patch cell by
cell, the first build's equivalence failure on marker's hold term and its
fix, and what scan observes.

.. code-block:: text

   masks changed: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
   PASS mask changes: 9 masks changed, all of them metal or via
   PASS spares: 1139 spare cells of 33 groups kept in place in build/flow/jb2_chip.final.def, 15 used

The GDS keeps release 3.0's front-end fill, and sign-off's frozen check
held the base layers, pins and outline of the final DEF to release 3.0's.

3 Figures
=========

The figures of signoff-14 are given below beside those of release 3.0
(signoff-13).

.. table:: Figures of releases 3.0 and 3.1

   ================================ ============ ============
   Figure                           signoff-13   signoff-14
   ================================ ============ ============
   core_clk period                  8.0 ns       8.0 ns
   setup slack, func and mbist      +0.295 ns    +0.295 ns
   setup slack, shift               +1.365 ns    +1.365 ns
   hold slack, fast corner          +0.021 ns    +0.021 ns
   clock insertion, skew, slow      3.122, 0.333 3.122, 0.333
   clock insertion, skew, typical   2.081, 0.216 2.081, 0.216
   clock insertion, skew, fast      1.492, 0.170 1.492, 0.170
   static IR drop                   0.492%       0.492%
   supply electromigration          31.6%        31.6%
   clock trunk                      24.0%        24.0%
   power, peak window               108.21 mW    108.22 mW
   cell area                        938,504 um2  938,504 um2
   routed utilization               55.06%       55.06%
   logic cells, synthesized         30,242       30,227
   spare cells used, left           0, 1,139     15, 1,124
   wire length                      3,536,960 um 3,541,190 um
   bench cycles, refine and exact   3,178, 530   3,178, 530
   bench cycles, decode             3,227, 91    3,227, 91
   DRC, LVS                         clean        clean
   ================================ ============ ============

The worst setup path is lane 5's probe_left into next_valid as in release
3.0, and the worst hold path is unchanged, since no cell moved. The paths
through the new cells have at least +0.96 ns of setup slack at the slow
corner and +0.14 ns of hold slack at the fast one on the stage's
extraction (runs/eco.rst, section 7.3). The synthesized logic cell count
is that of the 3.1 RTL, which sign-off's size check reads. The layout
keeps release 3.0's 30,242 logic cells and uses 15 spares. The wire
length grew by the 45 nets routed again.

4 Power
=======

Power over the peak window of the workload at 8.0 ns, by group, from
sign-off's power files of signoff-14-record (make power-record), against
release 3.0.

.. table:: Power by group, peak window, mW

   ============= ============ ============
   Group         3.0          3.1
   ============= ============ ============
   SRAMs         51.11        51.11
   registers     23.06        23.06
   clock network 21.24        21.24
   pads          8.68         8.68
   other logic   4.13         4.13
   total         108.21       108.22
   ============= ============ ============

The change adds 0.003 mW. data_end's clock pin was on the tree already as
a spare's, and the new logic switches only while a decode page ends. The
peak window stays under the limit of 110 mW by 1.78 mW. make power-runs on
the clean build gave the exact stream 95.48 mW and the BIST groups 51.41,
51.35, 29.62 and 25.57 mW, all below the peak window.

5 Spare cells
=============

make check-spares finds the 1,139 spares of the 33 groups in place. The
change took 15, all in channel C east: spare_regs_0 6, spare_coder_3 5,
spare_coder_0 3 and spare_regs_1 1. By kind it took one sg13g2_sdfrbpq_1,
five sg13g2_and2_1, three sg13g2_nor2b_1 and two each of sg13g2_or2_1,
sg13g2_nor2_1 and sg13g2_a21o_1, and 1,124 are left. Every diode, clock
gate, buffer, delay cell, sg13g2_dfrbpq_1 and sg13g2_sdfrbpq_2 spare is
left.

6 Netlist simulations and bench runs
====================================

On the final netlist at 8.0 ns (make signoff's own steps):

.. code-block:: text

   PASS scan-sim: 14 chains, 1103 bits shifted in each direction around one capture
   PASS bist-sim: all ports pass clean, and 16 planted faults each set exactly their own fail bit, at 6 lanes
   PASS reset-x on jb2_chip.v: no control output unknown in 11.3 us after reset, 2268 changes judged

The testbench's own targets were run on the RTL at 97b0dcb, whose RTL and
testbench are those of the release: make bench-periods passed all 12 runs
at 8.0 and 8.474 ns and its mutant failed, make bench-phases passed 32 runs
and its bad input failed in 8 of 16, and make bench-trst, context-sim and
bench-end-resets passed with their bad inputs failing. CI, ``make -k ci``
on a clean clone of 2be6af3 with an empty HOME, passed 8 of 8, among them
ci-mutant-end.

7 Not checked
=============

No fault simulation was run, so the new cells have no coverage figure.
The hold buffers were not sorted by mode again, since no cell changed
(runs/signoff-13.rst, section 5). The END reset sweep ran on the RTL only.
No run sends a SYMBOL record between the last CODE record and END, or cuts
a transfer inside a CODE record (doc/design_review.rst, findings E3 and
E6).

8 Views and hand-off
====================

After make signoff, make views had nothing to do. make handoff compared
the timing models with sign-off at all three corners, every arc within
0.1 ps, refused its four views bad cases, and gathered 34 files of 454 MB
at commit 1af7823 with a clean tree, refusing its three bad lists.

.. code-block:: text

   PASS handoff: 34 files, 454 MB, commit 1af78231ab25 (clean tree) in build/handoff
