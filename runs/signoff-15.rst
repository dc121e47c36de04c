=========================================
Run record: signoff-15, release 3.2
=========================================

1 Run
=====

Release 3.2 is a new mask set with the function of release 3.1, built from
its RTL with the lane-bank read rule, every synchronizer's stages side by
side and the hold buffers that no mode needs removed (specification,
section 16). runs/signoff.csv was renewed with ``make signoff-record`` in
run signoff-15-record, a clean clone of df0b5e9 with an empty build
folder, and committed as the release commit 8e4257c, which changes only
the csv. The commits from df0b5e9 to 8e4257c change documents, the
pictures and the MTBF scripts, none of which the layout or sign-off reads.

The same clone was then moved on to 8e4257c, and nothing was built again.
On that build, at 8e4257c:

* ``make signoff THREADS=8``: the sign-off command gave SIGNOFF OPEN (29
  passed, open: mutants on its 'tool:' row of signoff/pending), and the
  own steps passed 3 of 4. The sign-off command, the netlist simulations
  and the checks passed, and the power runs failed, since the exact
  stream draws more than the peak window (section 4.1).
* ``signoff run signoff/jb2_chip.toml --release --out
  build/signoff-release/jb2_chip``, run beside make signoff: SIGNOFF
  FAIL, 29 passed and failed: mutants, since the release run allows no
  open item. The lock, goals and record checks passed, and frozen was not
  applicable. Its lines are given below.
* make views had nothing to do, and make handoff passed: 34 files of
  456 MB from the clean tree at 8e4257c, its timing models compared with
  sign-off's timing and its bad cases refused.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 50 s
   PASS  placement    3 of 3 items passed, 57 s
   PASS  antenna      1 of 1 items passed, 124 s
   PASS  bench        18 of 18 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 205 s
   PASS  grid         11 of 11 items passed, 220 s
   PASS  parasitics   3 of 3 items passed, 293 s
   PASS  electrical   28 of 28 items passed, 310 s
   PASS  corners      15 of 15 items passed, 327 s
   PASS  slack        60 of 60 items passed, 329 s
   PASS  crossings    18 of 18 items passed, 340 s
   PASS  coverage     3 of 3 items passed, 372 s
   PASS  clocks       36 of 36 items passed, 535 s
   PASS  sdc          35 of 35 items passed, 535 s
   PASS  exceptions   3 of 3 items passed, 535 s
   PASS  constrained  26 of 26 items passed, 535 s
   PASS  macros       15 of 15 items passed, 1000 s
   PASS  routing      6 of 6 items passed, 1495 s
   PASS  power        6 of 6 items passed, 1606 s
   PASS  gatesim      24 of 24 items passed, 1840 s
   PASS  ir           2 of 2 items passed, 1896 s
   FAIL  mutants      1 of 2 items passed, 1909 s
   PASS  rtl          7 of 7 items passed, 1919 s
   PASS  lvs          26 of 26 items passed, 2739 s
   PASS  drc          3 of 3 items passed, 2956 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF FAIL jb2_chip (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, f

Of sign-off's checks, only the mutants check is not passed. It catches 25 of
its 30 drawn mutants against a bar of 26. Two of the five survivors are
new: the bound's lane counter and the scan_read term of the skip mark.
Each changes which pairs the banks read and no output. The check replaces
such a mutant when its proof shows that no output changes, which covers
power-saving enables, but on this design its proof ended undecided after
8 frames for both. The locked testbench cannot see bank reads. The item
stands in signoff/pending with a reason that starts with 'tool:', and make
mutant-lanes and make lockstep stand in for it (runs/bench.rst, sections 8
and 9). A pending item keeps the verdict at SIGNOFF OPEN and fails the
release run, so release 3.2 goes out with it open.

2 Change
========

The RTL of release 3.1 gains the lane-bank read rule (commits aa29553,
39d4b8f and 05335b4). A lane leaves its bank unread for the rest of a
symbol once, from the fifth row pair on, the symbol's partial score is
above the search's bound, and forces the skipped pairs' counts to 0. The
bound is a register of the search unit that takes one lane's best score a
cycle in turn. The change adds 33 registers and 4,430 um2 of synthesized
logic, and the floorplan keeps the frozen core of 553 rows by 4,355 sites
at 51.96%. Every output pin equals release 3.1's at each clock edge of the
twelve testbench runs (make lockstep).

The layout is built anew from that RTL. The outline, SRAM places, pad
ring, power grid and clock tree settings are release 3.1's. The spares
stage places the 33 groups again, as many and of the same kinds, and
keeps them out of the crossing of strips 2 and 3 as before. Global
placement sets each synchronizer's stages side by side and holds them
FIRM (runs/sync_stages.rst), and the ECO stage removes the hold buffers
that no mode needs (runs/hold_buffers.rst, section 12). The sign-off
configuration has no frozen table, and it adds each SRAM kind's clock
energy that the timer leaves out through power.macro_mw (specification,
section 16.5).

3 Figures
=========

The figures of signoff-15 are given below beside those of release 3.1
(signoff-14).

.. table:: Figures of releases 3.1 and 3.2

   ================================ ============== ==============
   Figure                           signoff-14     signoff-15
   ================================ ============== ==============
   core_clk period                  8.0 ns         8.0 ns
   setup slack, func and mbist      +0.295 ns      +0.242 ns
   setup slack, shift               +1.365 ns      +1.415 ns
   hold slack, fast corner          +0.021 ns      +0.016 ns
   clock insertion, skew, slow      3.122, 0.333   2.918, 0.431
   clock insertion, skew, typical   2.081, 0.216   1.961, 0.326
   clock insertion, skew, fast      1.492, 0.170   1.407, 0.260
   static IR drop                   0.492%         0.391%
   supply electromigration          31.6%          26.8%
   clock trunk                      24.0%          32.1%
   power, peak window, sign-off     108.22 mW      91.68 mW
   cell area                        938,504 um2    936,183 um2
   routed utilization               55.06%         55.01%
   logic cells, synthesized         30,227         30,643
   hold buffers                     740            540
   spare cells                      1,139          1,139
   wire length                      3,541,190 um   3,529,128 um
   bench cycles, refine and exact   3,178, 530     3,178, 530
   bench cycles, decode             3,227, 91      3,227, 91
   DRC, LVS                         clean          clean
   ================================ ============== ==============

Sign-off's power of signoff-15 holds 28.15 mW of SRAM clock energy that
the configuration adds to the eleven SRAMs (3.35 mW a lane bank, 2.55 mW a
context SRAM and 0.20 mW a queue SRAM), at least each kind's largest gap.
signoff-14 holds none. Section 4 puts both runs on the same footing.

The worst setup path is now u_ctx1's read into its rdata_b register
(+0.242 ns at the slow corner in func and mbist), where release 3.1's was
lane 5's probe_left into next_valid. The worst hold path is the parser's
pair_data[18] into lane 1's bank data input (+0.016 ns at the fast
corner). Every other path, the new ones from the bound to each lane's
compare and from the skip mark to the bank enable among them, has more
slack than these. make worst-paths lists the five worst paths of each
mode.

The first layout of the new RTL (run layout-3.2a, commit 05335b4), built
before the synchronizer placement and the hold buffer removal, gave
+0.407 ns of setup and +0.026 ns of hold in sign-off. Its worst setup path
was u_ctx2's read into rdata_b[28], with u_ctx1's read at +0.417 ns. An
earlier version of this record named the path from
u_resets.u_sync_core_dp's second stage to the parser's half register,
which is a recovery check at +2.479 ns that setup.rpt lists first. With the
synchronizer placement and the removal, the worst setup slack fell by
0.165 ns to u_ctx1's read path. runs/traces-3.2.rst, section 3, traces the
fall to the clock tree built again on the new placement.

.. code-block:: text

   u_core.u_coding.u_context.u_ctx1.u_sram -> u_ctx1.rdata_b[0]/D   func  slow  +0.242
   u_core.u_coding.u_context.decide_select[1][3] -> u_ctx2.u_sram/B_DIN[5]  func  slow  +0.362
   rst_n -> u_core.u_search.u_parser.half/RESET_B                   shift slow  +1.415
   u_core.u_search.u_parser.pair_data[18] -> g_lane[1] bank A_DIN[18]  func  fast  +0.016

4 Power
=======

4.1 By group
------------

Power over the peak window of the workload at 8.0 ns, by group, from
sign-off's power files (make power-record on signoff-15-record and
signoff-14). The timer rows are sign-off's instance table as the timer
gives it. The SRAM clock energy row is signoff/sram_power.py's gap of each
SRAM on its own run, which sign-off's figure of signoff-14 leaves out and
that of signoff-15 covers with the configuration's larger figures.

.. table:: Peak window by group, mW

   ============================= ========== ==========
   Group                         signoff-14 signoff-15
   ============================= ========== ==========
   SRAMs, timer                  51.11      11.77
   SRAM clock energy, gap        3.94       23.00
   registers                     23.06      21.54
   clock network                 21.24      17.69
   pads                          8.68       8.68
   other logic                   4.13       3.84
   total with the gap            112.16     86.53
   sign-off's figure             108.22     91.68
   energy a core cycle, with gap 0.897 nJ   0.692 nJ
   ============================= ========== ==========

Release 3.1's peak window with the gap is 112.16 mW, above the limit of
110 mW, which its sign-off run did not show. Release 3.2 draws 86.53 mW
with the gap, and sign-off gives 91.68 mW with the configuration's
figures, both under the target of 100 mW.

make power-runs gave the figures below, each with the configuration's
SRAM clock energy. Every BIST group draws less than the peak window, but
the exact stream draws more, so the step failed. The lanes read in 83% of
the exact window's cycles against 60% of the peak window's, since a
component's exact match is often met late in the scan, and the exact
window spans 21.2 us against 3.7 us. With each SRAM copy's own gap the
exact stream draws 89.86 mW against the peak window's 86.53 mW. Both stay
under the target of 100 mW on that footing and under the limit of 110 mW
on every footing, but the peak window of the locked testbench is no longer
the highest of the runs. The miss stands as a row of the project's own in
signoff/pending.

.. table:: Power runs of signoff-15, mW

   ============ ============= =================== ===========
   Run          Sign-off's    With each copy's    Release 3.1
                figure        own gap
   ============ ============= =================== ===========
   peak window  91.68         86.53               108.22
   exact stream 103.38        89.86               95.48
   BIST group 0 78.97         not computed        51.41
   BIST group 1 78.91         not computed        51.35
   BIST group 2 57.16         not computed        29.62
   BIST group 3 53.05         not computed        25.57
   ============ ============= =================== ===========

The BIST groups drive the SRAMs through their BIST pins, which
signoff/sram_power.py does not read, so they carry the configuration's
figures alone. Sign-off's power, IR drop and the own EM and trunk checks
were then run at the exact stream's window (run signoff-15-exact,
``signoff run ... --only power,ir -D power_run=test=exact``): 103.38 mW,
a static drop of 0.468% on VDD and 0.297% on VSS, 33.8% of the derated EM
limit and 32.1% on the trunk, all within their limits.

4.2 Levers, expected and measured
---------------------------------

The table below sets each lever of specification section 16.2 against the
change that the two runs show, on the figures with the gap.

.. table:: Levers, mW

   ============================ ======== ======== ==============================================
   Lever                        Expected Measured Note
   ============================ ======== ======== ==============================================
   Lane banks stop reading a    19.5     20.3     SRAMs with the gap, 55.05 to 34.77 mW. The
   symbol that can no longer                      lanes read 276 to 281 pairs in the window
   win                                            against 459 to 463 (make bank-reads), about
                                                  40% fewer
   same, lane registers         none     1.5      each lane's rdata register takes its bank's
                                                  output, which a skipped pair leaves as it was
   Hold buffers that no mode    below    below    142 removed and 20 put back, 540 left against
   needs                        0.05     0.05     release 3.1's 740
   Clock tree of release 3.1's  none     3.6      the tree built again on the new placement has
   settings                                       107 repeaters against 194, and more leaves of
                                                  sg13g2_buf_2
   Other logic                  none     0.3
   ============================ ======== ======== ==============================================

The lane lever gave a little more than expected, since the expectation was
set on the simulator's count at the 8.474 ns window, and at 8.0 ns the
lanes skip a few more pairs. The clock network fell by 3.55 mW although no
tree setting changed. The power record of signoff-14 counted 194
repeaters in 134 chains, and the tree built on release 3.2's placement has
107, with 2.12 mW of repeater power against 3.67 mW. The lever tables of
power record section 5 on signoff-15 still give about 2.8 mW for clock
gating and repeater spacing together, which stay open for a later grade.

5 Hold buffers
==============

The ECO stage's removal (runs/hold_buffers.rst, section 12) found 662
hold buffers after its rounds and removed 142 whose every path keeps the
0.03 ns margin in all nine scenes. Routing them again left 20 nets past a
slew or load limit, so those 20 were put back, and the second pass found
nothing more to remove. 540 stay, by the modes that need them:

.. table:: Hold buffers of release 3.2 (flow/reports/hold_trim.txt)

   ================== ===================================== =====
   Modes              Cause                                 Count
   ================== ===================================== =====
   func, shift, mbist needed alone                          415
   func, shift        needed alone                          63
   shift              needed alone                          42
   none               removal broke a slew or load limit    20
   total                                                    540
   ================== ===================================== =====

make hold-buffers then judged the 540 on sign-off's parasitics of
signoff-15-record, taking out every hold buffer of a path at once as in
the earlier records. At the fast corner 416 are needed in func, shift and
mbist, 63 in func and shift and 34 in shift, 15 only keep the ECO's
margin, and 12 are needed by no mode. Those 12 are all among the 20 that
the stage put back, in front of lane banks' data pins, so each has its
cause, and release 3.1's report found 67 that no mode needed.

6 Synchronizers and MTBF
========================

Every one of the 17 synchronizers of specification section 9.3 has its
stages at most 3.0 um apart from Q to D in the final DEF (1.3 um in the
TAP), against the rule of 20 um and up to 466 um in release 3.1. The
floorplan check gives the same distances on the placed DEF and fails on
both of its bad cases.

make mtbf ran on the final DEF and slow SPEF of signoff-15-record (run
mtbf-3.2), with each synchronizer's stage wire from that SPEF in the
flip-flop decks (runs/mtbf.rst, section 8). The 5 fF decks' table was
taken from the build of mtbf-wire-3.1, whose code for those decks is
unchanged, and the wire decks ran anew. The die's MTBF is 10^15.1 years
with the stage wires and 10^15.1 with 5 fF on Q, against 10^13.2 in
release 3.1. u_resets.u_sync_core_dp, which set release 3.1's figure with
6.05 ns of settling time, now has 7.04 ns. The worst synchronizer is
u_out_queue.u_sync_rd_gray, at 10^15.5 years with 6.98 ns of settling
time. The first-stage loads are 1.7 to 17.2 fF.

.. code-block:: text

   chip: log10 of MTBF in years 15.1 with the stage wires, 15.1 with 5fF on Q

7 Netlist simulations and own checks
====================================

On the final netlist at 8.0 ns, and from the own checks on signoff-15's
IR run (make signoff's own steps):

.. code-block:: text

   PASS scan-sim: 14 chains, 1105 bits shifted in each direction around one capture
   PASS bist-sim: all ports pass clean, and 16 planted faults each set exactly their own fail bit, at 6 lanes
   PASS reset-x on jb2_chip.v: no control output unknown in 11.3 us after reset, 2268 changes judged
   PASS clock slow_1p08V_125C: insertion 2.918 ns (limit 3.5), skew 0.431 ns (limit 0.7)
   PASS clock typ_1p20V_25C: insertion 1.961 ns (limit 3.5), skew 0.326 ns (limit 0.7)
   PASS clock fast_1p32V_m40C: insertion 1.407 ns (limit 3.5), skew 0.260 ns (limit 0.7)
   PASS em: 1095392 segments and vias of VDD and VSS at 1.25 times the window's current, 0 over the limit, worst 26.8% of the derated limit
   PASS trunk: 5 segments to 4 branching buffers, worst 0.0308 mA on clknet_0__00661_ Metal1, 32.1% of its derated limit
   PASS spares: 1139 spare cells of 33 groups kept in place in build/flow/jb2_chip.final.def, 0 used
   PASS RM_IHPSG13_1P_512x64_c2_bm_bist: power.macro_mw 3.350 covers the gap of 3.303 mW

Each own check failed first on its bad inputs, as it must. The trunk's
worst segment, on the tree built anew, carries 32.1% of its derated limit
against 24.0% in release 3.1. Its cause was not traced.
The insertion delay fell from 3.122 to 2.918 ns at the slow corner and the
skew rose from 0.333 to 0.431 ns, both within their limits. CI, ``make -k
ci THREADS=8`` through .ci/run on a clean clone of ceee122 with an empty
HOME, passed 10 of 10 in 14 min 42 s, among them ci-mutant-lanes and
ci-lockstep.

8 Not checked
=============

No fault simulation was run. make lockstep compares the two RTLs on the
twelve testbench runs only, and the lane check runs on the RTL in the
simulator alone. A stream in which no symbol is skipped draws about
release 3.1's power, which no power run measures on this layout. The
SRAM clock energy is computed from static probabilities and the wrappers'
gating, not from the SRAM's own simulation.
