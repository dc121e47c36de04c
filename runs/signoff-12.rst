=========================================
Run record: signoff-12, release 2.2
=========================================

1 Run
=====

A clean clone of the release branch at commit 05d16fd, with an empty
build folder, rebuilt release 2.1 from commit 19171aa in build/base,
synthesized release 2.2's RTL and built the layout and views. The patch's
fan-out fix (commit 01eba89) then came in by a fast-forward, and ``make
signoff THREADS=8`` redid the metal ECO, the GDS and the views from the
kept base and synthesis and ran the sign-off command and the project's own
steps (5,162 s). The release commit fbc6403, which adds only the renewed
runs/signoff.csv, came in by a second fast-forward, ``make views`` had
nothing to do, ``make handoff`` passed, and ``signoff run
signoff/jb2_chip.toml --release --out build/signoff-release/jb2_chip``
judged the same build. runs/signoff.csv was renewed with ``make
signoff-record`` in run signoff-12-record, a build of commit 01eba89 whose
final DEF equals the clean build's byte for byte, as does the rebuilt base
with release 2.1's record build.

Against release 2.1 the RTL reports a decoded symbol ID at or above
SYMBOLS in IRQ_STATUS bit 3 (doc/interface.rst, section 3), and the layout
is release 2.1's with that change in metal and vias alone (runs/eco.rst).
The build rebuilds release 2.1 from commit 19171aa in build/base and runs
the metal ECO on its routed database. Sign-off's frozen check compares the
final DEF with release 2.1's and keeps its base layers, pins and outline,
and its equiv and rtl checks judge the final netlist against the
resynthesized RTL and the RTL of release 2.2.

The release run gave SIGNOFF PASS with 31 checks passed, the frozen check
among them, and the lock, goals and record checks passing. The sign-off
command inside make signoff ran at commit 01eba89, before runs/signoff.csv
was renewed, and passed 30 checks but failed the record check on one
figure, 7,778 excepted endpoints against release 2.1's 7,772, which the
three new registers add. The project's own steps passed 3 of 3: the
netlist simulations (scan shift through all 14 chains, BIST of the eleven
SRAMs with 16 planted faults, and the reset run), the checks (with the
spare check, 40 spares used, and the mask check) and the power runs (exact
stream 90.61 mW, BIST groups 49.42, 49.38, 28.85 and 24.97 mW, below the
peak window's 101.49 mW). make handoff ran the comparison of the views
with sign-off first, with every timing-model arc within 1 ps and its four
bad cases refused, and gathered 34 files of 452 MB at commit fbc6403 with
its three bad lists refused. The lines below are the release run's.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  placement    3 of 3 items passed, 54 s
   PASS  bench        18 of 18 items passed, 56 s
   PASS  antenna      1 of 1 items passed, 84 s
   PASS  grid         11 of 11 items passed, 99 s
   PASS  parasitics   3 of 3 items passed, 114 s
   PASS  electrical   28 of 28 items passed, 123 s
   PASS  corners      15 of 15 items passed, 127 s
   PASS  slack        60 of 60 items passed, 132 s
   PASS  crossings    18 of 18 items passed, 161 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  clocks       36 of 36 items passed, 236 s
   PASS  exceptions   3 of 3 items passed, 236 s
   PASS  constrained  26 of 26 items passed, 239 s
   PASS  sdc          35 of 35 items passed, 240 s
   PASS  macros       15 of 15 items passed, 275 s
   PASS  frozen       3 of 3 items passed, 302 s
   PASS  coverage     3 of 3 items passed, 308 s
   PASS  routing      6 of 6 items passed, 669 s
   PASS  power        6 of 6 items passed, 734 s
   PASS  mutants      2 of 2 items passed, 816 s
   PASS  gatesim      24 of 24 items passed, 838 s
   PASS  ir           2 of 2 items passed, 911 s
   PASS  rtl          7 of 7 items passed, 943 s
   PASS  drc          3 of 3 items passed, 1761 s
   PASS  lvs          26 of 26 items passed, 1793 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS jb2_chip: 31 passed; not applicable: rebuilt, levels, faults

2 Figures
=========

The figures of signoff-12 are given below beside those of signoff-11.

.. table:: Figures of signoff-11 and signoff-12

   ================================ ============ ============
   Figure                           signoff-11   signoff-12
   ================================ ============ ============
   synthesized cells, logic cells   32,088,      32,096,
                                    30,186       30,227
   registers                        8,806        8,809
   spare cells used                 none         40
   cell area                        933,460 um2  933,460 um2
   routed utilization               54.95%       54.95%
   power, peak window               101.49 mW    101.49 mW
   setup slack, func and mbist      +0.384 ns    +0.384 ns
   setup slack, shift               +2.594 ns    +2.592 ns
   hold slack, fast corner          +0.024 ns    +0.024 ns
   clock insertion, skew, slow      2.922, 0.365 2.923, 0.366
   clock insertion, skew, typical   1.909, 0.224 1.910, 0.225
   clock insertion, skew, fast      1.344, 0.157 1.344, 0.157
   static IR drop                   0.464%       0.464%
   supply electromigration          34.6%        34.6%
   clock trunk                      21.5%        21.5%
   wire length                      3.432 m      3.442 m
   timed endpoints                  79,282       79,300
   DRC, LVS                         clean        clean
   ================================ ============ ============

The synthesized and logic cell figures of signoff-12 are those of the
resynthesis of release 2.2's RTL, which the equiv check compares with the
final netlist; the layout's own cells are release 2.1's, with the 40
spares that the change took. The wire length grows by the ECO's routes.
The power of the peak window rises by 0.007 mW, and the clock network,
registers and other logic keep their figures to 0.01 mW.

3 Masks and spares
==================

make check-masks compared the final GDS with the base's, built from
commit 19171aa in the same run, and passed with its bad case refused::

   masks changed: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
   PASS mask changes: 9 masks changed, all of them metal or via

make check-spares found all 1,139 spare cells of release 2.1 in their
masters and places, 40 of them used: 34 gates, 3 flip-flops and 3 diodes.
The table below gives them by kind.

.. table:: Spare cells used by release 2.2

   ===================== ===== ==== ====
   Cell                  Cells Used Left
   ===================== ===== ==== ====
   sg13g2_and2_1         66    7    59
   sg13g2_mux2_1         66    10   56
   sg13g2_xor2_1         33    4    29
   sg13g2_xnor2_1        33    3    30
   sg13g2_nor2b_1        33    3    30
   sg13g2_nor2_1         66    2    64
   sg13g2_a21o_1         33    2    31
   sg13g2_nand2b_1       33    1    32
   sg13g2_or2_1          33    1    32
   sg13g2_sdfrbpq_1      33    1    32
   sg13g2_sdfrbpq_2      16    2    14
   sg13g2_antennanp      66    3    63
   sg13g2_buf_4          33    1    32
   other kinds           595   0    595
   total                 1139  40   1099
   ===================== ===== ==== ====

The other kinds are the inverters, nand2, nand3, a21oi, a22oi, o21ai,
dlygate4sd3, dfrbpq_1 and slgcp_1 spares and the tie cells, none of
which the change took. Of the coder's six groups, four gave cells, and the
parser's group spare_parser_1 gave the last stage of the compare and the
hold multiplexer, since it stands nearest to the ID register.

4 Not checked
=============

The patch was written by hand and is judged by sign-off's equiv, rtl and
gatesim checks, not derived by a tool. No fault simulation was run, so the
coverage of the new logic is not given as a figure (runs/eco.rst,
section 4). The items of doc/design_review.rst, section 6 that no run
covers are listed there.
