==========================================
Run record: synchronizer MTBF
==========================================

1 Run
=====

Run mtbf-3.0 gives the mean time between failures of every synchronizer of
the die on the routed layout of release 3.0. Release 3.1 is a metal-only
change that keeps every cell of release 3.0 in place, so the figures hold
for it too. The run was made at commit 14f9778 with::

   make mtbf SETTLE_BUILD=/var/cache/jb2/rel30-build

SETTLE_BUILD is the build of the release run of signoff-13 at 8401dc2. Its
final DEF (MD5 3f97835c60c5e1c47db2c07a14ef4822) and final netlist (MD5
d2adf0543dd2beaa5e426103ba744b56) are those of the release 3.0 layout, and
its sign-off folder holds the slow corner SPEF that was read. The make
target runs three steps:

1. make char-cases, in which the two bad inputs of the characterization
   (section 5) must be refused.
2. char/metastability.py, which writes the ngspice decks of each flip-flop
   master, runs them and fits the resolution constant and window
   (build/char/metastability.txt).
3. char/settle.tcl in the router's timer (tools/settle.mk), which times
   the path from the first stage to the second of every synchronizer bit
   (build/settle/settle.txt), and char/mtbf.py, which combines the two
   tables (build/reports/mtbf.txt) after refusing the bad settling table
   of section 5.

The whole target took 3 min 29 s on 4 threads. Earlier runs from an
empty build folder, at commits 6e552ff and 7a17f0c, gave the same flop
table and MTBF figures to the last digit.

2 Synchronizers and their masters
=================================

The RTL has two synchronizer modules, rtl/jb2_sync.sv for levels and
toggles and rtl/jb2_reset_sync.sv for reset releases. Their 17 instances
hold 51 bits, and each bit is the pair stage1 and stage2 in the final
netlist. Every first stage is found by name in the timer, and char/mtbf.py
fails on a first stage that its list of synchronizers does not hold.
They cover every crossing that the sign-off configuration names with the
synchronizer or reset scheme. The other crossings of that configuration
are qualified or held stable, and pass no synchronizer.

The masters are those of the final netlist. Scan swapping turned every
stage into sg13g2_sdfrbpq_1 except the two bits of u_tap.u_status_sync,
which are sg13g2_dfrbpq_1 (98 and 4 flops). The second stage has the same
master as the first in every pair.

3 Decks and fit
===============

Each deck holds one flop of the kit's schematic netlist
(libs.ref/sg13g2_stdcell/spice), read in place from $PDK_ROOT, with the
slow device models (cornerMOSlv.lib, section mos_ss) and the compiled PSP
models of the kit. Voltage and temperature come from the header of the slow
Liberty, sg13g2_stdcell_slow_1p08V_125C (nom_voltage 1.08, nom_temperature
125). The scan inputs are held low, Q drives 5 fF, and every source is a
tanh edge of 100 ps, 12% to 88%. A first clock edge sets Q to the old
value, and the input moves near a second edge at 1.4 ns. The three edges
are D rising, D falling and RESET_B released with D high, the last for the
reset synchronizers, whose first stage has D tied high.

PWL sources stopped the solver at one of their corners with a time step of
2.5e-24 s, first at a data edge in a trial deck and then at the clock in a
reset deck, so every source was made smooth. The solver runs Gear integration with reltol 1e-6, chgtol 1e-18
and a 2 ps step limit.

For each edge a bisection on the offset between the input's 50% point and
the clock's finds the metastable point to 2e-18 s, judged by Q at 3.2 ns.
Then 21 offsets beyond it, four a decade from 1 fs to 100 ps, give
clock-to-Q on the capturing side. A first line fit over the two deepest
decades gives tau, and the final fit takes every point whose clock-to-Q
exceeds the reference (offset 600 ps) by 5 tau or more. The fit fails with
fewer than 6 such points, a rise of less than 150 ps over the reference, a
slope of the wrong sign, or a point more than 2 ps off the line. The window
T0 is the offset at which the fitted line meets the reference clock-to-Q,
so that an offset below T0 exp(-t/tau) leaves clock-to-Q more than t above
the reference.

The points of sg13g2_sdfrbpq_1 with D rising are shown below, as written
to build/char/sg13g2_sdfrbpq_1.rise.csv (metastable point 285.34 ps,
reference 315.07 ps). The table shows every other offset. The nine points
from 1e-15 to 1e-13 s are fitted.

.. table:: Clock-to-Q against offset, sg13g2_sdfrbpq_1, D rising, run mtbf-3.0

   ============ =========== ============ ===========
   Offset (s)   tcq (ps)    Offset (s)   tcq (ps)
   ============ =========== ============ ===========
   1.00e-15     1369.1      3.16e-13     766.4
   3.16e-15     1248.4      1.00e-12     649.3
   1.00e-14     1126.8      3.16e-12     536.6
   3.16e-14     1006.1      1.00e-11     433.2
   1.00e-13     885.7       1.00e-10     320.7
   ============ =========== ============ ===========

Clock-to-Q rises by 60.0 to 61.1 ps a quarter decade down to 1e-13 s,
which is tau times ln 10 / 4. Above about 1e-12 s the curve bends towards
the reference, and those points are left out. The fitted figures follow.

.. table:: Flop figures at the slow corner, run mtbf-3.0

   ================ ======== ============== ========== ========= ======== ==========
   Master           Edge     Metastable     Reference  tau       T0       Points,
                             point (ps)     tcq (ps)   (ps)      (ps)     residual
   ================ ======== ============== ========== ========= ======== ==========
   sg13g2_sdfrbpq_1 D rise   285.340        315.1      105.08    22.73    9, 0.46 ps
   sg13g2_sdfrbpq_1 D fall   302.721        318.5      105.27    35.54    10, 1.33 ps
   sg13g2_sdfrbpq_1 reset    173.564        315.1      105.05    22.84    9, 0.25 ps
   sg13g2_dfrbpq_1  D rise   161.014        277.6      111.74    18.54    9, 0.63 ps
   sg13g2_dfrbpq_1  D fall   151.614        270.5      104.94    36.31    10, 1.44 ps
   ================ ======== ============== ========== ========= ======== ==========

tau differs by edge by up to 6%. The cause was not examined. The final
value of D, which sits on the far side of the master's transfer gate once
that gate is off, is a likely one, since the reset release and D rising,
which end with the same inputs, give the same tau. char/mtbf.py takes the
larger tau of the edges. It takes a data bit's window as the sum of its two
capturing-side windows (58.3 ps for sg13g2_sdfrbpq_1, 54.9 ps for
sg13g2_dfrbpq_1) and a reset bit's as twice the capturing side of the
release (45.7 ps), which counts the side of the metastable point that keeps
the old value as equal to the capturing side.

The same script at the typical corner, as a cross-check of the method
(run mtbf-typ-probe, at commit 180b3fa, with ``--liberty`` naming
sg13g2_stdcell_typ_1p20V_25C and ``--cell sg13g2_sdfrbpq_1:rise,fall``),
gave tau 56.63 and 56.74 ps and capturing-side windows of 12.35 and
19.77 ps on the mos_tt models at 1.2 V and 25 C. The slow corner's tau is
1.86 times that, the direction and rough size expected from the lower
drive. The typical figures are not used for the MTBF.

4 Settling time and MTBF
========================

The settling time is the setup slack of the path from the first stage's
clock pin to the second stage's D, in func at the slow corner with the
sign-off parasitics, the 5% derates and the 0.25 ns setup uncertainty. It is
the receiving period less the first stage's clock-to-Q, the wire, the
second stage's setup, the skew between the two clock pins after the common
path's derate is given back, and the uncertainty. The bit with the least
slack stands for the synchronizer. The data rate is an upper bound on the
toggles of the synchronizer's input, summed over its bits, taken from the
specification's clocks, frame lengths and reset lengths. A reset
synchronizer counts releases only, since assertion is asynchronous. Then

   MTBF = exp(t_settle / tau) / (T0 x f_clock x f_data)

The table below is build/reports/mtbf.txt of the run, with times in ns.

.. table:: Synchronizers of release 3.0 and 3.1, run mtbf-3.0

   =========================== ======== ==== ===== ===== ======== ====== ===== ====== ===== ===== ==========
   Synchronizer                Clock    Bits tcq   Wire  Distance Skew   Setup Settle t/tau Rate  MTBF
                                                         (um)                               (MHz) (log10 yr)
   =========================== ======== ==== ===== ===== ======== ====== ===== ====== ===== ===== ==========
   u_in_queue.u_sync_wr_gray   core_clk 9    0.398 0.001 9.0      0.000  0.328 7.023  66.7  100   15.6
   u_in_queue.u_sync_rd_gray   comp_clk 9    0.388 0.000 34.2     0.036  0.338 8.987  85.4  125   23.7
   u_out_queue.u_sync_wr_gray  comp_clk 9    0.401 0.001 13.4     0.000  0.347 9.001  85.5  125   23.8
   u_out_queue.u_sync_rd_gray  core_clk 9    0.387 0.001 16.3     0.019  0.335 7.009  66.6  100   15.6
   u_regs.u_sync_toggle        core_clk 1    0.404 0.001 13.8     0.000  0.331 7.014  66.6  0.833 17.7
   u_port_rx.u_sync_controls   comp_clk 2    0.387 0.001 43.2     0.021  0.358 8.984  85.3  1.667 25.6
   u_port_tx.u_sync_lock       comp_clk 1    0.677 0.019 402.5    0.083  0.475 8.496  80.7  0.833 23.9
   u_mbist.u_request_sync      core_clk 1    0.387 0.001 17.6     0.000  0.323 7.040  66.9  2     17.4
   u_mbist.u_comp_request_sync comp_clk 1    0.438 0.001 64.6     0.000  0.370 8.940  84.9  27.8  24.2
   u_mbist.u_done_sync         core_clk 1    0.441 0.003 133.4    -0.006 0.360 6.952  66.0  27.8  15.9
   u_tap.u_status_sync         jtag_tck 2    0.298 0.000 4.7      0.000  0.189 99.263 888.3 4     375.0
   u_resets.u_sync_comp_seen   core_clk 1    0.383 0.001 9.5      0.000  0.336 7.030  66.8  7.8   16.8
   u_resets.u_sync_core        core_clk 1    0.377 0.001 10.0     0.000  0.333 7.040  67.0  10    16.8
   u_resets.u_sync_comp        comp_clk 1    0.338 0.000 19.6     0.000  0.346 9.065  86.3  10    25.3
   u_resets.u_sync_core_jtag   core_clk 1    0.420 0.001 16.8     0.000  0.333 6.997  66.6  10    16.7
   u_resets.u_sync_core_dp     core_clk 1    0.915 0.064 469.8    0.189  0.532 6.051  57.6  3.9   13.2
   u_resets.u_sync_comp_dp     comp_clk 1    0.347 0.001 7.1      0.000  0.351 9.051  86.2  3.9   25.7
   =========================== ======== ==== ===== ===== ======== ====== ===== ====== ===== ===== ==========

The rates are bounded as follows. A queue pointer steps at most once a
cycle of the clock that moves it, and one Gray bit changes a step. The SPI
request toggle changes at most once a frame of 24 spi_sclk cycles at
50 ns, and the register bits port_en and bist_lock at most once a write
frame each. The TAP request toggles once an Update-DR, at least five
jtag_tck cycles apart, and BIST busy and done change at most once a TAP
request each. The port-clock BIST request and done toggles wait for each
other, so they change at most once in two comp_clk and two core_clk
cycles. The datapath reset lasts 32 core_clk cycles or more, so
comp_dp_rst_n changes at most twice and each datapath reset synchronizer
sees at most one release in that time. rst_n and jtag_trst_n are released
at most once in their 100 ns minimum length.

With the failure rates added, the die's MTBF is 10^13.2 years, set by
u_resets.u_sync_core_dp almost wholly. The lowest tau at which any synchronizer
would fall to 1,000 years is 177 ps, 1.68 times the characterized 105 ps.

4.1 Release 3.1 layout
----------------------

Run mtbf-3.1 is the same make target on the clean build of run signoff-14
(release 3.1, commit 1af7823), ``make mtbf SETTLE_BUILD=<that build>``.
The metal change moved no cell and touched no synchronizer net, and the
settling times agree with mtbf-3.0 within 1 ps (u_resets.u_sync_core_dp
6.050 ns against 6.051 ns). The die's MTBF stays 10^13.2 years.

5 Bad inputs
============

make char-cases runs the first two cases below before the
characterization, and each must fail for its own reason. make mtbf applies
the third to the settling table of the run, and char/mtbf.py must refuse
the copy before it reads the real table. All three were refused in this
run.

.. table:: Bad inputs

   ========================= ================================ =============================================
   Case (tests/cases)        Input                            Refusal
   ========================= ================================ =============================================
   char_no_metastability.sp  a flop whose Q follows D through the new value is taken at both ends of the
                             two inverters                    search or at neither, so the deck never
                                                              enters metastability
   char_three_points.csv     a sweep of three points          3 captured points, 6 are needed for a fit
   mtbf_unknown_stage.sed    u_regs.u_sync_toggle renamed in  no stage pair of u_core.u_regs.u_sync_toggle
                             the settling table
   ========================= ================================ =============================================

The first version of the first case failed only because the netlist path
was relative to the deck folder, and ngspice could not find it. The make
rule now also checks the reason in the log.

6 Findings
==========

Two synchronizers have their stages far apart in the release 3.0 placement.
The first stage of u_resets.u_sync_core_dp stands 470 um from its second
stage, and that of u_port_tx.u_sync_lock 403 um, against at most 134 um for
the others. Read by hand with the timer's report_net on the same layout and
parasitics, their first-stage outputs carry 130 fF and 77 fF, of which 124
fF and 71 fF are wire. Each net also feeds the scan input of a register
beside the first stage and an antenna diode on the route. This costs 0.54
ns and 0.30 ns of clock-to-Q against the other bits, so
u_resets.u_sync_core_dp has the shortest settling time of the die and sets
its MTBF. A metal-only release cannot move the cells. A later mask set can
keep each pair together in placement.

7 Not checked
=============

* The decks use the schematic netlists with no layout parasitics inside
  the cells, which would add capacitance to the master latch and raise
  tau. The margin to 177 ps covers a rise of 68%, which is not measured.
* Only the slow corner was characterized for the MTBF. The typical corner
  ran as a cross-check on the data edges of sg13g2_sdfrbpq_1 alone. The
  fast corner and other supply and temperature points were not run.
* Device mismatch, noise and supply droop are left out. The window of the
  side of the metastable point that keeps the old value is taken as equal
  to that of the capturing side and was not measured.
* The reference clock-to-Q of the decks is at a 5 fF load and a 100 ps
  input edge. The settling time subtracts the timer's clock-to-Q (0.30 to
  0.92 ns, at the real load, slew and late derate), which is larger in
  every case, so the settling time used is the shorter.
* The rates are upper bounds from the specification, not measured toggle
  rates. A bus synchronizer is taken at the settling time of its worst bit.
* Only func was timed. The mbist constraints are those of func with the
  BIST controllers held active, and were not timed separately. In shift
  the tester drives the clocks in phase, so no path crosses between
  asynchronous clocks.
