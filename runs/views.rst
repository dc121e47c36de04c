==========================================
Run record: hand-off views by corner
==========================================

1 Run
=====

``make views THREADS=4`` and ``make views-compare`` ran on a copy of the
release build of 3d59ffb, whose layout equals that of signoff-6. The copy
held build/flow, build/synth and build/stamps, with the stamps dated back so
that make kept the layout. VIEW_SIGNOFF named the sign-off output of that
release, which gave SIGNOFF PASS. Each view took the time below.

.. table:: Time of each view

   ======================== ========
   View                     Wall (s)
   ======================== ========
   LEF                      0
   netlists                 0 to 1
   SDC                      5 to 9
   SPEF, each corner        17 to 24
   Liberty, each corner     3 to 5
   ======================== ========

The whole of make views took 74 s, against 16 s before, when the router
wrote one SPEF. make views-compare took 42 s with its two port timing runs.

2 Cause
=======

Before this run, make views wrote one SPEF with the router's extraction of
the platform's nominal rules, and every corner's model was built from it.
Sign-off extracts once in OpenROAD with the kit's rules and the technology
LEF's contact and via resistances, and scales the capacitance by 1.12 at
the slow corner and 0.88 at the fast one (its corners check notes
"IHP_rcx_patterns.rules is nominal only"). Its corner files differ only in
the C_UNIT line. The router's extraction of the same layout read 589.36 pF
of wire capacitance against sign-off's 561.17 pF at the typical corner, and
the median net differed by 8.5% (tools/README.rst).

3 Fix
=====

Each corner's SPEF is now extracted in OpenROAD from the final DEF, with
the kit's rules and the LEF's cut resistances, and its capacitance is scaled
by the corner's factor. Each model reads its own corner's SPEF. The typical
file equals sign-off's line for line after the date. The others give their
values in picofarads with C_UNIT 1, and agree with sign-off's within the
last printed digit, as the comparison below shows.

.. table:: Parasitics against sign-off

   =============== ===== ======= ========== ======== ========== =============== ===============
   Corner          Nets  C (pF)  Sign-off C R (kohm) Sign-off R Worst net C (%) Worst net R (%)
   =============== ===== ======= ========== ======== ========== =============== ===============
   slow_1p08V_125C 45301 628.505 628.505    9303.16  9303.16    0.0009          0.0000
   typ_1p20V_25C   45301 561.165 561.165    9303.16  9303.16    0.0000          0.0000
   fast_1p32V_m40C 45301 493.825 493.825    9303.16  9303.16    0.0009          0.0000
   =============== ===== ======= ========== ======== ========== =============== ===============

4 Port arcs
===========

The table below gives each model's arc at the board's drive and load of
the constraints, before and after the fix, against sign-off's figure of the
same path in ns. Setup and hold are checks at the port against comp_clk,
and delays are from comp_clk to the port. Sign-off's figures come from its
reports where they hold the path, and otherwise from an OpenSTA run with its
SPEF of the corner, which gave its figures to 0.1 ps on the nine paths that
its reports do hold.

.. table:: Port arcs before and after

   ============= =============== ====== ======= ======= ========
   Port          Arc             Corner Before  After   Sign-off
   ============= =============== ====== ======= ======= ========
   comp_data[1]  setup, fall     slow     2.808   2.829    2.949
   comp_data[13] hold, rise      slow    -1.108  -1.071   -1.010
   code_ready    setup, fall     slow     0.373   0.357    0.376
   code_ready    hold, rise      slow     0.675   0.712    0.661
   code_data[14] delay max, rise slow     6.657   6.718    7.318
   code_data[5]  delay min, fall slow     5.544   5.582    5.557
   comp_ready    delay max, rise slow     6.221   6.276    6.856
   comp_ready    delay min, fall slow     5.729   5.770    5.765
   comp_data[1]  setup, fall     fast     1.113   1.035    1.110
   comp_data[6]  hold, rise      fast    -0.477  -0.441   -0.425
   code_ready    setup, fall     fast     0.093   0.065    0.100
   code_ready    hold, rise      fast     0.321   0.349    0.323
   code_data[14] delay max, rise fast     2.803   2.776    3.007
   code_data[5]  delay min, fall fast     2.119   2.129    2.128
   comp_ready    delay max, rise fast     2.644   2.622    2.846
   comp_ready    delay min, fall fast     2.205   2.186    2.194
   ============= =============== ====== ======= ======= ========

The hold side now lies within 0.06 ns of sign-off at both corners. The
late clock-to-output delays stay 0.6 ns short at the slow corner and
0.2 ns at the fast one, before and after, so the models are optimistic for
setup at code_data and comp_ready. The router's own timer, in a session
with the inputs of the slow model, times comp_ready at 6.900 ns where the
model gives 6.276 ns, so the shortfall lies in the router's model writer
and not in the parasitics. A model written with the constraints' derates
set to 1.0 has the same arcs. The fast model's setup checks at comp_data
and code_ready now lie 0.075 and 0.035 ns below sign-off, where they were
within 0.01 ns before. The old SPEF, with about 19% more capacitance than
sign-off's fast file, probably hid a shortfall of the same kind.

5 Open points
=============

* The late clock-to-output arcs of the models remain short of sign-off, as
  above. Derates of 1.0 and the router's own timing settings reset left
  the model unchanged, and OpenROAD's model writer, tried on the same
  inputs, was
  further off on the hold side (tools/README.rst). Nothing else was tried.
* The models are built with the kit's cell libraries, whose pin loads have
  ranges, while sign-off reads the platform's copy. The port timing run
  reads the platform's copy, and with the kit's it timed these paths up to
  0.04 ns slower than sign-off.
* The first try of this run had the new settings in flow/settings.tcl,
  which every layout stage stamps, so make redid the layout from the
  floorplan in the copied build (12 minutes). Its final DEF equalled the
  release's byte for byte, and the copy was then taken again.
* Only the slow SPEF was read back in the router. No view has been used in
  a design above the die, and no sign-off run was made.

6 Port arcs of release 1.0.1
============================

The release 1.0 models gave late clock-to-output arcs 8 to 9% below
sign-off's timing of the same paths, and setup and hold requirements below
sign-off's at comp_data and code_ready. A board timed with them could fail
on the die. The layout, LEF, netlists, SDC and SPEF stay as released, and
only the timing models and the comparison change. Every figure below comes
from the release 1.0 layout and its sign-off output (run signoff-7).

7 Cause
=======

Sign-off's report of code_data[14] at the slow corner was split into its
parts, and the same path was timed in OpenROAD with sign-off's SPEF and
jb2_chip.func.sdc, once as written and once with the derates set to 1.0.
The first run gave sign-off's 7.3183 ns exactly. Each line of the report
holds the wire into the next cell, from the SPEF that the views share with
sign-off (section 3).

.. table:: code_data[14], late arc from comp_clk, slow corner

   ============================================= ==========
   Part                                          Delay (ns)
   ============================================= ==========
   board cell sg13g2_buf_4 into the comp_clk pad 0.297
   comp_clk input pad                            0.175
   clock tree to u_port_tx.head                  1.400
   register clock to output                      0.391
   logic and wire to the output pad              1.309
   output pad at the 5 pF board load             3.746
   sign-off, 5% late derate                      7.318
   same path with derates of 1.0                 6.970
   less the board cell (0.297 / 1.05)            6.687
   release 1.0 model                             6.718
   ============================================= ==========

The router's model writer takes no derate (a model written with derates of
1.0 had the same arcs), which accounts for 0.348 ns. It also states every
arc from the die's pin, so the board cell that the constraints put on
comp_clk is left out, another 0.283 ns. The model is 0.031 ns above what
remains. That agrees with the 0.04 ns by which the kit's copy of the cell
library, which the model writer read, times these paths slower than the
platform's copy that sign-off reads (section 5). The clock path, register,
logic and output pad of the model thus differ from sign-off's by no more
than 0.031 ns together.

The setup arc of comp_data[1] (fall) splits in the same way. Sign-off's
2.949 ns is the data path from the board's edge (board cell 0.246, input
pad 0.962, logic and wire 3.083, together 4.292 ns) less the capture clock
(board cell 0.218, pad 0.153, tree 1.319, less 0.347 of setup time, together
1.343 ns). With derates of 1.0 the same path gives 2.656 ns, so the derate
is worth 0.293 ns. The two board cells nearly cancel (+0.028 ns). The
release 1.0 model gave 2.829 ns, which lies between the figures with and
without derate. Its residue of +0.173 ns against the figure without derate
was not split further, since the model's tables cannot be traced back to
paths.

8 Fix
=====

The router's model writer ignores the derates, and its arcs start at the
die's pin, where the board cell cannot be held. Its other options were not
searched. The models are now characterized in OpenROAD, one session a corner
(flow/port_timing.tcl with PORT_POINTS=table, tools/views.mk). Each session
reads the corner's libraries (the platform's copy of the cell library, as
sign-off), the final DEF, the views' SPEF of the corner and
jb2_chip.func.sdc with its derates and board cells. It finds every port arc
at the board point, times each one with report_checks at every table point
of the board cell's input transition and of the output load or data
transition, and writes the paths. flow/port_model.py writes the Liberty from
them, with bus types, pins with capacitance and limits, and tables over
input_net_transition and total_output_net_capacitance or over the related
and constrained pin transitions. The board point of the constraints is a
table index, and every figure is moved 1 ps to the safe side. The model
therefore includes the board cell and is read with set_input_transition,
without a driving cell (doc/integration.rst, section 2). OpenSTA reads
the three models without a warning. With the slow model in a wrapper,
set_input_transition 0 and a 5 pF load, OpenSTA timed the late arc of
code_data[14] at 7.319 ns, the setup of comp_data[1] at 2.950 ns and the
early arc of code_data[5] at 5.556 ns, the models' own figures.

make views-compare now times every port arc at the board point in the same
script, with sign-off's SPEF of each corner, and checks every arc of every
model at all three corners. The reference is sign-off's report where it
holds the same path, and that run otherwise. The run must reproduce each
port path of sign-off's reports to 1.5 ps. It gave sign-off's figures to
0.1 ps on 19, 19 and 20 paths at the slow, typical and fast corners, the
path of irq among them. On 6 further paths a corner, sign-off's path of an
endpoint is not the worst path of its port, and the run's worst path of
that port was checked to be at least as severe. The 3 reset paths a corner
under a max_delay have no arc.
A late delay, a setup or recovery and a hold or removal figure must not lie
below the reference, an early delay not above it, and each must lie within
3% or 50 ps. Two bad cases in tests/cases must fail: views_setup_falling.sed
and views_release_1_0.py, which shifts eight tables of the slow model to the
release 1.0 figures. make handoff runs the comparison first and stops when
it fails, which was seen with the release 1.0 fast model in place.

9 Result
========

The table below gives arcs from the record above at all three corners,
before (release 1.0 models) and after (release 1.0.1 models), against the
reference of views-compare in ns.

.. table:: Port arcs before and after, release 1.0 layout

   ============= ================= ====== ======== ======== =========
   Port          Arc               Corner Before   After    Reference
   ============= ================= ====== ======== ======== =========
   code_data[14] delay late, rise  slow     6.718    7.319    7.318
   comp_ready    delay late, rise  slow     6.276    6.857    6.856
   comp_data[1]  setup, fall       slow     2.829    2.950    2.949
   comp_data[13] hold, rise        slow    -1.071   -1.009   -1.010
   code_ready    setup, fall       slow     0.357    0.377    0.376
   code_ready    hold, rise        slow     0.712    0.662    0.661
   code_data[14] delay late, rise  typ      4.099    4.458    4.457
   comp_ready    delay late, rise  typ      3.840    4.190    4.189
   comp_data[1]  setup, fall       typ      1.674    1.759    1.758
   code_data[14] delay late, rise  fast     2.776    3.008    3.007
   comp_ready    delay late, rise  fast     2.622    2.847    2.846
   comp_data[1]  setup, fall       fast     1.035    1.111    1.110
   ============= ================= ====== ======== ======== =========

Each model holds 176 arcs. All 528 pass, each 1 ps on the safe side of its
reference. The release 1.0 models fail the same comparison on 204, 199 and
199 counts at the slow, typical and fast corners. Besides the short arcs,
these are 43 tables that the timing run does not find (pulse width, period
and clock tree tables of the clock pins, and setup arcs of the resets and
spi_cs_n), 8 clock tree tables given twice and the 4 recovery and removal
arcs of spi_cs_n, which they lack.

.. table:: Time of the model views

   ================================== ========
   Step                               Wall (s)
   ================================== ========
   port arcs, each corner             59 to 71
   Liberty, each corner               below 1
   make views, from a changed script  255
   make views-compare                 107
   make views-compare, port runs kept 8
   ================================== ========

make views rewrote every view in this run, since flow/views.tcl lost its
model section. The LEF, the netlists and the SDC equal the release 1.0
files byte for byte, and the SPEF files differ only in their DATE line.

10 Open points of release 1.0.1
===============================

* rst_n and jtag_trst_n reach their registers only under a max_delay of
  the constraints, with no clock edge, so the models hold no arc for them.
  The SDC view carries that bound.
* The clock pins have no pulse width, period or clock tree tables, which
  the release 1.0 models had. Those checks stay with sign-off's timing of
  the die.
* The output limit is the pad library's 2.095 pF, below the 5 pF board load
  and the 8 pF table index, as section 4 of the integration notes states
  for the pad tables.
* The characterization and the port timing run of views-compare share
  flow/port_timing.tcl. They differ in the SPEF they read, and the run is
  held to sign-off only on the paths that its reports hold.
* No sign-off run was made. The models were read in OpenSTA only, and no
  design above the die has used them.

11 Reset arcs of release 2.0
============================

Run views-resets adds timing arcs for rst_n and jtag_trst_n to the models.
It ran on a six-lane layout built for the purpose with ``make gds
THREADS=4`` from the layout scripts and settings of commit fce17c3 (30
minutes from synthesis to GDS). ``signoff run signoff/jb2_chip.toml --only
slack,electrical -j 4 --out build/signoff-timing`` passed both checks on
it in 6.5 minutes (setup +0.725 ns at the slow corner, hold +0.031 ns at
the fast one). The verdict was SIGNOFF PARTIAL, since no other check ran,
so the layout is not signed off. ``make views views-compare
VIEW_SIGNOFF=build/signoff-timing THREADS=4`` then ran with the scripts of
commit 878c120 and took 5 minutes 47 seconds, of which each corner's port
arcs took 67 to 74 s and the comparison 16 s.

12 Cause
========

The constraints bound both resets from their pads by ``set_max_delay 8.0
-ignore_clock_latency`` with ``set_false_path -hold``, so every path from
them ends under the bound and has no clock edge. The port timing run found
no clocked path from them, flow/port_model.py listed them as unclocked,
and the models held no arc. The comparison counted sign-off's reset paths
but held them to nothing.

13 Fix
======

A Liberty arc is stated against a related pin, so the bound itself cannot
be carried and stays in the SDC view. The models now state each reset as
recovery and removal checks against the clock of every register that it
clears directly (doc/integration.rst, section 11.1). flow/port_timing.tcl
finds the resets as the inputs whose every path ends under a path delay
exception. At the board point it first writes each reset's bounded path to
every endpoint for both edges of the pad, as sign-off times them. It then
removes the bound and the hold cut (unset_path_exceptions), sets an input
delay of 0 against one clock at a time and times the pad into the
asynchronous pins of that clock's rising and falling edge registers, at
every table point. flow/port_model.py writes those paths as recovery and
removal tables, 1 ps on the safe side, as it does for spi_cs_n.

flow/compare_views.py holds the reset arcs to the run's own figures, which
it ties to sign-off in three ways. The bounded paths that sign-off's setup
report holds must give its arrival and required time to 1.5 ps. Every pin
that a reset reaches under the bound must give the slack that sign-off
lists for it (timing/func/CORNER/sta.tsv) to 1.5 ps, and every pin that
sign-off lists from a reset must be bounded in the run. The data path of
each recovery arc must equal the bounded path of the same pin and edge.
The rule for the figures is that of the other arcs: a recovery or removal
figure must not lie below the reference, and must lie within 3% or 50 ps
of it. rst_n is now among the ports that must carry an arc, and a check
path without clock edges stops the model. Two bad cases in tests/cases
edit the slow model. views_reset_recovery_short.py moves the recovery of
rst_n against core_clk to -5 ns at the board point, and
views_reset_arcs_missing.py removes every timing group of both resets,
which gives the release 1.1 model of these pins.

14 Result
=========

Both bad cases, and the two earlier ones, fail as they must::

   views: bad case views_reset_arcs_missing fails: compare views: slow_1p08V_125C: the model lacks rst_n recovery_rising rise_constraint from core_clk
   views: bad case views_reset_recovery_short fails: compare views: slow_1p08V_125C: rst_n recovery_rising rise_constraint from core_clk: model -5.0000 ns below sign-off 1.0798 ns

The real models then pass at all three corners. The report
(build/views/reports/compare.rst) gives these lines for the reset paths::

   Corner          Reproduced Largest difference (ps) Port's worst path elsewhere Reset paths under max_delay Reset pins, slack as listed
   slow_1p08V_125C 23         0.1                     6                           4                           96
   typ_1p20V_25C   26         0.1                     6                           4                           96
   fast_1p32V_m40C 26         0.1                     6                           4                           96

   Port        Pin of least slack                                      Corner          Arrival (ns) Required (ns) Slack (ns) Sign-off slack (ns)
   rst_n       u_core.u_resets.u_sync_comp_dp.stage1$_DFF_PN0_/RESET_B slow_1p08V_125C 3.3832       7.3020        3.9188     3.9188
   jtag_trst_n u_core.u_tap.select[5]$_DFFE_PN0P_/RESET_B              slow_1p08V_125C 1.8505       7.6696        5.8191     5.8191

   rst_n         recovery_rising rise_constraint  core_clk slow_1p08V_125C 1.0808     1.0798        +0.0010    0.050   pass    own STA run without the bound, data path as sign-off's
   rst_n         removal_rising rise_constraint   core_clk slow_1p08V_125C 1.5983     1.5973        +0.0010    0.050   pass    own STA run without the bound
   jtag_trst_n   recovery_rising rise_constraint  jtag_tck slow_1p08V_125C 1.2227     1.2217        +0.0010    0.050   pass    own STA run without the bound, data path as sign-off's

The table below gives the models before and after the fix on this layout.
The release 1.1 scripts were not run again on it. Their column follows
from the scripts, since the other 176 arcs of each model are written by
unchanged code, and the bad case views_reset_arcs_missing gives their
model of the reset pins.

.. table:: Timing models before and after, run views-resets

   ========================================== ============= ==========
   Figure                                     Before (1.1)  After
   ========================================== ============= ==========
   arcs in each model                         176           190
   arcs of rst_n and jtag_trst_n              0             14
   arcs compared at three corners             528           570
   reset pins held to sign-off's slack,       0             96
   each corner
   sign-off reset paths held to the run,      0 (counted)   4
   each corner
   rst_n recovery from core_clk, slow         none          1.081 ns
   rst_n recovery from comp_clk, slow         none          2.578 ns
   jtag_trst_n recovery from jtag_tck, slow   none          1.223 ns
   comparison of a model without reset arcs   pass          fail
   ========================================== ============= ==========

Each reset arc lies 1 ps on the safe side of its reference at every corner.
The figures of all 14 arcs at each corner are in doc/integration.rst,
section 11.1. OpenSTA read the slow model in a wrapper without a warning.
With set_input_transition 0 and an input delay on rst_n against core_clk,
it gave the model's recovery of 2.769 ns against spi_sclk and its removal
of 1.598 ns against core_clk, with a warning that core_clk and spi_sclk
share no period, since it timed the first as a crossing.

Two faults were put into a scratch copy of sign-off's slack list, and each
stopped the comparison. A slack raised by 10 ps at
u_sync_core_jtag.stage1 gave "the own STA run gives 5.6661 ns of slack from
rst_n to ... under the bound, where sign-off lists 5.6761 ns". The same row
removed gave "sign-off lists no slack at ..., which rst_n reaches under its
bound" and the same for jtag_trst_n.

15 Open points of the reset arcs
================================

* The removal arcs have no sign-off figure, since sign-off cuts hold from
  the resets. Their data paths are the bounded paths at the early derate,
  and they stand on the timing run alone.
* At u_sync_core_jtag, sign-off lists a path from rst_n through the gates
  that select the JTAG reset's source, which test_mode holds to
  jtag_trst_n without blocking them for the timer. The recovery of
  jtag_trst_n against core_clk is therefore not tied to a sign-off figure
  at its own pin.
* The figures are those of a development layout that passed only sign-off's
  slack and electrical checks. The models must be made again, and the
  comparison run again, on the release's signed-off build.
* No design above the die has used the arcs. A timer that reads the model
  with an input delay on a reset against one clock times the other clocks'
  arcs as crossings, which the integrator must cut.
