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

8 Stage wires from the sign-off parasitics
==========================================

Run mtbf-wire-3.1 is make mtbf at commit 517bc80 on the sign-off run of
release 3.1 (signoff-14, commit 1af7823), with::

   make mtbf SETTLE_BUILD=/var/cache/jb2/rel31-build -o build/char/metastability.txt

The final DEF (MD5 d79dd55fb56c9100a768225b5818b3d4) and the slow corner
SPEF (slow_1p08V_125C.spef, MD5 cbd4aa5968ac7d877133c085ce1de885) are
those of that run. The settle step copies the SPEF into the build, and the
timer and char/wire.py read the same copy. The 5 fF table
(build/char/metastability.txt) was made in the same build at commit
71e1c01, and ``-o`` keeps it, because commit 517bc80 changes only the wire
decks. It matches the flop table of mtbf-3.0 in every figure.

8.1 Method
----------

The settling time already held the wire. char/settle.tcl reads the slow
SPEF, so the timer's clock-to-Q is taken at the routed load and its wire
column is the interconnect delay to the second stage's D. What no earlier
run checked is that each stage net is annotated. The timer leaves 52 nets
of this layout without parasitics (spare cells and pad pins), and on such a
net it would take the pin capacitance alone, which shortens clock-to-Q and
lengthens the settling time. settle.tcl now fails when the net from a first
stage's Q has no wire capacitance or no Elmore delay to the second stage's
D, and writes both the load and the Elmore delay into the settling table.

The decks now carry the wire too. char/wire.py finds in the SPEF the net
driven by each first stage's Q and writes it as a subcircuit with every
resistor of the net, the ground capacitance of each node, the coupling
capacitance grounded at the net's own node, and each load pin at its
capacitance in the slow Liberty. The SPEF's C_UNIT (1.12 pF at the slow
corner, against 1 pF at typical and 0.88 pF at fast) and R_UNIT are
applied. The script fails on a missing SPEF, a first stage whose net is not
in it, a net that does not reach the second stage's D, a node with no
resistive path to the driver, an unparsed line and a net whose CAP lines do
not add up to its D_NET total. char/metastability.py then puts the
subcircuit on Q in place of the 5 fF capacitor.

Each synchronizer is characterized with the wire of its bit with the least
slack, which sets its settling time, and with that of its heaviest bit
where that is another bit (only in u_out_queue.u_sync_rd_gray, bits 7 and
4). char/mtbf.py takes the larger tau and the larger window of the two. A
data synchronizer has its rise and fall edges run, a reset synchronizer its
release, which gives 18 wires and 31 edges.

Two changes to the decks came from the runs of section 8.4. A wire deck
stops 1.45 ns after its reference clock-to-Q or at 3.2 ns, whichever is
later, so that Q has crossed by the stop in every swept point. A wire deck
steps at most 0.5 ps, against 2 ps for the 5 fF decks.

Two cross-checks run on every bit. char/mtbf.py fails when the timer's
load on a first stage's Q and the SPEF reader's differ by more than 2%
(the largest difference in this run was 0.9%, from the edge-dependent pin
capacitance that the timer takes at its larger value). The Elmore delay to
the second stage's D agrees between the two to 0.01 ps on
u_resets.u_sync_core_dp (61.634 ps in the timer, 61.631 ps in
char/wire.py).

8.2 Wires
---------

The wires characterized are listed below, as char/wire.py wrote them to
build/char/wire/wires.txt. Load is the wire and pin capacitance on Q, and
timer tcq is the timer's late clock-to-Q of the bit at that load, taken
from the settling table.

.. table:: Stage wires characterized, slow corner, run mtbf-wire-3.1

   ==================================== ======= ========= ======= ========= ======= =========
   First stage                          Nodes   R (ohm)   Wire    Load      Elmore  Timer tcq
                                                          (fF)    (fF)      (ps)    (ns)
   ==================================== ======= ========= ======= ========= ======= =========
   u_in_queue.u_sync_wr_gray.stage1[8]  5       116.7     4.6     9.9       0.47    0.398
   u_in_queue.u_sync_rd_gray.stage1[6]  4       77.1      5.4     10.7      0.37    0.388
   u_out_queue.u_sync_wr_gray.stage1[2] 6       187.4     8.8     14.1      0.71    0.401
   u_out_queue.u_sync_rd_gray.stage1[7] 4       132.3     4.0     9.3       0.49    0.387
   u_out_queue.u_sync_rd_gray.stage1[4] 6       152.8     4.4     9.7       0.39    0.387
   u_regs.u_sync_toggle.stage1          6       158.3     6.0     11.3      0.72    0.405
   u_port_rx.u_sync_controls.stage1[1]  5       131.5     8.9     14.2      0.44    0.387
   u_port_tx.u_sync_lock.stage1         11      433.2     70.9    77.3      17.99   0.677
   u_mbist.u_request_sync.stage1        5       108.0     2.0     7.3       0.50    0.387
   u_mbist.u_comp_request_sync.stage1   7       216.2     19.1    24.4      1.38    0.438
   u_mbist.u_done_sync.stage1           7       224.8     19.8    25.1      3.02    0.441
   u_tap.u_status_sync.stage1[0]        3       86.7      2.2     3.5       0.17    0.298
   u_resets.u_sync_comp_seen.stage1     4       134.0     4.1     9.4       0.50    0.383
   u_resets.u_sync_core.stage1          5       105.2     2.5     7.8       0.50    0.377
   u_resets.u_sync_comp.stage1          4       62.4      0.6     5.9       0.18    0.338
   u_resets.u_sync_core_jtag.stage1     6       193.4     8.6     13.9      0.68    0.420
   u_resets.u_sync_core_dp.stage1       26      1029.9    124.0   130.5     61.63   0.915
   u_resets.u_sync_comp_dp.stage1       4       128.2     3.5     8.2       0.50    0.347
   ==================================== ======= ========= ======= ========= ======= =========

Every wire in the table but three has two loads, the second stage's D and
the scan input of a register beside the first stage. u_tap.u_status_sync
has no scan input on its net, and the two long nets of section 6 also
feed an antenna diode.

8.3 Results
-----------

Make stopped at the wire table, because one of the 31 wire edges failed
its fit (u_port_tx.u_sync_lock, D falling, a point 2.2 ps off the line).
The other 30 fitted with residuals of 0.25 to 1.33 ps. The MTBF step was
then run by hand with the same command as the make rule::

   python3 char/mtbf.py --flops build/char/metastability.txt \
     --wire-flops build/char/wire/metastability.txt --wires build/char/wire/wires.txt \
     --settle build/settle/settle.txt --out build/reports/mtbf.txt

It wrote the table below and exited 1, as it must with a missing fit::

   mtbf: no flop figures with the wire for every edge of u_core.u_port_tx.u_sync_lock

With the wire, tau of sg13g2_sdfrbpq_1 lies between 104.88 and 105.22 ps
on every edge that fitted, against 105.05 to 105.27 ps at 5 fF, and that
of sg13g2_dfrbpq_1 is 111.76 ps (D rising) against 111.74 ps. The
capturing-side windows moved by at most 2.1%. The wire lengthens the
decks' clock-to-Q, from 315 ps at 5 fF to 837.5 ps on the 130 fF net of
u_resets.u_sync_core_dp. Q is driven by the output inverter of the
slave side and not by the master latch, which resolves, and that is the
likely reason why tau stays where it was. The timer had
already taken that longer clock-to-Q out of the settling time.

The table below is build/reports/mtbf.txt, with tau and the window of the
wire decks and t_settle in ns. The entry marked * has no wire fit for
D falling and carries its 5 fF figures.

.. table:: Synchronizer MTBF with and without the stage wires, run mtbf-wire-3.1

   ================================ ======= ======= ======== ======= ======= ======== ========
   Synchronizer                     Load    tau,    tau,     T0,     Settle  log10    log10
                                    (fF)    5 fF    wire     wire            yr,      yr,
                                            (ps)    (ps)     (ps)            5 fF     wire
   ================================ ======= ======= ======== ======= ======= ======== ========
   u_in_queue.u_sync_wr_gray        10.0    105.27  105.16   58.7    7.023   15.6     15.6
   u_in_queue.u_sync_rd_gray        10.7    105.27  105.15   58.8    8.987   23.7     23.8
   u_out_queue.u_sync_wr_gray       14.2    105.27  105.11   58.8    9.001   23.8     23.8
   u_out_queue.u_sync_rd_gray       9.8     105.27  105.18   58.7    7.009   15.6     15.6
   u_regs.u_sync_toggle             11.4    105.27  105.11   58.9    7.014   17.7     17.7
   u_port_rx.u_sync_controls        14.3    105.27  105.11   59.0    8.984   25.6     25.6
   u_port_tx.u_sync_lock            77.3    105.27  105.27\*  58.3    8.496   23.9     23.9
   u_mbist.u_request_sync           7.4     105.27  105.22   58.5    7.040   17.4     17.4
   u_mbist.u_comp_request_sync      24.4    105.27  105.11   59.0    8.940   24.2     24.2
   u_mbist.u_done_sync              25.2    105.27  105.12   59.0    6.952   15.9     15.9
   u_tap.u_status_sync              3.5     111.74  111.76   55.6    99.263  375.0    374.9
   u_resets.u_sync_comp_seen        9.4     105.27  105.18   58.7    7.030   16.8     16.8
   u_resets.u_sync_core             7.8     105.05  105.06   45.8    7.040   16.8     16.8
   u_resets.u_sync_comp             5.9     105.05  105.07   45.7    9.065   25.3     25.3
   u_resets.u_sync_core_jtag        13.9    105.05  104.98   46.0    6.997   16.7     16.7
   u_resets.u_sync_core_dp          130.5   105.05  104.88   46.3    6.050   13.2     13.2
   u_resets.u_sync_comp_dp          8.2     105.05  105.04   45.8    9.051   25.7     25.7
   ================================ ======= ======= ======== ======= ======= ======== ========

With the failure rates added, the die's MTBF is 10^13.2 years with the
stage wires, the same as the 10^13.2 years with 5 fF on Q, and
u_resets.u_sync_core_dp still sets it. No synchronizer's figure moved by
more than 0.1 in log10. Because one fit is missing, the figure with the
wires is incomplete for u_port_tx.u_sync_lock, whose MTBF is 10^23.9 years
on the 5 fF figures and whose rising edge gave tau 104.89 ps with the wire.

8.4 Earlier runs
----------------

Two runs before mtbf-wire-3.1 set the deck changes of section 8.1.

Run mtbf-load-probe ran char/metastability.py at commit cc8d56a with a
lumped 130 fF on Q of sg13g2_sdfrbpq_1 and D rising (``--load 130``), the
load of u_resets.u_sync_core_dp, with the stop at 3.2 ns. The fit failed with the line below. The metastable point
came out 3 fs later than at 5 fF (285.3427 ps against 285.3397 ps),
because in the deepest points Q had not crossed half supply by the stop,
and the bisection took those decks for a miss. The four deepest points
then rose by only 18 to 42 ps a quarter decade, against about 60 ps.
Wire decks now stop 1.45 ns after their reference clock-to-Q, which leaves
the 5 fF decks at 3.2 ns and gave u_resets.u_sync_core_dp a stop of
3.688 ns::

   metastability: sg13g2_sdfrbpq_1 rise: a point lies 46.9 ps off the fitted line, more than 2 ps

Run mtbf-wire-3.1a, at commit 45e449d, ran the 31 wire edges with the
extended stop and the 2 ps step of the 5 fF decks. 26 fitted with tau from
104.4 to 105.3 ps, and five failed on the 2 ps residual limit:

   ======================================= ======== ===============
   Wire                                    Edge     Worst point off
                                                    the line (ps)
   ======================================= ======== ===============
   u_in_queue.u_sync_rd_gray.stage1[6]     rise     2.1
   u_port_tx.u_sync_lock.stage1            fall     2.3
   u_mbist.u_comp_request_sync.stage1      fall     3.7
   u_mbist.u_done_sync.stage1              fall     4.9
   u_tap.u_status_sync.stage1[0]           rise     3.9
   ======================================= ======== ===============

The failures include two light loads (3.5 and 10.7 fF), and the points
scatter in both directions in the deepest decade (the fall of
u_mbist.u_done_sync rose by 54.1 and then 63.1 ps in two quarter decades),
so the cause is the solver's step near the metastable point rather than
the load. Run mtbf-step-probe repeated that worst edge with a copy of
char/metastability.py of commit 45e449d whose step limit was set to
0.5 ps, and fitted it with tau 105.12 ps and a residual of 1.00 ps. The limit was
kept, and every wire deck now steps at most 0.5 ps. The 5 fF decks keep
2 ps, so that their figures stay those of mtbf-3.0. In mtbf-wire-3.1 the
fall of u_port_tx.u_sync_lock still missed, with a point 2.2 ps off the
line (2.3 ps at the 2 ps step), so the finer step does not clear every
edge, and that fit stays a listed miss. The comparison
between the two tables therefore also holds the change of step, which on
that edge moved tau by 0.15 ps.

8.5 Bad inputs
--------------

make mtbf now also runs the cases below before the wire step, and each must
fail for its own reason. The first two were refused in mtbf-wire-3.1. The
third, make settle-cases, was added at commit c999a37 and refused by the
timer script on the same layout, in a separate call.

.. table:: Bad inputs of the stage wires

   ========================= ================================ =============================================
   Case                      Input                            Refusal
   ========================= ================================ =============================================
   mtbf_no_spef              a SPEF path that does not exist  no SPEF file
   mtbf_wire_removed.awk     the SPEF without the D_NET of    no net driven by
   (tests/cases)             u_resets.u_sync_core_dp.stage1   u_core.u_resets.u_sync_core_dp.stage1$_DFF_PN0_/Q
   settle-cases              the same SPEF, in settle.tcl     no parasitics for net
                                                              u_core.u_resets.u_sync_core_dp.stage1
   ========================= ================================ =============================================

Because the reference deck now runs first, char_no_metastability.sp is
refused by its reference deck, with "Q takes its new value before the
clock edge, so the deck never enters metastability". The make rule checks
for "never enters metastability", which both messages hold.

8.6 What the figure holds
-------------------------

The MTBF of mtbf-wire-3.1 includes the following from the layout:

* the settling time of section 4, with clock-to-Q at the routed load, the
  wire delay to the second stage's D, the clock skew, derates and
  uncertainty, on a stage net that is now checked to be annotated,
* tau and the window with the first stage driving its own RC network from
  the slow SPEF, with every load pin of the net at its Liberty
  capacitance.

It still leaves out the following:

* layout parasitics inside the cells, as in section 7,
* coupling as a live aggressor. Coupling capacitance is grounded, which is
  how the timer takes it without crosstalk analysis, and noise injected
  into a resolving node is not modelled,
* the load pins as transistors. The second stage's input, the scan
  register's SCD and the antenna diode are linear capacitors, so the
  second stage's own response to a slow, resolving input at D is not
  simulated,
* the routed waveforms at the first stage's clock and D. The decks keep
  their 100 ps tanh edges,
* any corner but the slow one. The typical and fast SPEFs are not read,
* the bits of a bus synchronizer other than its worst-slack and heaviest
  bits. Their loads lie between 5.9 and 14.2 fF (wires.txt), inside the
  range characterized.

9 Release 3.2
=============

Run mtbf-3.2 is make mtbf on the final DEF and slow SPEF of
signoff-15-record, release 3.2 at df0b5e9, whose synchronizer stages stand
side by side (specification, section 9.3). The 5 fF table was taken from
the build of mtbf-wire-3.1, since the code of those decks is unchanged, and
the wire decks, the settling times and the bad inputs ran anew. Every wire
fit passed, so make mtbf ended with exit status 0.

The die's MTBF is 10^15.1 years with the stage wires and 10^15.1 with 5 fF
on Q, against 10^13.2 in release 3.1. The stage nets now carry 1.7 to 17.2
fF, and the settling times of the core_clk synchronizers are 6.96 to
7.04 ns. u_resets.u_sync_core_dp, which set release 3.1's figure with
6.05 ns, has 7.04 ns. The worst synchronizer is u_out_queue.u_sync_rd_gray.

.. table:: Worst synchronizers of release 3.2 (run mtbf-3.2)

   ================================= ============ =========== ===========
   Synchronizer                      Settling, ns log10 years Release 3.1
   ================================= ============ =========== ===========
   u_out_queue.u_sync_rd_gray        6.984        15.5        see 8.3
   u_in_queue.u_sync_wr_gray         7.004        15.6        see 8.3
   u_mbist.u_done_sync               7.006        16.1        see 8.3
   u_resets.u_sync_core_dp           7.037        17.2        6.05 ns
   ================================= ============ =========== ===========
