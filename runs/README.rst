==========================================
kingaroy-jb2 runs
==========================================

1 Runs
======

Each row is one build of the chip that decided something. The record named
in the last column gives its paths, causes and fixes. Slack is at the slow
corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainty, in
the functional mode. Placed slack uses ideal clocks and placement
parasitics, so hold is not yet judged there. Area is the standard-cell area
without the SRAMs and pads. The releases, each with its commit, sign-off
run and figures, are kept in runs/releases.rst.

.. table:: Runs

   =================== ======= ========== ========= ========= ========= ======== ===== ============ ==================
   Run                 Commit  Stage      WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC   Area (um2)   Record
   =================== ======= ========== ========= ========= ========= ======== ===== ============ ==================
   synth-6-lanes       eea8c5c synthesis  -0.17     n/a       n/a       n/a      n/a   698,177      synthesis.rst
   synth-5-lanes       eea8c5c synthesis  -0.22     n/a       n/a       n/a      n/a   658,548      synthesis.rst
   synth-4-lanes       eea8c5c synthesis  -0.23     n/a       n/a       n/a      n/a   616,856      synthesis.rst
   place-6-lanes       7b367da placement  -0.298    -0.454    -0.599    n/a      n/a   812,044      floorplan.rst
   place-5-lanes       946ea5f placement  -0.415    -4.879    -0.551    n/a      n/a   779,316      floorplan.rst
   signoff-1           b535403 signoff    +0.704    0         +0.046    0        37    920,485      signoff-1.rst
   signoff-2           4598d2c signoff    +0.704    0         +0.046    0        37    920,485      signoff-2.rst
   signoff-3           f912b86 signoff    +0.151    0         +0.075    0        37    927,594      signoff-3.rst
   signoff-4           de414ae signoff    +0.055    0         +0.069    0        0     922,340      signoff-4.rst
   signoff-5           da81f37 signoff    +0.631    0         +0.058    0        1     911,774      signoff-5.rst
   clock-trials        da81f37 ECO        n/a       n/a       n/a       0        n/a   n/a          clock.rst
   signoff-6           cf2db5d signoff    +0.500    0         +0.063    0        0     920,686      signoff-6.rst
   views-by-corner     3d59ffb views      n/a       n/a       n/a       n/a      n/a   n/a          views.rst
   pre-closure         87d4ed7 signoff    +0.494    0         +0.087    0        0     920,710      pre-closure.rst
   signoff-7           e69bda6 signoff    +0.493    0         +0.059    0        0     920,686      signoff-7.rst
   signoff-8           de5cf10 signoff    +0.493    0         +0.059    0        0     920,686      signoff-8.rst
   clock-gating        3f98636 placement  -0.443    -3.759    -0.584    n/a      n/a   797,329      clock_gating.rst
   placement-guides    532fc73 placement  -1.274    -65.594   -0.451    failed   n/a   840,613      placement_guides.rst
   hold-at-routes      532fc73 routed     +0.764    0         +0.038    0        n/a   n/a          hold_buffers.rst
   cts-power           5b1aff8 global     +0.748    0         +0.100    2,184    n/a   880,590      clock_power.rst
                               route
   cts-power-gated     5b1aff8 global     +0.728    0         +0.101    2,637    n/a   871,935      clock_power.rst
                               route
   gated-record        ea5f241 signoff    +0.398    0         +0.029    0        0     866,668      signoff-9.rst
   signoff-9           ac16fb6 signoff    +0.398    0         +0.029    0        0     866,668      signoff-9.rst
   synth-lanes-gated   9371111 synthesis  n/a       n/a       n/a       n/a      n/a   653,675      synthesis.rst
   fp-6-lanes-1        fce17c3 global     +0.658    0         +0.037    3,440    n/a   n/a          floorplan.rst
                               route
   fp-6-lanes-2        fce17c3 global     +0.700    0         +0.042    2,354    n/a   n/a          floorplan.rst
                               route
   fp-6-lanes-3        fce17c3 global     +0.777    0         +0.003    942      n/a   n/a          floorplan.rst
                               route
   fp-6-lanes-4        c4265e4 routed     +0.776    0         +0.038    285      0     n/a          floorplan.rst
   fp-6-lanes-5        1be833a global     +0.868    0         +0.010    52       n/a   n/a          floorplan.rst
                               route
   fn-6-lanes          fd72c58 bench      n/a       n/a       n/a       n/a      n/a   n/a          bench.rst,
                                                                                                    mutants.rst
   views-resets        878c120 views      +0.725    0         +0.031    n/a      n/a   n/a          views.rst
   signoff-10-record   ea5450a signoff    +0.909    0         +0.027    52       0     922,729      signoff-10.rst
   signoff-10          f0ff0d0 signoff    +0.909    0         +0.027    52       0     922,729      signoff-10.rst
   hold-cause-1        548b376 after tree +0.908    0         +0.152    n/a      n/a   920,070      hold_buffers.rst
   hold-cause-fix      cbc9227 after tree +0.806    0         +0.032    n/a      n/a   919,190      hold_buffers.rst
   fn-inq-fault        4aeaa7e bench      n/a       n/a       n/a       n/a      n/a   n/a          mutants.rst
   signoff-11-record   3d7af5f signoff    +0.384    0         +0.024    179      0     933,460      signoff-11.rst
   signoff-11          19171aa signoff    +0.384    0         +0.024    179      0     933,460      signoff-11.rst
   fn-id-range         db4c196 bench      n/a       n/a       n/a       n/a      n/a   n/a          bench.rst
   fn-id-review        e6e1383 bench      n/a       n/a       n/a       n/a      n/a   n/a          bench.rst
   eco-trial           ccd9d43 metal ECO  +0.690    0         +0.029    n/a      0     933,460      eco.rst
   signoff-12-record   01eba89 signoff    +0.384    0         +0.024    n/a      0     933,460      signoff-12.rst
   signoff-12          fbc6403 signoff    +0.384    0         +0.024    n/a      0     933,460      signoff-12.rst
   classes-2.2-at-8.   fbc6403 signoff    -0.090    n/a       n/a       n/a      n/a   933,460      path_classes.rst
   r30-no-keep-out     b4e8513 ECO        +0.287    0         +0.030    n/a      n/a   n/a          signoff-13.rst
   r30-keep-out        310d2c1 ECO        +0.340    0         +0.031    n/a      n/a   n/a          signoff-13.rst
   bench-periods-1     a4c73ad bench      n/a       n/a       n/a       n/a      n/a   n/a          design_review
   signoff-13-record   53cb7b0 signoff    +0.295    0         +0.021    n/a      0     938,504      signoff-13.rst
   classes-3.0         53cb7b0 signoff    +0.295    n/a       n/a       n/a      n/a   938,504      path_classes.rst
   signoff-13          8401dc2 signoff    +0.295    0         +0.021    n/a      0     938,504      signoff-13.rst
   bench-phases-1      910c101 bench      n/a       n/a       n/a       n/a      n/a   n/a          bench.rst
   bench-trst-1        910c101 bench      n/a       n/a       n/a       n/a      n/a   n/a          bench.rst
   context-sim-1       910c101 bench      n/a       n/a       n/a       n/a      n/a   n/a          bench.rst
   bench-3.1-timing    910c101 bench      n/a       n/a       n/a       n/a      n/a   n/a          bench.rst
   end-resets-1        4b7f34b bench      n/a       n/a       n/a       n/a      n/a   n/a          bench.rst
   mutant-end-2        4b7f34b bench      n/a       n/a       n/a       n/a      n/a   n/a          bench.rst
   mtbf-3.0            14f9778 routed     n/a       n/a       n/a       n/a      n/a   938,504      mtbf.rst
   mtbf-3.1            1af7823 routed     n/a       n/a       n/a       n/a      n/a   938,504      mtbf.rst
   eco31-trial         e010101 ECO        +0.355    0         +0.031    n/a      n/a   n/a          eco.rst
   benches-3.1         97b0dcb bench      n/a       n/a       n/a       n/a      n/a   n/a          signoff-14.rst
   signoff-14-record   5d33aaf signoff    +0.295    0         +0.021    n/a      0     938,504      signoff-14.rst
   signoff-14          1af7823 signoff    +0.295    0         +0.021    n/a      0     938,504      signoff-14.rst
   lockstep-1          d1e0737 bench      n/a       n/a       n/a       n/a      n/a   n/a          bench.rst
   bench-3.2-rtl       d1e0737 bench      n/a       n/a       n/a       n/a      n/a   n/a          bench.rst
   sync-stages-base    cc8d56a ECO        +0.217    0         +0.032    n/a      n/a   n/a          sync_stages.rst
   sync-stages         3d85298 ECO        +0.253    0         +0.032    n/a      n/a   n/a          sync_stages.rst
   hold-trim-2         ae60e89 ECO        +0.355    0         +0.031    n/a      0     n/a          hold_buffers.rst
   mtbf-load-probe     cc8d56a char       n/a       n/a       n/a       n/a      n/a   n/a          mtbf.rst
   mtbf-wire-3.1a      45e449d routed     n/a       n/a       n/a       n/a      n/a   938,504      mtbf.rst
   mtbf-step-probe     45e449d char       n/a       n/a       n/a       n/a      n/a   n/a          mtbf.rst
   mtbf-wire-3.1       517bc80 routed     n/a       n/a       n/a       n/a      n/a   938,504      mtbf.rst
   fn-lanes            6912e0d bench      n/a       n/a       n/a       n/a      n/a   n/a          bench.rst
   mutant-lanes-1      e4e3124 bench      n/a       n/a       n/a       n/a      n/a   n/a          bench.rst
   layout-3.2a         05335b4 signoff    +0.407    0         +0.026    n/a      0     940,068      signoff-15.rst
   signoff-15-record   df0b5e9 signoff    +0.242    0         +0.016    n/a      0     936,183      signoff-15.rst
   signoff-15          8e4257c signoff    +0.242    0         +0.016    n/a      0     936,183      signoff-15.rst
   signoff-15-exact    8e4257c power, IR  n/a       n/a       n/a       n/a      n/a   936,183      signoff-15.rst
   mtbf-3.2            055088b routed     n/a       n/a       n/a       n/a      n/a   936,183      mtbf.rst
   full-read-1         06fbc76 bench      n/a       n/a       n/a       n/a      n/a   n/a          full_read.rst
   full-read-power     06fbc76 power      n/a       n/a       n/a       n/a      n/a   936,183      full_read.rst
   fn-reads            c35124b bench      n/a       n/a       n/a       n/a      n/a   n/a          bench.rst
   bench-reads-1       c35124b bench      n/a       n/a       n/a       n/a      n/a   n/a          bench.rst
   reads-ml            c35124b bench      n/a       n/a       n/a       n/a      n/a   n/a          bench.rst
   rel32-rebuild       8e4257c gds        n/a       n/a       n/a       n/a      n/a   936,183      signoff-16.rst
   signoff-16-record   c35124b signoff    +0.242    0         +0.016    n/a      0     936,183      signoff-16.rst
   signoff-16          fa34862 signoff    +0.242    0         +0.016    n/a      0     936,183      signoff-16.rst
   cycles-37           9318656 bench      n/a       n/a       n/a       n/a      n/a   n/a          cycles-37.rst
   rebuild-3.2.1       9318656 eco        +0.218    0         +0.031    783      n/a   n/a          signoff-17.rst
   crossing-hold-3.2.1 9318656 report     n/a       n/a       -1.001    n/a      n/a   n/a          signoff-17.rst
   bench-36-before     9318656 bench      n/a       n/a       n/a       n/a      n/a   n/a          bench.rst
   bench-36-after      2825fd3 bench      n/a       n/a       n/a       n/a      n/a   n/a          bench.rst
   layout-33           2825fd3 signoff    +0.399    0         +0.026    92       0     952,879      signoff-17.rst
   signoff-17-record   1f496c7 signoff    +0.399    0         +0.026    92       0     952,879      signoff-17.rst
   signoff-17          bc1938f signoff    +0.399    0         +0.026    92       0     952,879      signoff-17.rst
   =================== ======= ========== ========= ========= ========= ======== ===== ============ ==================

Synthesis slack is the synthesis tool's own estimate of the clock miss. The
placed WNS and TNS count functional endpoints only; the scan data pins of
the first flip-flop of each chain, which the functional mode does not
capture, are reported apart in the placement's timing report.

place-5-lanes is the first placement at the chosen five lanes. Its worst
paths are the code_data outputs at -0.42 ns. The code port now drives its
pads through the two-slot multiplexer, and with ideal clocks the forwarded
code_clk's delay through its own pad is not counted, so these paths are
expected to improve once the tree is built and clocks are propagated. Its
core is 2,011.2 by 2,011.0 um, the die 2,682 um square, and 53.22% of the
core is used, against the 52% that sized it, because the scan enable tree
and the placement's repair buffers are added after the core is sized.

signoff-1 is the first whole sign-off run on the routed GDS. Its slack is
sign-off's own, with extracted parasitics, in the functional mode; the shift
mode missed hold by 2.10 ns and recovery by 0.92 ns. Its DRC markers are
density rules only, and its area is sign-off's cell area after the tree,
repair and fill cells are placed.

signoff-4 is the first run with the gated scan inputs, the strapped north
and south supply pads and the metal fill; its hold is met in every mode.
signoff-5 adds the ECO stage on the routed database and failed only one
Metal4 density window. clock-trials are six scratch routes from the
placement of signoff-5, each with one change to the clock tree, judged by
the project's clock check. signoff-6 fills Metal4 and cuts the tree's nets
with repeaters, and is the first run with SIGNOFF PASS.

views-by-corner builds the hand-off views of the release layout with one
SPEF for each corner, extracted as sign-off extracts it, and compares the
models' port arcs with sign-off's timing.

The hold buffers of signoff-6 are listed by mode and by kind of path in
hold_buffers.rst, and its cell area added after the outline was fixed is
split by cause in checks.rst.

pre-closure took the router's full extraction into the ECO stage without
reading it back, and failed the capacitance limit on five pins.
signoff-7 is release 1.0: make signoff and the release run of the
sign-off command both gave SIGNOFF PASS on the same build, with the lock,
goals and record checks passing.

signoff-8 is release 1.0.1, built the same way. Its layout and sign-off
figures equal those of signoff-7, and only the timing models and the
records changed.

clock-gating is the first netlist with clock gates inferred by synthesis,
572 of them over 2,958 registers, placed in the frozen outline and taken
through the clock tree. Its area is the placed cell area. The tree that
follows misses the insertion delay limit with placement parasitics (3.702
ns against 3.523 ns for the release 1.0 netlist in the same flow) and
triples the skew, so it is where the clock tree work starts.

placement-guides holds the coder, parser, emitter and size tables to the
places of the first floorplan plan. Its row is the variant with all four
guides, whose global route failed; every guide placed longer wires than
the placer's own choice, which release 1.0 keeps. hold-at-routes repairs
hold before routing only where the estimate misses it and keeps the
margin on the extracted routes. Its slack is sign-off's, from the slack
and electrical checks alone, and it needs 749 hold buffers, against 1,123
in signoff-7.

cts-power and cts-power-gated take the clock tree sized for power from the
release 1.0 placement and from the placement of the netlist with inferred
clock gates through global routing. Their overflow is in tracks, and their
slack is the global router's estimate.

gated-record is the first whole sign-off of the gated netlist with the
tree built for power and the hold repair fix, run with make signoff-record
to renew runs/signoff.csv. signoff-9 is release 1.1, built from a clean
checkout of the commit that holds that file, with the same final DEF.

synth-lanes-gated synthesized the gated netlist of release 1.1 at four,
five and six lanes and set N_LANES to 6 (runs/synthesis.rst, section 8).
Its area is the six-lane logic area. fp-6-lanes-1 to fp-6-lanes-5 are the
five tries of run floorplan-six-lanes, which placed bank 5 and split strips
2 and 3 (runs/floorplan.rst, section 8). Their overflow is in tracks over
the adjusted capacity, none over the free tracks, and their slack is the
global route's estimate, except try 4, which was routed and timed by
sign-off's slack check. fn-6-lanes ran sign-off's function checks on the
six-lane testbench and cases, and views-resets the timing models with the
reset arcs on a six-lane layout of its own, whose slack is sign-off's.

classes-2.2-at-8.0 (shortened in the table) times release 2.2's layout
at 8.0 ns with no other change, and classes-3.0 release 3.0's layout, each
with make path-classes (runs/path_classes.rst). r30-no-keep-out and
r30-keep-out are the first layouts at 8.0 ns, without and with the spare
groups kept out of the middle crossing; their slack is the ECO stage's own
on its extraction. bench-periods-1 is make bench-periods, every testbench
run at 8.0 and 8.474 ns (doc/design_review.rst, G10). bench-phases-1,
bench-trst-1 and context-sim-1 are make bench-phases, bench-trst and
context-sim on release 3.1's RTL, and bench-3.1-timing is sign-off's bench
check on the same commit, in which only the spi run failed, on the
REVISION register (runs/bench.rst, section 6). end-resets-1 and
mutant-end-2 are make bench-end-resets and make mutant-end with jb2_mq_tb
(runs/bench.rst, sections 7.1 and 7.2). signoff-13-record is
the whole sign-off of release 3.0 with make signoff-record, which renewed
runs/signoff.csv, and signoff-13 is release 3.0 from a clean checkout,
with the same final DEF. Their overflow is given in the run record.
mtbf-3.0 is make mtbf on the layout of signoff-13, which release 3.1
keeps cell for cell. It characterizes the synchronizer flip-flops at the
slow corner with ngspice and gives each synchronizer's MTBF from the
layout's settling time (runs/mtbf.rst). Its area is the layout's.
eco31-trial is the first build of release 3.1's metal change on release
3.0's layout, whose slack is the stage's own on its extraction. Sign-off's
equiv and rtl checks failed on it at marker's hold term (runs/eco.rst,
section 7.1). benches-3.1 is make bench-periods, bench-phases, bench-trst,
context-sim and bench-end-resets on release 3.1's RTL and testbench.
signoff-14-record is the whole sign-off of release 3.1 with make
signoff-record, which renewed runs/signoff.csv, and signoff-14 is release
3.1 from a clean checkout, with the same final DEF. lockstep-1 is make
lockstep on release 3.2's RTL, with release 3.1's RTL beside it and every
output pin compared at each clock edge, and bench-3.2-rtl is sign-off's
bench check on the same commit (runs/bench.rst, section 9).
mtbf-wire-3.1 is make mtbf on the layout and slow SPEF of signoff-14, with
each synchronizer's stage wire from that SPEF in the flip-flop decks
(runs/mtbf.rst, section 8). mtbf-wire-3.1a is its first run, in which five
wire fits failed, and mtbf-load-probe and mtbf-step-probe are single-edge
deck runs that set the stop and step of the wire decks.

fn-lanes is sign-off's function checks with coverage and mutants on release
3.2's RTL, and mutant-lanes-1 is make mutant-lanes with the lane check
(runs/bench.rst, section 8). layout-3.2a is the first layout of that RTL,
before the synchronizer placement and the hold buffer removal, whose
sign-off run was stopped after its sign-off command. signoff-15-record is
the whole sign-off of release 3.2 with make signoff-record on a clean clone
of df0b5e9, and signoff-15 is make signoff and the release run on the same
build at the release commit 8e4257c. signoff-15-exact is sign-off's power
and IR checks of the same build over the exact stream's window.
mtbf-3.2 is make mtbf on the layout
and slow SPEF of signoff-15-record (runs/mtbf.rst).

rebuild-3.2.1 is release 3.2.1's layout built again from 9318656, whose
layout inputs are fa34862's, to the ECO stage and the final DEF, with its
ECO stage's own slack and the global route's overflow. crossing-hold-3.2.1
times that layout's in-phase crossings with release 3.3's shift
constraints on the router's nominal extraction; its hold column is the
worst of them, at the slow corner. bench-36-before and bench-36-after ran
sign-off's bench with release 3.3's tests on release 3.2.1's RTL and on
the mended RTL (runs/bench.rst, section 11). layout-33 is the first build
of release 3.3's layout, with sign-off's physical checks alone, and
signoff-17-record is make signoff-record on a clean clone of 1f496c7,
whose final DEF equals layout-33's. signoff-17 is make signoff and the
release run on clean clones of bc1938f.

fn-reads is sign-off's function checks with coverage and mutants on the
bench with the read check, bench-reads-1 is make bench-reads on the same
commit, and reads-ml is the exact run with the read check on copies of the
RTL patched with make mutant-lanes' cases (runs/bench.rst, section 10).
rel32-rebuild is release 3.2 built again from a clean clone of 8e4257c
with make gds, whose GDS was compared with release 3.2.1's.
signoff-16-record is the whole sign-off of release 3.2.1 with make
signoff-record on a clean clone of c35124b, and signoff-16 is make signoff,
make handoff and the release run on a clean clone of the release commit
fa34862 with an empty build folder (runs/signoff-16.rst).

eco-trial is the first build of the metal ECO on release 2.1's layout,
whose slack is the layout's own estimate on its extraction; sign-off's
equiv check failed on it (runs/eco.rst, section 2). signoff-12-record is
the whole sign-off of release 2.2 with make signoff-record, which renewed
runs/signoff.csv, and signoff-12 is release 2.2 from a clean checkout. A
metal ECO has no global route of its own, so their overflow is n/a.

signoff-11-record is the whole sign-off of release 2.1's layout with the
spare cells, with make signoff-record, which renewed runs/signoff.csv.
signoff-11 is release 2.1, built from a clean checkout of commit 19171aa;
its DEF and synthesized netlist equal those of the record run.

signoff-10-record is the whole sign-off of the six-lane layout with make
signoff-record, which renewed runs/signoff.csv. signoff-10 is release 2.0,
built from a clean checkout of the commit that holds that file, with the
same final DEF.

hold-cause-1 runs the repair after the tree again in steps on release
2.0's clock tree database and writes the same database as release 2.0.
hold-cause-fix is the same stage with the hold repair's padding turned
off. Their slack is the placement estimate, and hold at the fast corner is
+0.032 and +0.002 ns. Their area is the placed cell area after the stage.

fn-id-range ran sign-off's function checks on the RTL of release 2.2, which
reports a decoded symbol ID at or above SYMBOLS in IRQ_STATUS bit 3, with
the id_range case and run (runs/bench.rst, section 5).

fn-id-review ran the same checks after the review of that function, with
the id_range run's held header and back-to-back pages and a closing read of
ID_RANGE in every other run (runs/bench.rst, section 5.6).

sync-stages builds release 3.1's RTL as a new layout, with the stages of
every synchronizer placed side by side and held FIRM, through the ECO on
the routed database. sync-stages-base is the same build with the flow of
the commit before. Their slack is the ECO stage's own on its extraction,
and neither was finished or signed off (runs/sync_stages.rst).
