=========================================
Run record: signoff-7, release 1.0
=========================================

1 Run
=====

Commit e69bda6 was checked out afresh beside the locked limits, with an
empty build folder, and built with ``make signoff THREADS=8`` (2,986 s).
``make views`` then had nothing to do, ``make handoff`` gathered the
hand-off folder, and ``signoff run signoff/jb2_chip.toml --release --out
build/signoff-release/jb2_chip`` judged the same build (1,288 s). Against
signoff-6 the outline is held to frozen numbers, the ECO stage and the
routed reports read OpenROAD's extraction (runs/port_paths.rst), the
hand-off SPEF and models are written per corner (runs/views.rst), the
netlist simulations run on the hand-off netlist, and make signoff compares
its figures with runs/signoff.csv instead of writing them.

Both runs gave SIGNOFF PASS with 30 checks passed and none failed or open.
The lock, goals and record checks passed in both.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   28 of 28 items passed, 88 s
   PASS  slack        60 of 60 items passed, 95 s
   PASS  clocks       36 of 36 items passed, 149 s
   PASS  ir           2 of 2 items passed, 562 s
   PASS  lvs          26 of 26 items passed, 1171 s
   PASS  drc          3 of 3 items passed, 1319 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS jb2_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run printed the same verdict line and the same figures. It
asked for nothing that make signoff had not run: both ran every check, and
both left the kit's extra DRC rules out for a design of over 10,000 cells,
as the configuration says. The goals check holds the die area to the
locked 7,193,000 to 7,193,200 um2, and the die is 7,193,124 um2. The record
check compared 31 figures with runs/signoff.csv of signoff-6 and found
each within 2% (a slack within 2% of the period), so the file was not
renewed.

The project's own steps all passed: the netlist simulations, the checks
and the power runs (4 passed, 0 failed).

2 Figures
=========

The figures of signoff-7 are given below beside those of signoff-6.

.. table:: Figures of signoff-6 and signoff-7

   ================================ ============ ============
   Figure                           signoff-6    signoff-7
   ================================ ============ ============
   setup slack, func and mbist      +0.500 ns    +0.493 ns
   setup slack, shift               +2.030 ns    +2.030 ns
   hold slack, fast corner          +0.063 ns    +0.059 ns
   static IR drop                   0.424%       0.424%
   power, peak window               111.13 mW    111.13 mW
   exact stream, BIST groups        90.93, 52.39 90.93, 52.39
                                    mW at most   mW at most
   cell area                        920,686 um2  920,686 um2
   DRC, LVS                         clean        clean
   clock insertion, slow            3.235 ns     3.235 ns
   clock skew, slow                 0.407 ns     0.414 ns
   supply electromigration          40.1%        40.1%
   clock trunk                      19.1%        19.1%
   outline against frozen netlist   n/a          pass
   routed utilization               55.34%       55.34%
   ================================ ============ ============

The utilization check now judges the specification's rule and passed: the
routed DEF has the core of 532 rows by 4,190 sites and the 2,682 um die
that 52% of the frozen netlist gives, and that the settings hold. It also
splits the 141,371 um2 (3.50 points) that were added after freeze, as
below.

.. code-block:: text

   routed utilization 55.34%: 44851 cells 920686.44 um2 and SRAMs 1317503.53 um2 in a core of 4044442.75 um2
   clock tree and repeaters             2054        0       80105.76     1.98
   hold buffers                         1123        0       13676.95     0.34
   repair buffers                       5609        0       40903.83     1.01
   repair, cells removed                   0     2757      -23692.44    -0.59
   tie cells                            1946        2       14108.77     0.35
   scan enable tree, links, gates       1418        0       11156.75     0.28

3 Worst paths
=============

The tables below come from sign-off's reports of the make signoff run
(``make worst-paths``). The columns are parts of the slack in ns: the
budget between edges, the external delays, the SRAM's clock-to-output,
the cells with the wire into each, the wire into the endpoint, the skew
between the capture and launch clocks, the reconvergence credit and the
library check with the uncertainty.

.. table:: Setup, func, slow_1p08V_125C

   ======================================================= ============================================================== ======== ====== ======= ======== ====== ====== ====== ====== ====== ======
   Start                                                   End                                                            Group    Slack  Budget  External SRAM   Cells  Wire   Skew   CRPR   Check
   ======================================================= ============================================================== ======== ====== ======= ======== ====== ====== ====== ====== ====== ======
   ``u_core.u_coding.u_reference.next_row[0]$_DFFE_PN0P_`` ``u_core.u_search.g_lane[0].u_lane.u_bank.u_sram/A_MEN``       core_clk +0.493 +8.474  n/a      n/a    -6.754 0.000  -0.477 +0.166 -0.916
   ``code_ready``                                          ``u_core.u_port_tx.head$_DFFE_PN0P_/D``                        comp_clk +0.786 +10.000 -4.500   n/a    -1.721 -0.019 -2.456 +0.102 -0.619
   ``u_core.u_coding.u_reference.next_row[0]$_DFFE_PN0P_`` ``u_core.u_search.g_lane[0].u_lane.u_bank.u_gate.u_gate/GATE`` core_clk +0.864 +8.474  n/a      n/a    -6.620 0.000  -0.650 +0.166 -0.506
   ``u_core.u_search.g_lane[3].u_lane.u_bank.u_sram``      ``u_core.u_search.g_lane[3].u_lane.u_bank.rdata[1]$_DFF_P_/D`` core_clk +0.884 +8.474  n/a      -6.831 n/a    -0.002 -0.345 +0.166 -0.579
   ``u_core.u_search.g_lane[3].u_lane.u_bank.u_sram``      ``u_core.u_search.g_lane[3].u_lane.u_bank.rdata[0]$_DFF_P_/D`` core_clk +0.889 +8.474  n/a      -6.827 n/a    -0.002 -0.345 +0.166 -0.578
   ======================================================= ============================================================== ======== ====== ======= ======== ====== ====== ====== ====== ====== ======

The mbist mode gives the same five paths with the same slacks.

.. table:: Setup, shift, slow_1p08V_125C

   ========= =============================================================================== ========== ====== ====== ======== ==== ====== ====== ==== ==== ======
   Start     End                                                                             Group      Slack  Budget External SRAM Cells  Wire   Skew CRPR Check
   ========= =============================================================================== ========== ====== ====== ======== ==== ====== ====== ==== ==== ======
   ``rst_n`` ``u_core.u_search.g_lane[1].u_lane.u_bank.u_collar.bist_wen$_DFF_PN0_/RESET_B`` path delay +2.030 +8.000 0.000    n/a  -5.713 -0.005 n/a  n/a  -0.252
   ``rst_n`` ``u_core.u_search.g_lane[1].u_lane.u_bank.u_collar.bist_men$_DFF_PN0_/RESET_B`` path delay +2.030 +8.000 0.000    n/a  -5.713 -0.005 n/a  n/a  -0.252
   ``rst_n`` ``u_core.u_search.g_lane[1].u_lane.u_bank.u_collar.bist_ren$_DFF_PN0_/RESET_B`` path delay +2.030 +8.000 0.000    n/a  -5.713 -0.005 n/a  n/a  -0.252
   ``rst_n`` ``u_core.u_search.g_lane[1].u_lane.u_bank.u_collar.fail$_DFFE_PN0P_/RESET_B``   path delay +2.031 +8.000 0.000    n/a  -5.713 -0.004 n/a  n/a  -0.252
   ``rst_n`` ``u_core.u_search.g_lane[1].u_lane.u_bank.u_collar.bist_en$_DFF_PN0_/RESET_B``  path delay +2.031 +8.000 0.000    n/a  -5.713 -0.005 n/a  n/a  -0.251
   ========= =============================================================================== ========== ====== ====== ======== ==== ====== ====== ==== ==== ======

.. table:: Hold, func, fast_1p32V_m40C

   =========================================================== ============================================================= ======== ====== ====== ======== ==== ====== ====== ====== ====== ======
   Start                                                       End                                                           Group    Slack  Budget External SRAM Cells  Wire   Skew   CRPR   Check
   =========================================================== ============================================================= ======== ====== ====== ======== ==== ====== ====== ====== ====== ======
   ``u_core.u_search.g_lane[2].u_lane.count_odd[5]$_DFF_P_``   ``u_core.u_search.g_lane[4].u_lane.count_odd[0]$_DFF_P_/SCD`` core_clk +0.059 0.000  n/a      n/a  +0.253 0.000  -0.309 +0.073 +0.043
   ``u_core.u_out_queue.u_sram.u_collar_a.bist_ren$_DFF_PN0_`` ``u_core.u_out_queue.u_sram.u_sram/A_BIST_REN``               core_clk +0.086 0.000  n/a      n/a  +0.371 +0.005 -0.203 +0.114 -0.200
   ``u_core.u_search.u_parser.pair_data[1]$_DFFE_PN0P_``       ``u_core.u_search.g_lane[1].u_lane.u_bank.u_sram/A_DIN[1]``   core_clk +0.086 0.000  n/a      n/a  +0.406 +0.009 -0.087 +0.133 -0.376
   ``u_core.u_search.u_parser.pair_data[62]$_DFFE_PN0P_``      ``u_core.u_search.g_lane[2].u_lane.u_bank.u_sram/A_DIN[62]``  core_clk +0.089 0.000  n/a      n/a  +0.533 +0.001 -0.091 +0.079 -0.431
   ``u_core.u_port_rx.skid_data[8]$_DFFE_PN0P_``               ``u_core.u_in_queue.u_sram.u_sram/A_DIN[8]``                  comp_clk +0.093 0.000  n/a      n/a  +0.412 +0.001 -0.063 +0.091 -0.347
   =========================================================== ============================================================= ======== ====== ====== ======== ==== ====== ====== ====== ====== ======

The shift mode gives the same five hold paths. The mbist mode gives the
same first four, and then the path below.

.. table:: Hold, mbist, fast_1p32V_m40C

   ====================================================================== ==================================================================== ======== ====== ====== ======== ==== ====== ====== ====== ====== ======
   Start                                                                  End                                                                  Group    Slack  Budget External SRAM Cells  Wire   Skew   CRPR   Check
   ====================================================================== ==================================================================== ======== ====== ====== ======== ==== ====== ====== ====== ====== ======
   ``u_core.u_search.g_lane[2].u_lane.count_odd[5]$_DFF_P_``              ``u_core.u_search.g_lane[4].u_lane.count_odd[0]$_DFF_P_/SCD``        core_clk +0.059 0.000  n/a      n/a  +0.253 0.000  -0.309 +0.073 +0.043
   ``u_core.u_out_queue.u_sram.u_collar_a.bist_ren$_DFF_PN0_``            ``u_core.u_out_queue.u_sram.u_sram/A_BIST_REN``                      core_clk +0.086 0.000  n/a      n/a  +0.371 +0.005 -0.203 +0.114 -0.200
   ``u_core.u_search.u_parser.pair_data[1]$_DFFE_PN0P_``                  ``u_core.u_search.g_lane[1].u_lane.u_bank.u_sram/A_DIN[1]``          core_clk +0.086 0.000  n/a      n/a  +0.406 +0.009 -0.087 +0.133 -0.376
   ``u_core.u_search.u_parser.pair_data[62]$_DFFE_PN0P_``                 ``u_core.u_search.g_lane[2].u_lane.u_bank.u_sram/A_DIN[62]``         core_clk +0.089 0.000  n/a      n/a  +0.533 +0.001 -0.091 +0.079 -0.431
   ``u_core.u_search.g_lane[0].u_lane.u_bank.u_collar.bist_en$_DFF_PN0_`` ``u_core.u_search.u_candidate.g_buffer[0].pair[13][45]$_DFF_P_/SCD`` core_clk +0.093 0.000  n/a      n/a  +0.139 +0.001 -0.172 +0.079 +0.047
   ====================================================================== ==================================================================== ======== ====== ====== ======== ==== ====== ====== ====== ====== ======

The func and mbist modes are limited by the core_clk path from the
reference window's next_row register into lane 0's SRAM enable, with
6.75 ns of cells and wire and 0.48 ns of skew against the gated SRAM
clock. The shift mode is limited by the 8 ns maximum delay from rst_n to
lane 1's collar resets, 5.71 ns through the pad, the test-mode bypass and
the reset buffers. Hold in every mode is limited by the scan link from
lane 2 into lane 4, where lane 4's gated branch arrives 0.31 ns later and
the link's cells give 0.25 ns.

4 Global route
==============

The global route left 696 gcell edges over the adjusted capacity by 1,522
tracks in all, and none over the free tracks (the router's line stands in
tools/README.rst, section 5). The most crowded regions of its congestion
report are listed below.

.. table:: Most crowded regions

   ==================================== ====== =========== ===========
   Region (um)                          Gcells Tracks over Worst gcell
   ==================================== ====== =========== ===========
   (1116.0, 1540.8) to (1144.8, 1771.2) 118    734         10
   (316.8, 1562.4) to (338.4, 1756.8)   81     429         9
   (1922.4, 1540.8) to (1972.8, 1778.4) 84     91          3
   ==================================== ====== =========== ===========

The worst gcell of the most crowded region, in the 20 um gap between the
banks of lanes 2 and 3, reads:

.. code-block:: text

   comment: capacity:23 usage:33 congestion:10
   bbox = (1130.4000, 1562.4000) - (1137.6000, 1569.6000) on Layer -

5 Hand-off
==========

make handoff refused its three bad lists and then passed: 34 files of
453 MB, gathered at commit e69bda6 from a clean tree, with MANIFEST.tsv.
The simulations ran on the delivered jb2_chip.v (SHA-256 29be6369...), and
the GDS is the one that sign-off read (SHA-256 3e81ac3f...).

.. table:: Hand-off folder of signoff-7

   ========== ======= ==========
   Folder     Files   Size
   ========== ======= ==========
   (top)      1       138.1 MB
   views      12      204.3 MB
   ir         6       89.3 MB
   power      2       10.9 MB
   activity   3       10.5 MB
   signoff    1       0.1 MB
   checks     2       small
   sims       7       small
   ========== ======= ==========

6 Open
======

* The models' late clock-to-output arcs are 8 to 9% short of sign-off
  (doc/integration.rst, section 11).
* The placement does not follow the plan of the specification's section
  9.1 for every unit. In the unit picture of this layout the coder and MQ
  coder stand in channel B rather than C, the parser and the lanes' size
  tables and score registers east of bank 4, and the emitter in channel B
  about 600 um west of the output queue (doc/layout.png). Sign-off passes
  with this placement, and the layout was not changed.
* 314 of the 1,123 hold buffers of signoff-6, whose layout this run
  repeats but for the name of one repair buffer, are needed by no mode at the fast or slow corner
  (runs/hold_buffers.rst). Their area is not recovered.
* The power runs are sign-off runs and are redone by every make signoff;
  they have no content stamps.
