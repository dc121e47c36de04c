=========================================
Run record: signoff-16, release 3.2.1
=========================================

1 Run
=====

Release 3.2.1 keeps release 3.2's masks. It changes no RTL, constraint or
flow step. Its bench checks each lane's bank reads against the read rule in
every run and ends the workload run with a full-read phase, and the sign-off
configuration takes that phase's search burst as the peak load
(specification, section 10.3).

runs/signoff.csv was renewed with ``make signoff-record THREADS=8`` in run
signoff-16-record, a clean clone of c35124b with an empty build folder,
which gave SIGNOFF PASS with 29 passed. The release commit fa34862 changes
only the csv. Between c35124b and fa34862 the commits change documents, the
same-masks target (3a7c0f9), make mutant-bank5's SRAM models (c77044f) and
the read check's ignore_scope() (89e5703), which only make lockstep calls,
so no run of the sign-off bench changes.

A new clean clone of fa34862 with an empty build folder then built the
layout with ``make gds views THREADS=8``. On that build:

* ``make signoff THREADS=8``: the sign-off command gave SIGNOFF PASS with
  30 passed (its record check among them), and the own steps passed 4 of
  4: the netlist simulations, the checks and the power runs.
* ``signoff run signoff/jb2_chip.toml --release --out
  build/signoff-release/jb2_chip``, run beside make signoff:
  SIGNOFF PASS with 30 passed. Its lines are given below.
* make handoff: passed, 34 files of 456 MB from the clean tree at
  fa34862, its timing models compared with sign-off's timing (largest
  difference 0.1 ps at each corner) and its bad cases refused. Its IR and
  EM reports and activity are those of the peak load (activity window
  614,578 to 618,282 ns of test=workload).
* make same-masks, on the same build: passed (section 3).
* CI, ``make -k ci THREADS=8`` through .ci/run on a clean clone of fa34862
  with an empty HOME: 10 of 10 passed in 15 min 55 s.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  placement    3 of 3 items passed, 50 s
   PASS  antenna      1 of 1 items passed, 97 s
   PASS  parasitics   3 of 3 items passed, 163 s
   PASS  electrical   28 of 28 items passed, 168 s
   PASS  corners      15 of 15 items passed, 176 s
   PASS  slack        60 of 60 items passed, 178 s
   PASS  grid         11 of 11 items passed, 190 s
   PASS  equiv        6 of 6 items passed, 191 s
   PASS  crossings    18 of 18 items passed, 192 s
   PASS  clocks       36 of 36 items passed, 319 s
   PASS  exceptions   3 of 3 items passed, 320 s
   PASS  constrained  26 of 26 items passed, 320 s
   PASS  sdc          35 of 35 items passed, 320 s
   PASS  bench        18 of 18 items passed, 369 s
   PASS  coverage     3 of 3 items passed, 848 s
   PASS  macros       15 of 15 items passed, 1098 s
   PASS  routing      6 of 6 items passed, 1492 s
   PASS  power        6 of 6 items passed, 1566 s
   PASS  gatesim      24 of 24 items passed, 1929 s
   PASS  ir           2 of 2 items passed, 1965 s
   PASS  rtl          7 of 7 items passed, 1974 s
   PASS  mutants      2 of 2 items passed, 1976 s
   PASS  drc          3 of 3 items passed, 2508 s
   PASS  lvs          26 of 26 items passed, 2567 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       38 of 38 items passed, 0 s
   SIGNOFF PASS jb2_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

2 Change
========

The bench gains, by addition only:

* tb/jb2_tb_bank_sram.sv, the model of the lane banks' SRAM kind that the
  configuration names, which reports every functional access, and
  tb/jb2_tb_reads_pkg.sv, which judges them against the read rule
  (tb/README.rst, section 9, runs/bench.rst, section 10)
* a full-read phase at the end of the workload run, whose twelve
  components each equal 16 candidates in their first 13 row pairs, so that
  no partial score passes the bound and every lane reads 6,144 pairs with
  none skipped, in 3,178 cycles (runs/full_read.rst)
* the bound_lanes case in the exact run, and decode_start_ns and
  decode_end_ns in the decode run

The configuration takes the full-read phase's search burst (614,578 to
618,282 ns, 463 core cycles) as the power window, so sign-off's power,
static IR drop and the own EM and trunk checks are judged at it. Its
power.macro_mw is set to the gaps of the peak load: 0.12 mW a lane bank,
2.50 mW a context SRAM and 0.20 mW a queue SRAM (specification, section
16.5). make power-runs compares every other workload with it, each with
its SRAM copies' own clock energy (signoff/power_runs.py).

3 Same masks
============

Release 3.2 was built again from a clean clone of 8e4257c with an empty
build folder and ``make gds THREADS=8`` (run rel32-rebuild), and its GDS was
set against that of signoff-16-record:

.. code-block:: text

   $ cmp build-3.2/flow/jb2_chip.gds build-3.2.1/flow/jb2_chip.gds
   differ: byte 20, line 1
   $ python3 flow/gds_records.py --base build-3.2/flow/jb2_chip.gds --new build-3.2.1/flow/jb2_chip.gds
   byte for byte, dates included: different
   PASS gds records: 12741845 records equal byte for byte once the date words of 629 BGNLIB and BGNSTR records are set aside
   $ $PYTHON_EXE flow/mask_changes.py --same --base build-3.2/flow/jb2_chip.gds --new build-3.2.1/flow/jb2_chip.gds --layers .../sg13g2.lyp
   masks changed: none
   PASS same masks: no layer differs in 57 layers

The two streams are 140,886,148 bytes each and differ in 2,516 bytes, all
in the time stamps that the writer puts in the library's and each
structure's header. The layer compare is an XOR of every layer and datatype
of every cell, metal included. make same-masks runs both compares, with a
Metal1 box and an inverted byte as its bad inputs, each of which failed
first. On signoff-16's own build, from the clean clone of fa34862, ``make
same-masks SAME_MASKS_GDS=<rel32-rebuild>/flow/jb2_chip.gds`` gave the same
result:

.. code-block:: text

   tests/cases/same_masks_metal1_box.txt fails the same-masks compare as it must
   FAIL same masks: 1 masks differ
   tests/cases/same_masks_flip.txt fails the record compare as it must
   FAIL gds records: the streams differ outside the date words, first at byte 100000000
   byte for byte, dates included: different
   PASS gds records: 12741845 records equal byte for byte once the date words of 629 BGNLIB and BGNSTR records are set aside
   PASS same masks: no layer differs in 57 layers

4 Power
=======

4.1 By group
------------

Power by group at 8.0 ns from make power-record on signoff-16-record's
power files, beside release 3.2's window (now the typical window, from
signoff-15) and release 3.1's (signoff-14). Every column is on the same
footing: the timer's figure with each SRAM copy's own clock energy in
place of the configuration's (signoff/sram_power.py).

.. table:: Power by group, mW

   ============================= ============ ============ ============
   Group                         3.1 window   typical      peak load
                                 signoff-14   signoff-15   signoff-16
   ============================= ============ ============ ============
   SRAMs, timer                  51.11        11.77        51.37
   SRAM clock energy, own gap    3.94         23.00        3.61
   registers                     23.06        21.54        22.43
   clock network                 21.24        17.69        17.69
   pads                          8.68         8.68         7.18
   other logic                   4.13         3.84         3.22
   total                         112.16       86.53        105.49
   energy a core cycle           0.897 nJ     0.692 nJ     0.844 nJ
   sign-off's figure             108.22       91.68        110.50
   ============================= ============ ============ ============

Of the peak load's SRAM power the six lane banks take 50.96 mW by the
timer and 0.55 mW of gap, 51.51 mW, and read in 99.4 to 100% of the
window's cycles. The context SRAMs take 0.41 mW and 3.06 mW of gap (u_ctx0
2.49, u_ctx1 0.15, u_ctx2 0.42), and the queues nothing in the window.
Against the typical window the banks read every pair instead of about 60%,
the registers draw 0.89 mW more and the pads 1.50 mW less; the pads' fall
was not traced. The peak load is 6.67 mW below release 3.1's window: the
clock network is 3.55 mW lower (the tree of release 3.2,
runs/signoff-15.rst, section 4.2), the pads 1.50 mW, other logic 0.91 mW
and the registers 0.63 mW, and the SRAMs with their gap 0.07 mW.

The peak load draws 105.49 mW, 0.844 nJ a core cycle, against the target
of 100 mW (0.80 nJ): the target is missed by 5.49 mW. It is within the
limit of 110 mW. Sign-off's figure is 110.50 mW, 0.50 mW over the limit,
because power.macro_mw gives each copy of a kind the same figure and so
adds u_ctx0's gap of 2.49 mW to u_ctx1 and u_ctx2 as well. Both misses
stand as 'own:' rows of signoff/pending. This release does not change the
layout for them; the levers of runs/signoff-15.rst, section 4.2, that stay
open (clock gating and repeater spacing, about 2.8 mW) and the context
SRAMs' read enables are the input to the next mask set.

4.2 Other workloads
-------------------

make power-runs, a step of make signoff on the release build, took each
workload's power with sign-off's power check and its own window, and
compared each with the peak load on each copy's own gap:

.. table:: Power runs of signoff-16, mW

   ============ ============= =================== ==========
   Run          Sign-off's    With each copy's    Peak load,
                figure        own gap             own gap
   ============ ============= =================== ==========
   peak load    110.50        105.49              reference
   typical      72.15         86.53               18.96 below
   exact        83.85         89.85               15.64 below
   decode       38.59         34.15               71.34 below
   BIST group 0 59.44         50.82               54.67 below
   BIST group 1 59.38         50.76               54.73 below
   BIST group 2 37.63         29.01               76.48 below
   BIST group 3 33.52         24.90               80.59 below
   ============ ============= =================== ==========

Each run's sign-off figure holds the configuration's 8.62 mW of SRAM clock
energy; the own figure takes it out and puts each copy's gap on the run in
(23.00 mW in the typical window, 14.63 mW in the exact stream, 4.18 mW in
decode, none in BIST, whose ports are clocked by the BIST pins). Every
workload draws less than the peak load, the exact stream closest at 89.85
mW, and the step passed. Its bad case, the typical window taken as the
peak, failed first as it must. The decode run is measured for the first
time: 34.15 mW over the refined decode stream, since decode searches
nothing. The BIST groups' figures are those of release 3.2 less the
configuration's old figures (runs/signoff-15.rst, section 4.1).

4.3 IR drop and electromigration
--------------------------------

Sign-off's static IR run and the project's EM and trunk checks are judged at
sign-off's figure of 110.50 mW, with EM and the trunk at 1.25 times its
current:

.. table:: Supply figures at the peak load

   =============================== ================ ================ ==============
   Figure                          signoff-15       signoff-16       Limit
                                   (typical)        (peak)
   =============================== ================ ================ ==============
   static IR drop, VDD             0.391%           0.501%, 6.01 mV  1.6%
   static IR drop, VSS             not recorded    0.308%, 3.70 mV  1.6%
   supply EM, worst                26.8%            38.5%            100% of the
                                                                     derated limit
   clock trunk, worst              32.1%            32.1%            100% of the
                                                                     derated limit
   =============================== ================ ================ ==============

The drop rises with the current, from 0.391% at the typical window to
0.501%, within the limit of 1.6%. The worst EM segment is a Metal1 rail of
VDD at (1108.25, 2215.08), 0.102 mA over 0.44 um at 38.5% of its derated
limit, against 26.8% at the typical window and 33.8% at release 3.2's
exact stream; 1,095,392 segments and vias were judged, and 20,968 inside
cells were not. The trunk check takes the trunk's current from its
capacitance, the supply and core_clk's frequency, so it does not depend on
the workload, and stays at 32.1% on clknet_0__00661_'s Metal1 landing
(section 7). Each own check failed first on its bad inputs.

5 Figures
=========

Every layout figure is release 3.2's, as the masks are. From the sign-off
reports of signoff-16-record: setup +0.242 ns in func and mbist and +1.415 ns
in shift at the slow corner, hold +0.016 ns at the fast corner, 30,643
synthesized logic cells (32,564 with buffers and pads), DRC and LVS clean,
and the bench's cycle counts 3,178, 530, 3,227 and 91, with 3,178 for the
full-read phase. Sign-off's clocks check reports a clock_skew_ns of
0.690 ns, a figure with no bar in the limits, and the project's clock check
gives an insertion delay of 2.918 ns and a skew of 0.431 ns at the slow
corner, release 3.2's figures.

6 Read check and mutants
========================

runs/bench.rst, section 10, gives the check, its patches and the mutants.
signoff-16-record's mutants check caught 26 of 30 over the whole draw and
18 of 20 in control logic, against bars of 85% and 70%. Survivor 24 of
release 3.2 is caught by the exact run's read check. Survivor 30 changes no
pin of the chip or of a bank and stays, within the bar. The 'tool:' row of
release 3.2 is gone from signoff/pending.

7 Causes traced from release 3.2
================================

runs/traces-3.2.rst traces the four figures that signoff-15 left open,
from its reports and databases, with no layout built again:

* Trunk EM, 24.0% to 32.1%: the check counts the first tree net,
  clknet_0__00661_, whose whole current is set against a 0.16 um Metal1
  landing of a via at a buffer pin. The trunk proper is at 22.6%, and the
  specification's trunk plan holds. No layout change is called for.
* Setup, +0.407 to +0.242 ns: the clock tree was built again on a
  placement in which only the synchronizer stages moved, and the capture
  clock of u_ctx1's rdata_b arrives 0.258 ns earlier. The hold buffer
  removal has no part in it. The next mask set can cluster each context
  SRAM's read registers with their gate.
* Skew, 0.333 to 0.431 ns: the same rebuilt tree, whose branch to lane 0's
  bank is four buffers shorter. The next mask set can balance the SRAM
  clock pins against the registers of inferred gates.
* u_port_tx.u_sync_lock's second stage is sg13g2_sdfrbpq_1 in release 3.2,
  a scan flip-flop as every synchronizer stage is, on chain 12, and the
  specification's scan rule for synchronizer stages holds. Only the
  sync-stages scratch build had mapped it to drive 2; the integration notes,
  section 6.2, are corrected.

8 Not checked
=============

No fault simulation was run. The read check sees the banks' pins only, so
the count forced to 0 on a skipped pair is checked by make mutant-lanes
alone (runs/bench.rst, section 10.4). The SRAM clock energy is computed
from static probabilities and the wrappers' gating, not from the SRAM's
own simulation. The power runs are zero-delay, so glitch power is left out.
