==========================================
kingaroy-jb2 releases
==========================================

1 Releases
==========

The repository keeps no tags, so each release is named by its commit. The
table below lists the releases, newest first, with the sign-off run that
released each one. Every run has its record in runs/, named after the run
(runs/signoff-13.rst for signoff-13), and runs/README.rst lists it with
the other runs.

.. table:: Releases

   ======= ======= ============ =========== ================================================
   Release Commit  Sign-off run core_clk    Change
   ======= ======= ============ =========== ================================================
   3.3     bc1938f signoff-17   8.0 ns      one symbol ID length for each encode region,
                                            decoded integers kept whole and shift-mode
                                            hold timed between the in-phase clocks, on a
                                            new mask set
   3.2.1   fa34862 signoff-16   8.0 ns      release 3.2's masks, with the read rule checked
                                            by sign-off's bench and power, IR drop and EM
                                            judged at a peak load with no symbol skipped
   3.2     8e4257c signoff-15   8.0 ns      release 3.1's function on a new mask set, with
                                            lane banks that skip symbols that can no longer
                                            win, synchronizer stages side by side and no
                                            hold buffer that no mode needs
   3.1     1af7823 signoff-14   8.0 ns      an END record ends coded data without a marker,
                                            and REVISION at 0x09, made in metal and vias on
                                            release 3.0's spare cells
   3.0     8401dc2 signoff-13   8.0 ns      the 125 MHz speed grade, release 2.2's function
                                            on a new mask set
   2.2     fbc6403 signoff-12   8.474 ns    IRQ_STATUS bit 3 (ID_RANGE), made in metal and
                                            vias on release 2.1's spare cells
   2.1     19171aa signoff-11   8.474 ns    spare cells in the base layers
   2.0     f0ff0d0 signoff-10   8.474 ns    six match lanes, 192 symbols and eleven SRAMs
   1.1     ac16fb6 signoff-9    8.474 ns    clock gates inferred by synthesis and a clock
                                            tree sized for power
   1.0.1   de5cf10 signoff-8    8.474 ns    timing models from the die's port paths, on
                                            release 1.0's layout
   1.0     e69bda6 signoff-7    8.474 ns    five match lanes, 160 symbols and ten SRAMs
   ======= ======= ============ =========== ================================================

Each release stays buildable from its commit: ``git checkout COMMIT`` in a
clean checkout and ``make signoff`` build and sign it off as before. The
sections below give each release's changes against the one before and the
figures that moved.

2 Release 3.3
=============

Release 3.3 is commit bc1938f, a new mask set. A SYMBOL record that would
lengthen SBSYMCODELEN after an encode page's first COMPONENT record is
dropped with OVERFLOW, the decoder keeps CURT and RDW, RDH, RDX and RDY
whole, and shift mode times and repairs hold between core_clk, comp_clk
and spi_sclk (runs/signoff-17.rst, section 2). From a clean checkout with an
empty build folder make signoff ended in SIGNOFF PASS (30 passed, own steps 4 of 4) and the release
run gave SIGNOFF PASS (30 passed) (run signoff-17).

Setup is +0.399 ns against +0.242 ns, hold +0.026 ns against +0.016 ns, and
the worst shift-mode hold of the in-phase crossings +0.130 ns, where release
3.2.1's layout would miss by up to 1.001 ns. The design has 30,983 logic
cells against 30,643 and a routed utilization of 55.39% against 55.01%. The
clock insertion delay is 3.399 ns against 2.918 ns and the skew 0.420 ns
against 0.431 ns. Sign-off's power of the peak load is 111.91 mW against
110.50 mW, and 106.89 mW against 105.49 mW with each SRAM copy's own
clock energy. The static IR drop is 0.502% against 0.501%, supply EM 48.8%
against 38.5% of the bar and the trunk 23.0% against 32.1%. The bench cycle
counts and the mutants caught are unchanged. The peak load misses the
target of 100 mW, sign-off's figure is 1.91 mW above the limit of 110 mW,
and the refinement limit is missed by values beyond specification section
4's bounds, all listed in signoff/pending.

3 Release 3.2.1
===============

Release 3.2.1 is commit fa34862, on release 3.2's masks. It changes no RTL,
constraint or flow step. The bench gains a check of each lane's bank reads
against the read rule in every run and a full-read phase at the end of the
workload run, in which every lane reads every pair of every candidate, and
the sign-off configuration takes that phase's search burst as the peak load
(specification, section 10.3). From a clean checkout with an empty build
folder its GDS equals release 3.2's in all 57 layers and in every record
but the writer's dates. make signoff ended in SIGNOFF PASS (30 passed, own steps 4 of 4), make handoff
passed, and the release run gave SIGNOFF PASS (run signoff-16,
runs/signoff-16.rst).

Sign-off's mutants check catches 26 of 30 over the whole draw, against 25,
and 18 of 20 in control logic, with the 'tool:' row gone. Sign-off's power
is 110.50 mW at the peak load against 91.68 mW at release 3.2's window,
now the typical window, and 105.49 mW against 86.53 mW with each SRAM
copy's own clock energy. The static IR drop is 0.501% against 0.391%,
supply EM 38.5% against 26.8% of the bar and the trunk 32.1%, as
before. Setup, hold, clock, area and the bench cycle counts are release
3.2's. The peak load misses the target of 100 mW, and sign-off's figure is
0.50 mW above the limit of 110 mW, both listed in signoff/pending.

4 Release 3.2
=============

Release 3.2 is commit 8e4257c, a new mask set with the function of release
3.1, built from its RTL. A match lane leaves its bank unread for the rest
of a symbol whose partial score is above the lowest best score of the
lanes, every synchronizer's stages stand side by side, and the ECO stage
removes the hold buffers that no mode needs (specification, section 16).
From a clean checkout with an empty build folder, make signoff ended in
SIGNOFF OPEN (29 passed) with its own steps passing 3 of 4, and make
handoff passed (run signoff-15, runs/signoff-15.rst). The mutants check is
open on a 'tool:' row of signoff/pending, so the release run did not pass,
and the power runs failed because the exact stream now draws more than the
peak window.

The peak window draws 91.68 mW by sign-off (108.22 mW in release 3.1), and
86.53 mW with each SRAM copy's own clock energy (112.16 mW). Setup is
+0.242 ns against +0.295 ns, hold +0.016 ns against +0.021 ns, the IR drop
0.391% against 0.492%, and the cell area 936,183 um2 against 938,504 um2.
The synthesized logic has 30,643 cells against 30,227. Hold buffers fell
from 740 to 540, and the synchronizer stages from up to 466 um apart to
3.0 um at most. The bench cycle counts are unchanged.

5 Release 3.1
=============

Release 3.1 is commit 1af7823, a metal-only change on release 3.0: an END
record ends coded data that has no marker, and the read-only REVISION
register at 0x09 reads 1 (specification, section 15). The change takes 15
of release 3.0's spare cells and changes Metal1 to Metal5 and Via1 to Via4
alone (runs/eco.rst, section 7). From a clean checkout with an empty build
folder, make signoff ended in SIGNOFF PASS (31 passed) with its own steps
passing 4 of 4, and the release run on the same build gave SIGNOFF PASS
with 31 passed, its frozen check against release 3.0 among them. make
views had nothing to do and make handoff passed (run signoff-14,
runs/signoff-14.rst). Its build rebuilds release 3.0's layout from 8401dc2
in build/base, as ECO_BASE in the Makefile gives.

Every figure of the table below is that of release 3.0 but for these: the
peak-window power is 108.22 mW against 108.21 mW, the synthesized logic
cells 30,227 against 30,242 (the layout keeps release 3.0's cells), and
15 spares are used, leaving 1,124. The bench gained the end run, and
decode_refine and decode_exact run as one run, decode, since sign-off
takes at most twelve runs (runs/bench.rst, section 7).

6 Release 3.0
=============

Release 3.0 is commit 8401dc2, the 125 MHz speed grade: release 2.2's
function at a core_clk period of 8.0 ns in func and mbist, on a new mask
set (specification, section 14). From a clean checkout with an empty build
folder, make signoff ended in SIGNOFF PASS (30 passed) with its own steps
passing 4 of 4, and the release run on the same build gave SIGNOFF PASS
with 30 passed. make views had nothing to do and make handoff passed, with
the views comparison within 1 ps (run signoff-13, runs/signoff-13.rst). The
sign-off limits are unchanged, and their core period of 8.474 ns stays the
longest allowed. The part runs at any core period from 8.0 to 8.474 ns
(doc/integration.rst, section 6.1).

Release 3.0 changes the following against release 2.2:

* design.json and constraints/func.sdc set core_clk to 8.0 ns, which the
  BIST constraints and the testbench take as well. The RTL and the locked
  testbench are unchanged, and make bench-periods runs every testbench run
  at 8.0 and 8.474 ns.
* The plan times each class of path on release 2.2's layout at 8.0 ns (run
  classes-2.2-at-8.0): the lane control missed by 0.090 ns and the
  clock-gate enables by 0.011 ns. Synthesis at 8.0 ns and the placement
  closed every class, with no skew and no RTL change
  (runs/path_classes.rst). Its review's ten findings are in
  doc/design_review.rst, section 7.
* The spare groups stay out of the middle crossing of strips 2 and 3, the
  ECO rounds repeat until one changes nothing and repair setup on the
  extracted routes (runs/signoff-13.rst, section 2). Floorplan, outline,
  SRAM places, pad ring and power grid are those of release 2.2.
* The build is a full one (ECO_BASE is empty) and the configuration has
  no frozen table. runs/eco.rst, section 6, says how a metal-only change
  on release 3.0 sets ECO_BASE.

The figures of releases 2.0, 2.2 and 3.0 are given below.

.. table:: Releases 2.0, 2.2 and 3.0

   ============================ ============== ============== ==============
   Figure                       2.0, f0ff0d0,  2.2, fbc6403,  3.0, 8401dc2,
                                signoff-10     signoff-12     signoff-13
   ============================ ============== ============== ==============
   core_clk period              8.474 ns       8.474 ns       8.0 ns
   Setup, func and mbist, slow  +0.909 ns      +0.384 ns      +0.295 ns
   Setup, shift, slow           +1.643 ns      +2.592 ns      +1.365 ns
   Hold, fast corner            +0.027 ns      +0.024 ns      +0.021 ns
   Clock insertion, skew, slow  2.922, 0.288   2.923, 0.366   3.122, 0.333
   Clock insertion, skew, typ   1.923, 0.193   1.910, 0.225   2.081, 0.216
   Clock insertion, skew, fast  1.339, 0.126   1.344, 0.157   1.492, 0.170
   Static IR drop               0.456%         0.464%         0.492%
   Supply EM, clock trunk       35.2%, 22.6%   34.6%, 21.5%   31.6%, 24.0%
   Power, peak window           99.58 mW       101.49 mW      108.21 mW
   Energy per core cycle        0.844 nJ       0.860 nJ       0.866 nJ
   Cell area                    922,729 um2    933,460 um2    938,504 um2
   Routed utilization           54.70%         54.95%         55.06%
   Spare cells used, left       none           40, 1,099      0, 1,139
   32x32 refined symbol, worst  27.4 us        27.4 us        25.8 us
   ============================ ============== ============== ==============

The symbol time is the testbench's slowest refined stream (decode, 3,229
cycles at 8.474 ns and 3,227 at 8.0 ns) times the period, and the energy
per core cycle the peak-window power times the period. Power by group is in
runs/signoff-13.rst, section 4.

7 Release 2.2
=============

Release 2.2 is commit fbc6403, release 2.1 with one function added in metal
and vias alone: a decoded symbol ID at or above SYMBOLS sets IRQ_STATUS
bit 3 (ID_RANGE) and raises irq if IRQ_ENABLE bit 3 is set
(doc/interface.rst, section 3). A clean clone with an empty build folder
rebuilt release 2.1 from its commit inside that build and built release 2.2
on it, and the sign-off command gave SIGNOFF PASS in the release run on
that build at fbc6403 (31 passed, the frozen check among them) and in make
signoff-record. make signoff on the same build ran one commit earlier,
before runs/signoff.csv was renewed. Its sign-off command failed only the
record check on the excepted endpoints that the three new registers add
(7,778 against 7,772), and its own steps passed 3 of 3. make views had
nothing to do and make handoff passed (run signoff-12,
runs/signoff-12.rst).

Release 2.2 stays buildable from its commit: ``git checkout fbc6403`` in a
clean checkout and ``make signoff``, which rebuilds release 2.1 from
19171aa in build/base as its base, as the Makefile of that commit sets
ECO_BASE.

Release 2.2 changes the following against release 2.1:

* The RTL gains the report: a registered pulse in the coder and bit 3 of
  IRQ_STATUS and IRQ_ENABLE. The model, the id_range case and its bench run
  test it at SYMBOLS of one, 64 and 192, with an out-of-range ID in the
  first instance, in the middle of a strip and in the last instance, with
  the bit enabled and masked (runs/bench.rst, section 5). Its review's ten
  findings are in doc/design_review.rst, section 6.
* The build rebuilds release 2.1 from commit 19171aa (ECO_BASE in the
  Makefile) and maps the change onto its spare cells with the metal ECO
  stage (flow/metal_eco.tcl, flow/eco_patch.tcl). No cell is added,
  removed, moved or resized, and sign-off's frozen check holds the final
  layout to release 2.1's base layers, pins and outline (runs/eco.rst).
* The GDS merge keeps release 2.1's front-end fill, and make check-masks
  lists the masks that differ from release 2.1's GDS. They are Metal1 to
  Metal5 and Via1 to Via4. TopMetal1, TopMetal2, TopVia1, TopVia2 and every
  base layer are unchanged.
* The change took 40 of the 1,139 spare cells: 34 gates (10 mux2, 7 and2,
  4 xor2, 3 xnor2, 3 nor2b, 2 nor2, 2 a21o, one each of nand2b, or2 and
  buf_4), 3 scan flip-flops and 3 diodes. 1,099 are left, among them every
  inverter, nand2, nand3, a21oi, a22oi, o21ai, dlygate4sd3, dfrbpq_1 and
  clock gate spare (runs/signoff-12.rst, section 3).

Release 2.2's patch is written by hand from the RTL change
(flow/eco_patch.tcl) and judged by sign-off's equiv, rtl and gatesim
checks. No tool derives it, and no fault simulation gives the coverage of
the new logic (runs/eco.rst).

The figures of releases 2.0, 2.1 and 2.2 are given below.

.. table:: Releases 2.0, 2.1 and 2.2

   ============================ ============== ============== ==============
   Figure                       2.0, f0ff0d0,  2.1, 19171aa,  2.2, fbc6403,
                                signoff-10     signoff-11     signoff-12
   ============================ ============== ============== ==============
   Spare cells used, left       none           0, 1,139       40, 1,099
   Masks changed                full set       full set       Metal1-5,
                                                              Via1-4
   Cell area                    922,729 um2    933,460 um2    933,460 um2
   Routed utilization           54.70%         54.95%         54.95%
   Power, peak window           99.58 mW       101.49 mW      101.49 mW
   Setup, func, slow corner     +0.909 ns      +0.384 ns      +0.384 ns
   Hold, fast corner            +0.027 ns      +0.024 ns      +0.024 ns
   Clock insertion, skew, slow  2.922, 0.288   2.922, 0.365   2.923, 0.366
   Clock insertion, skew, typ   1.923, 0.193   1.909, 0.224   1.910, 0.225
   Clock insertion, skew, fast  1.339, 0.126   1.344, 0.157   1.344, 0.157
   Static IR drop               0.456%         0.464%         0.464%
   Supply EM, clock trunk       35.2%, 22.6%   34.6%, 21.5%   34.6%, 21.5%
   Hold buffers                 734            696            696
   ============================ ============== ============== ==============

8 Release 2.1
=============

Release 2.1 is commit 19171aa, release 2.0 with spare cells in its base
layers. From a clean checkout with an empty build folder, make signoff,
make views and make handoff passed, and the sign-off command gave SIGNOFF
PASS both in make signoff and in its release run on the same build, with
the lock, goals and record checks passing, in the func, shift and mbist
modes at every corner (run signoff-11, runs/signoff-11.rst). Every check
of the project's own passed, and signoff/pending is empty. Later commits
change documents, records, the layout pictures and the power record
script, which make signoff does not run.

Release 2.1 stays buildable from its commit, and release 2.2's build
rebuilds it as its base.

Release 2.1 changes no RTL line. It changes the following against release
2.0:

* 33 groups of spare cells stand over every unit's placement, more of them
  in the parser, the coder, the registers, the emitter and the ports: 809
  logic spares (726 gates, 66 flip-flops, 17 clock gates, 2.68% of the
  logic cells) with 66 diodes and 264 tie cells, 14,437 um2 in all. The
  spares stage places them after global placement (flow/spares.tcl), and
  make check-spares holds every one in its master and place to the final
  layout. The plan is section 13 of the specification, and its review's
  ten findings are in doc/design_review.rst, section 5.
* The hold repair before routing pads only the ends that miss. The 38
  buffers of release 2.0 whose cause was not found were padded onto ends
  that met (runs/hold_buffers.rst, sections 10.5 and 11).
* The bench plants a read fault in the input queue's SRAM and catches
  mutant 109 (runs/mutants.rst, section 8). The specification's text on the
  TAP's reset release now follows the RTL, which releases the TAP straight
  from jtag_trst_n.
* The locked limits hold the six-lane outline as a die area goal of
  7,623,000 to 7,623,250 um2, which the die of 7,623,121 um2 meets.

The figures that moved are given below against release 2.0.

.. table:: Release 2.0 against release 2.1

   ============================ ================== ==================
   Figure                       2.0, f0ff0d0,      2.1, 19171aa,
                                signoff-10         signoff-11
   ============================ ================== ==================
   Spare cells                  none               809, with 66 diodes
                                                   and 264 ties
   Cell area                    922,729 um2        933,460 um2
   Routed utilization           54.70%             54.95%
   Power, peak window           99.58 mW           101.49 mW
   Setup, func, slow corner     +0.909 ns          +0.384 ns
   Hold, fast corner            +0.027 ns          +0.024 ns
   Clock insertion, skew, slow  2.922, 0.288 ns    2.922, 0.365 ns
   Static IR drop               0.456%             0.464%
   Supply EM, clock trunk       35.2%, 22.6%       34.6%, 21.5%
   Hold buffers                 734                696
   Control mutants caught       17 of 20           18 of 20
   ============================ ================== ==================

Setup fell to a lane 4 control path in the middle crossing of strip 3,
where two spare groups of the lanes stand (runs/signoff-11.rst, section 5).
Power rose by the spare flip-flops' clock pins (0.36 mW) and a clock tree
built again with them (1.53 mW in all).

9 Release 2.0
=============

Release 2.0 is commit f0ff0d0. It has six match lanes, six dictionary
banks of 32 symbols (192 symbols) and eleven SRAMs, all of them under
memory BIST, with the pinout, clocks and throughput of release 1.1. From a
clean checkout with an empty build folder, make signoff and the release run
of the sign-off command on the same build gave SIGNOFF PASS with 30 checks
passed, with the lock, goals and record checks passing, and the project's
own steps passed 4 of 4. runs/signoff.csv was renewed in run
signoff-10-record, a build of commit ea5450a with the same final DEF (run
signoff-10, runs/signoff-10.rst).

Release 2.0 stays buildable from its commit: ``git checkout f0ff0d0`` in a
clean checkout and ``make signoff`` build and sign it off as before. Its
limits file has no die area goal, so the sign-off command's lock check
judges it against the lock of its own time, which the lock of release 2.1
replaced by adding that goal.

Release 2.0 changes the following against release 1.1:

* N_LANES is 6. On release 1.1's gated synthesis the size check counts
  26,527, 28,422 and 30,186 logic cells at four, five and six lanes, so six
  comes nearest to the planned 32,000 (runs/synthesis.rst, section 8).
  No other line of the RTL changed.
* The outline is the square whose core the six-lane netlist, after the scan
  swap and with its eleven SRAMs, fills to 52%: 553 rows by 4,355 sites, a
  core of 2,090.40 by 2,090.34 um and a die of 2,761 um, 7,623,121 um2. This
  die area is the figure that the lock will take.
* Bank 5 stands east of bank 4 and faces channel B beside lane 5. Strips 2
  and 3 are split, with banks 3 and 5 and u_outq 40 um inside the east
  edge, so that a 481 um crossing in the middle of the die holds the
  reference window and the lanes' control (runs/floorplan.rst, section 8,
  and the specification, section 9.1). The floorplan was reviewed, and its
  seven findings are in doc/design_review.rst, section 4.
* Repair on the extracted routes runs in two rounds (flow/eco.tcl).
* The testbench and cases fill all six banks, one component matches only a
  symbol in bank 5, a load overflows at the 193rd symbol, and BIST runs all
  eleven SRAMs (runs/bench.rst). make mutant-bank5 puts four mutants on
  lane 5 and its read path, and each is caught (runs/mutants.rst).
* The timing models hold recovery and removal arcs for rst_n and
  jtag_trst_n, compared with sign-off like the others (runs/views.rst).

The figures that moved are given below against release 1.1.

.. table:: Release 1.1 against release 2.0

   ============================ ================== ==================
   Figure                       1.1, ac16fb6,      2.0, f0ff0d0,
                                signoff-9          signoff-10
   ============================ ================== ==================
   Lanes, symbols, SRAMs        5, 160, 10         6, 192, 11
   Die                          2,682 um,          2,761 um,
                                7,193,124 um2      7,623,121 um2
   Logic cells                  28,422             30,186
   Routed utilization           54.00%             54.70%
   Power, peak window           90.86 mW           99.58 mW
   Setup, func, slow corner     +0.398 ns          +0.909 ns
   Hold, fast corner            +0.029 ns          +0.027 ns
   Clock insertion, skew, slow  3.292, 0.586 ns    2.922, 0.288 ns
   Static IR drop               0.354%             0.456%
   Supply EM, clock trunk       39.2%, 18.0%       35.2%, 22.6%
   Hold buffers                 799                734
   ============================ ================== ==================

10 Release 1.1
==============

Release 1.1 is commit ac16fb6, signed off in run signoff-9
(runs/signoff-9.rst). runs/signoff.csv was renewed in run gated-record, a
build of commit ea5f241 whose layout sources are those of ac16fb6 and whose
final DEF equals that of signoff-9 byte for byte. make signoff and the
release run of the sign-off command both gave SIGNOFF PASS with 30 checks
passed, with the lock, goals and record checks passing, and the project's
own steps passed 4 of 4.

Release 1.1 stays buildable from its commit: ``git checkout ac16fb6`` in a
clean checkout and ``make signoff`` build and sign it off as before. Its
limits file holds the die area goal of the five-lane outline, so the
sign-off command's lock check judges it against the lock of its own time,
not against the lock of release 2.0.

Release 1.1 brings the peak-window power from 111.13 mW to 90.86 mW, 18.2%
lower. The RTL, the testbench and the bench cases are those of release 1.0.
It changes the following against release 1.0.1:

* Synthesis infers 572 clock gates over 2,958 enable registers
  (runs/clock_gating.rst).
* The clock tree's leaves are sized to their loads (runs/clock_power.rst).
* Hold is repaired before routing only where the estimate misses
  (runs/hold_buffers.rst).
* The floorplan plan states the placement that is kept, after its review
  (doc/design_review.rst, section 3).
* The outline stays the one frozen for release 1.0 (532 rows by 4,190
  sites, 2,682 um die), and the synthesized netlist fills 51.13% of its
  core, against the frozen 51.84%.

The figures that moved are given below against release 1.0.1, from the
figures and power tables of runs/signoff-9.rst, sections 2 and 3.

.. table:: Release 1.0.1 against release 1.1

   ============================ ================== ==================
   Figure                       1.0.1, de5cf10,    1.1, ac16fb6,
                                signoff-8          signoff-9
   ============================ ================== ==================
   Power, peak window           111.13 mW          90.86 mW
   Registers, clock network     33.70, 24.50 mW    20.44, 17.68 mW
   Exact stream, BIST group 0   90.93, 52.39 mW    81.15, 47.82 mW
   Setup, func, slow corner     +0.493 ns          +0.398 ns
   Setup, shift, slow           +2.030 ns          +2.666 ns
   Hold, fast corner            +0.059 ns          +0.029 ns
   Clock insertion, skew, slow  3.235, 0.414 ns    3.292, 0.586 ns
   Static IR drop               0.424%             0.354%
   Supply EM, clock trunk       40.1%, 19.1%       39.2%, 18.0%
   Logic cells                  32,684             28,422
   Cell area                    920,686 um2        866,668 um2
   Routed utilization           55.34%             54.00%
   Hold buffers                 1,123              799
   ============================ ================== ==================

11 Releases 1.0.1 and 1.0
=========================

Release 1.0 is commit e69bda6, signed off in run signoff-7
(runs/signoff-7.rst), with five match lanes, 160 symbols and ten SRAMs.
Release 1.0.1 is commit de5cf10, signed off in run signoff-8
(runs/signoff-8.rst). Against release 1.0 only the timing models, their
comparison with sign-off, the placed-design check and the records changed,
and the layout scripts are those of release 1.0. The new models lie 1 ps
on the safe side of sign-off on every arc, where the late arc of
code_data[14] of the release 1.0 models was 0.600 ns short at the slow
corner (runs/signoff-8.rst, section 3). Both releases stay buildable in
the same way as release 1.1.

For each release, make signoff and the release run of the sign-off command
on the same build gave SIGNOFF PASS with 30 checks passed, with the lock,
goals and record checks passing, and the project's own steps passed 4 of
4. Every figure of sign-off's report of signoff-8 equals that of
signoff-7. The figures of both releases are given below.

.. table:: Releases 1.0 and 1.0.1

   ============================ ==================
   Figure                       1.0, e69bda6, and
                                1.0.1, de5cf10
   ============================ ==================
   Die                          2,682 um,
                                7,193,124 um2
   Setup, func and mbist, slow  +0.493 ns
   Setup, shift, slow           +2.030 ns
   Hold, fast corner            +0.059 ns
   Clock insertion, skew, slow  3.235, 0.414 ns
   Static IR drop               0.424%
   Supply EM, clock trunk       40.1%, 19.1%
   Power, peak window           111.13 mW
   Exact stream, BIST group 0   90.93, 52.39 mW
   Cell area                    920,686 um2
   Routed utilization           55.34%
   Hold buffers                 1,123
   DRC, LVS                     clean
   ============================ ==================
