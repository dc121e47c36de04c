==========================================
Run record: power runs
==========================================

1 Run
=====

Sign-off power is taken over the workload's peak window, in which all
lanes search, refinement pixels are coded and both ports stream. The
exact-match stream and every BIST group must draw less than that window.
The testbench marks a window for each of them (tb/README.rst, section 3),
and ``make -j 2 power-runs`` (signoff/power.mk) runs sign-off's power
check once for each window and compares the results with the peak window.

The figures below are those of run signoff-7, the release build of commit
e69bda6, where make signoff ran the six power runs on the final DEF, two
at a time with four cores each (120 to 200 s a run). Each run is the power
check alone: the run's activity on the final netlist from a zero-delay
simulation, extracted parasitics, the functional mode and the typical
corner. The peak run keeps the configuration's own run and window, the
others set theirs with ``-D power_run``, ``-D power_from`` and
``-D power_to``. Release 1.0.1 keeps this layout, and its release build
(run signoff-8, commit de5cf10) gave the same six figures to the last
digit.

2 Results
=========

The windows and their power are listed below, as read from report.json of
each run folder. Every run annotated all 166,706 pins and ran core_clk at
8.474 ns.

.. table:: Power by window, signoff-7, commit e69bda6, five lanes

   ====== ======== ==================== ======== ========= ======= ======= =======
   Window Run      Window (ns)          Length   Power     Clock   SRAMs   Of peak
   ====== ======== ==================== ======== ========= ======= ======= =======
   peak   workload 162,586 to 166,509    3.92 us 111.13 mW 24.50   40.32   100%
   exact  exact    109,098 to 131,508   22.41 us  90.93 mW 17.75   37.13   81.8%
   bist0  bist      18,317 to  59,367   41.05 us  52.39 mW  9.54   24.46   47.1%
   bist1  bist      67,517 to 108,967   41.45 us  44.17 mW  9.54   16.27   39.7%
   bist2  bist     117,117 to 202,267   85.15 us  31.79 mW  9.54    3.93   28.6%
   bist3  bist     210,417 to 277,167   66.75 us  28.16 mW  9.52    0.42   25.3%
   ====== ======== ==================== ======== ========= ======= ======= =======

Clock and SRAM power are in mW. The groups are u_bank0 to u_bank2 (bist0),
u_bank3 and u_bank4 (bist1), the three context memories (bist2) and the
two queues (bist3). The target printed this summary::

  peak  111.13 mW, the sign-off power
  PASS exact 90.93 mW, below the peak window
  PASS bist0 52.39 mW, below the peak window
  PASS bist1 44.17 mW, below the peak window
  PASS bist2 31.79 mW, below the peak window
  PASS bist3 28.16 mW, below the peak window
  PASS power-runs

The peak run gave the same 111.13 mW as the power check of the whole
sign-off run, so the configuration's defaults still give the sign-off
window. The figures of release 1.0 in runs/releases.rst agree with these
files to the last digit.

The table below sets these figures beside those of the earlier power runs
on the routed design of commit b535403 (run signoff-1). The windows are
the same. Almost all of the rise is in the clock network, by 2.5 mW in
the peak window and 1.9 mW in every BIST group. Since signoff-5 the tree's
nets have been cut into lengths of at most 400 um by repeaters
(runs/clock.rst).

.. table:: Power by window, signoff-1 and signoff-7

   ====== ================= =================
   Window signoff-1 (mW)    signoff-7 (mW)
   ====== ================= =================
   peak   108.77            111.13
   exact   88.67             90.93
   bist0   50.45             52.39
   bist1   42.21             44.17
   bist2   29.87             31.79
   bist3   26.19             28.16
   ====== ================= =================

3 Findings
==========

The exact stream comes closest. Its lanes search almost without a break,
because each exact match takes 530 cycles and nearly all of them are
search, so its SRAM power is within 3.2 mW of the peak window's. It draws
20.2 mW less than the peak window, mostly in the registers (8.5 mW) and
the clock (6.8 mW), since the coder codes only the integer procedures and
the reference window stays idle.

A BIST group draws at most half the peak window. About 16.8 mW of every
group's figure is the clock network (9.5 mW) and the pads (7.2 mW), which
run in any window. The three low banks are the largest group, at 8.2 mW a
bank. By that figure all five banks in one group would draw about 69 mW,
an estimate that no run shows, so the host is told to test them in two
groups, as the bench does.

4 Not checked
=============

The decode streams were not measured. Decode refinement codes no search,
so it is expected below the workload, but no run shows it. The BIST runs
use the functional mode's constraints, since the BIST mode's constraints
only hold the controllers' state, and the activity comes from the
simulation in either mode. Glitch power is left out, because the activity
comes from a zero-delay simulation. The figures are for five lanes, and a
return to six lanes must repeat these runs. A new routing changes every
figure, so make signoff repeats the runs on each routed design that is to
be signed off.

5 Power record for release 1.1
==============================

Release 1.1 must bring the peak window from 111.13 mW to 95 mW or less, by
gating the clocks of enable registers and by a clock tree built for power.
This record was written before either change, from sign-off's power files
of signoff-7 (commit e69bda6), whose layout release 1.0.1 keeps. ``make
power-record`` (signoff/power_record.py) reads the power check's instance
table and annotated activity, the final netlist, DEF and typical SPEF that
sign-off exported, and the synthesized netlist, and writes
build/reports/power_record.rst. It sorts every instance into a group
itself and stops unless each group agrees with sign-off's figure within
0.01 mW, which they all do. The window is 162,586 to 166,509 ns, or 462.9
core_clk cycles, at the typical corner.

5.1 Groups
----------

Internal power is 81% of the window, as the table below shows (mW).

.. table:: Power by group, signoff-7

   ============= ========= ======== ========= ======= ====== =====
   Group         Instances Internal Switching Leakage  Total Share
   ============= ========= ======== ========= ======= ====== =====
   SRAMs                10    40.23      0.08   0.003  40.32 36.3%
   registers         8,310    31.30      2.40   0.006  33.70 30.3%
   clock network     2,241    15.61      8.88   0.003  24.50 22.0%
   pads                144     1.99      6.37   0.000   8.36  7.5%
   other logic     172,915     1.04      3.20   0.004   4.24  3.8%
   total           183,620    90.17     20.94   0.016 111.13  100%
   ============= ========= ======== ========= ======= ====== =====

5.2 Clock network
-----------------

The clock network is 2,054 buffers (1,454 sg13g2_buf_16 and 600
sg13g2_buf_8), two inverters of the SPI and TAP clocks and the 185 clock
gates. Its buffers draw 15.26 mW of internal power. The table below splits
it by part (mW). A level counts the branching buffers from the core_clk
tap, so gated subtrees continue the count below their gate. A repeater is
a tree buffer whose only load is another buffer and which is not the first
buffer below a gate. Switching is that of the nets that each part drives,
and leakage (0.003 mW) is left out.

.. table:: Clock network by part, signoff-7

   ============================== ===== =========================== ======== ========= =====
   Part                           Cells Masters                     Internal Switching Total
   ============================== ===== =========================== ======== ========= =====
   core_clk trunk                     4 3 buf_16, 1 buf_8               0.06      0.06  0.12
   core_clk levels 1 to 3, 1 leaf    22 5 buf_16, 17 buf_8              0.22      0.19  0.41
   core_clk level 4, 9 leaves        30 10 buf_16, 20 buf_8             0.32      0.28  0.61
   core_clk level 5, 36 leaves       76 16 buf_16, 60 buf_8             0.73      0.69  1.43
   core_clk level 6, 48 leaves      177 106 buf_16, 71 buf_8            0.95      0.86  1.81
   core_clk level 7, 175 leaves     379 337 buf_16, 42 buf_8            1.41      1.12  2.53
   core_clk level 8, 451 leaves     572 456 buf_16, 116 buf_8           3.28      2.40  5.68
   core_clk level 9, 556 leaves     556 468 buf_16, 88 buf_8            6.41      2.36  8.77
   core_clk repeaters               102 21 buf_16, 81 buf_8             0.99      0.39  1.39
   clock gates                      185 185 slgcp_1                     0.35      0.03  0.39
   comp_clk tree                    103 25 buf_16, 78 buf_8             0.86      0.48  1.35
   spi_sclk and jtag_tck trees       35 7 buf_16, 26 buf_8, 2 inv_8     0.02      0.01  0.03
   clock network                  2,241                                15.61      8.88 24.49
   register clock pins            5,594 counted in registers           27.40    (2.76)
   ============================== ===== =========================== ======== ========= =====

The last row is the internal power that clock edges cause in the 5,594
registers that are clocked in the window, at 21.6 fJ an edge for the scan
registers and 26.6 fJ for the TAP's (the median of the registers whose
data pins are quiet). It is 81% of the registers' 33.70 mW. The 2.76 mW in
parentheses is the part of the leaf nets' switching that the register
clock pins load, and is already in the rows above.

The leaves are the cost. Levels 8 and 9 draw 14.45 mW, and 1,356 of the
1,358 leaf buffers are buf_8 or buf_16 that drive 30.2 fF at the median
and 44.1 fF at most. The trunk draws 0.12 mW. Its nets run 876 um on
TopMetal1 from the pad and then 981 um and 541 um on Metal5, from
clock_turn to clock_root and from the first branching buffer. The 102
repeaters stand in 52 chains, and 60 of them are more than the routed
length of their chains needs at 400 um spacing. Of the 223 tree buffers
with one load, the other 121 are the first buffer below a gate, because an
sg13g2_slgcp_1 drives one buffer.

5.3 Registers by unit
---------------------

A register is quiet when it is clocked in the window and its output
changes in fewer than 5% of its clock's cycles. An enable register is one
that synthesis inferred with an enable (``$_DFFE`` in its name), which the
netlist builds as a feedback multiplexer in front of D (an inverter and an
sg13g2_a22oi_1 for most). The last five columns count quiet registers.
Open gate means that the register sits behind a gate that passed at least
95% of the window's edges, gated that it sits behind one that passed
fewer. Units are those of doc/units.rst, told apart by instance name, and
power is in mW.

.. table:: Registers by unit, signoff-7

   ================== ========= ======= ===== ===== ====== ======== ====== ======= ========= =====
   Unit               Registers Clocked Power Quiet  Share Quiet mW Enable No gate Open gate Gated
   ================== ========= ======= ===== ===== ====== ======== ====== ======= ========= =====
   jb2_coder                959     959  4.84   908  94.7%     4.56    841       0       908     0
   jb2_mq                   294     294  1.51   217  73.8%     1.11    211       0       217     0
   jb2_context              354     354  1.80   313  88.4%     1.59     79     313         0     0
   jb2_reference            357     357  1.68   314  88.0%     1.46    304       0       314     0
   jb2_emit                 345     345  1.73   345 100.0%     1.73    337       0       345     0
   jb2_parser               257     257  1.32   257 100.0%     1.32    235     257         0     0
   jb2_candidate          2,161   1,137  9.53    75   6.6%     0.39     38      43        32     0
   jb2_match_lane (5)     2,465     865  6.60   365  42.2%     1.77    300      95       270     0
   jb2_reduce               325     325  1.63   325 100.0%     1.63    289     325         0     0
   jb2_queue (2)            426     426  2.01   426 100.0%     2.01    254     426         0     0
   jb2_port_rx               39      39  0.17    39 100.0%     0.17     34      39         0     0
   jb2_port_tx               38      38  0.16    38 100.0%     0.16     36      38         0     0
   jb2_regs                  66      66  0.34    66 100.0%     0.34     55      66         0     0
   jb2_spi                   51       0  0.00     0      -     0.00      0       0         0     0
   jb2_tap                   61      61  0.03    61 100.0%     0.03     52      61         0     0
   jb2_mbist                 92      51  0.25    51 100.0%     0.25     36      51         0     0
   jb2_resets                20      20  0.10    20 100.0%     0.10      8      20         0     0
   total                  8,310   5,594 33.70 3,820  68.3%    18.62  3,109   1,734     2,086     0
   ================== ========= ======= ===== ===== ====== ======== ====== ======= ========= =====

Of the 5,594 clocked registers, 3,820 are quiet and draw 18.62 mW, 18.45
mW of it internal power of clock edges. 3,109 of the quiet registers have
an enable (15.08 mW). 1,171 of those have no clock gate, and 1,938 sit
behind the coding side's gate or a lane's gate (u_gate), which passed
more than 99% of the window's edges. No quiet register sits behind a gate
that was shut for part of it. Gates that stayed shut, and the idle SPI
clock, keep 2,716 registers unclocked in the window, most of them in the
candidate buffers and the lanes.

5.4 Nets
--------

The 20 nets of most switching power are given below. Toggles are per
core_clk cycle, length is the routed length in um, and capacitance
includes the pins. Together they draw 0.67 mW of the 20.94 mW of
switching, so no single net is worth a change. 19 of them are clock tree
nets, up to 2.1 mm long.

.. table:: Nets of most switching power, signoff-7

   ====================== ====== ==== ======= ====== ====== =====
   Net                    Driver   uW Toggles Length Fanout    fF
   ====================== ====== ==== ======= ====== ====== =====
   clknet_3_0__f__00630_  buf_16 55.4    2.00  1,877      5 324.7
   clknet_1_0_0__00762_   buf_16 51.6    2.00  2,117      3 302.9
   clknet_1_0_0__00630_   buf_16 40.6    2.00  1,542      3 238.1
   clknet_2_0_0__00729_   buf_16 37.7    2.00  1,655      1 221.6
   clknet_3_1__f__00696_  buf_16 36.8    2.00    715      6 215.1
   clknet_5_3_0__00596_   buf_16 33.4    2.00    606      7 194.5
   clknet_9_7__f__00597_  buf_16 33.4    2.00  1,014      6 195.3
   clknet_leaf_45__00597_ buf_8  33.2    2.00  1,360      2 195.0
   clknet_1_0_0__00663_   buf_16 33.0    2.00  1,323      2 193.5
   clknet_5_1_0__00596_   buf_16 32.2    2.00    794      6 187.6
   clknet_5_5_0__00596_   buf_16 31.9    2.00    640      6 186.3
   clknet_3_2__f__00630_  buf_16 30.8    2.00    469      7 179.3
   net14141               buf_2  30.5    0.99  2,215      1 362.3
   clknet_5_0_0__00596_   buf_16 28.7    2.00    456      7 167.2
   clknet_5_4_0__00596_   buf_16 28.7    2.00    526      6 167.0
   clknet_3_0__f__00762_  buf_16 28.1    2.00    342      7 163.5
   clknet_6_35__f__00596_ buf_16 27.5    2.00    287      7 159.7
   clknet_6_37__f__00596_ buf_16 26.9    2.00    269      7 156.3
   clknet_5_2_0__00596_   buf_16 26.9    2.00    493      6 156.5
   clknet_4_16__f__00802_ buf_16 26.6    1.98    243      7 156.0
   ====================== ====== ==== ======= ====== ====== =====

5.5 Clock gating of enable registers
------------------------------------

The 3,356 enable registers that are clocked in the window form 496 banks.
A bank is the registers on one clock net whose enable comes from one
source net through buffers, where the feedback gate can be read, or else
one RTL vector. The enable's duty was read from the activity at the
feedback gate for 2,015 registers. The others take the mean of those, 3.0%
for quiet and 73.9% for busy registers. A gated register saves its
clock-pin power and its share of its leaf buffer (the leaf's power over
its loads) in the cycles in which its bank is not enabled. Each bank pays
one gate, 1.77 uW for a gate that stays shut (the median of the shut gates
of the window) and one leaf share of 2.05 uW on the ungated tree. The
table below gives the result by minimum bank width, in mW.

.. table:: Clock gating by minimum bank width, signoff-7

   ===== ===== ========= ===== ===== ====== ===== ===== ===== ==========
   Width Banks Registers Quiet Clock Leaves Saved Gates   Net Peak after
   ===== ===== ========= ===== ===== ====== ===== ===== ===== ==========
   1       496     3,356 3,109 25.02   8.85 21.57  1.89 19.68      91.45
   2       334     3,194 2,956 23.81   8.42 20.47  1.28 19.20      91.93
   4       244     2,980 2,750 22.25   7.88 19.10  0.93 18.17      92.96
   8       156     2,520 2,323 18.79   6.62 16.09  0.60 15.49      95.64
   16       67     1,653 1,537 12.40   4.42 10.48  0.26 10.23     100.90
   32       12       568   534  4.31   1.50  3.53  0.05  3.49     107.64
   ===== ===== ========= ===== ===== ====== ===== ===== ===== ==========

A minimum width of 4 is proposed. It gates 2,980 registers with 244 gates
and reaches 92.96 mW without help from the tree. Width 2 adds 90 gates for
1.0 mW more, and width 8 stays above 95 mW on its own. The Leaves column
is the part that rests on the tree being rebuilt with the gated registers
clustered under their own gate. Without that part, width 4 would save
about 11.4 mW net and leave about 99.7 mW.

5.6 Clock tree built for power
------------------------------

As the table of section 5.2 shows, the leaves are the place to save. The
run gives the buffers' internal energy per output edge as 72.2 fJ for
buf_16, 36.6 fJ for buf_8 and 19.2 fJ for buf_4 (the last from data nets,
since the tree has no buf_4). With every leaf of at most 60 fF built from
buf_4, the leaves would save 8.34 mW at today's clock activity, and 4.52
mW on the registers that width 4 leaves ungated. For a 0.1 ns input edge,
the kit's typical tables give buf_4 a 50 to 77 ps output edge at 31 to 60
fF, within the 150 ps that sign-off allows at clock pins. At the slow
corner a buf_4 leaf is about 57 ps slower than a buf_16 one at 31 fF,
against 0.265 ns left of the 3.5 ns insertion limit (3.235 ns in
signoff-7). Leaving out the 60 repeaters that the routed length does not
need at 400 um spacing saves 0.64 mW. Moving the trunk's Metal5 runs to
TopMetal1 saves no power. The trunk's TopMetal1 runs carry 0.12 to 0.16
fF/um of wire capacitance in the typical SPEF and its long Metal5 run 0.10
fF/um, and the whole trunk draws 0.12 mW, so the layer serves delay and
current density only.

5.7 Levers together
-------------------

The table below gives the peak window after each lever in turn, in mW:
gating at each minimum width, then buf_4 leaves on the registers left
ungated, then the repeaters that the routed length does not need at 400
um left out.

.. table:: Levers together, signoff-7

   ===== ====== ====== ====== =========
   Width    Now Gating Leaves Repeaters
   ===== ====== ====== ====== =========
   1     111.13  91.45  87.40     86.76
   2     111.13  91.93  87.67     87.03
   4     111.13  92.96  88.44     87.80
   8     111.13  95.64  90.47     89.83
   16    111.13 100.90  94.73     94.10
   32    111.13 107.64 100.02     99.38
   ===== ====== ====== ====== =========

At width 4 the expected peak is about 88 mW, 7 mW under the target. The
estimate rests on the activity of this one window, on enable duties read
at the feedback gates (and on their mean for the 1,341 registers whose
duty could not be read), on per-edge energies taken from this run's
instances rather than from the kit's tables at each cell's own slew and
load, and on a tree rebuilt so that each new gate drives only its own
bank. The feedback multiplexers that synthesis drops when it gates, and
any tree levels that fewer ungated sinks would remove, are not counted,
so both work in favour. Each new gate adds its latch delay to its bank's
clock path, which the tree must balance within the same 3.5 ns.

5.8 Against the earlier figures
-------------------------------

The table below compares the figures that were given before this record
with what sign-off's files give. Most hold. The counts differ slightly,
and most of the enable registers that were taken as ungated sit behind a
unit's gate that is open throughout the window.

.. table:: Earlier figures against the record

   ====================================== ============================= ==========================================
   Figure                                 Given before                  Record
   ====================================== ============================= ==========================================
   groups                                 40.3, 33.7, 24.5, 8.4, 4.2 mW 40.32, 33.70, 24.50, 8.36, 4.24 mW
   clock tree cells                       2,053, buf_8 or buf_16        2,054 buffers (1,454 buf_16, 600 buf_8),
                                                                        2 inv_8 and 185 gates
   repeaters                              every 400 um                  102 in 52 chains, 60 not needed by routed
                                                                        length at 400 um
   registers clocked in the window        5,547                         5,594
   quiet registers                        3,773, 18.6 mW                3,820, 18.62 mW
   quiet with an enable and no gate       3,057, 15.1 mW                3,109 with an enable, 15.08 mW, 1,171 of
                                                                        them with no gate, 1,938 behind an open
                                                                        unit gate
   units of the quiet registers           coder to registers block      as given, and the match lanes (365)
   buffers' internal power                about 15 mW                   15.26 mW
   clock gates                            185 from the RTL, none        185, all wrapper instances (u_gate*),
                                          inferred                      the synthesis script asks for no gating
   ====================================== ============================= ==========================================

5.9 Not checked
---------------

The record covers the peak window at the typical corner only. The savings
are estimates from that window and were not confirmed by a routed design
with gates or a new tree. The energy of buf_4 in a clock tree, the delay of
the new gates and the insertion delay of a tree with buf_4 leaves at the
slow corner were not run. Glitch power is left out, as in sign-off's
power check.

6 Release 1.1
=============

The power check of release 1.1 (run signoff-9, commit ac16fb6) reads the
peak window of the same workload at the typical corner. make power-record
on the release 1.0.1 build (run signoff-8) gave the tables of section 5
line for line, and on the release 1.1 build the figures below. Every
group agrees with sign-off's own figure within 0.01 mW.

.. table:: Peak-window power by group in mW, signoff-8 and signoff-9

   ============= ========= ========= =======
   Group         signoff-8 signoff-9 Change
   ============= ========= ========= =======
   SRAMs         40.32     40.32      0.00
   registers     33.70     20.44     -13.26
   clock network 24.50     17.68      -6.82
   pads          8.36      8.36       0.00
   other logic   4.24      4.06      -0.18
   total         111.13    90.86     -20.27
   ============= ========= ========= =======

The estimate of section 5.7 for both levers was 87.80 mW. The run gives
90.86 mW, 3.06 mW more. Synthesis builds 572 gates where the estimate
counted 244 banks, and the gates draw 1.72 mW in all, against 0.93 mW. The
tree keeps 139 repeaters (2.57 mW), and its sg13g2_buf_16 branches above
the leaves stay as they were.

.. table:: Clock network of signoff-9 by part in mW

   ============================== ===== ======== ========= =====
   Part                           Cells Internal Switching Total
   ============================== ===== ======== ========= =====
   core_clk trunk and levels 1-4     42     0.69      0.63  1.30
   core_clk levels 5 to 10         2534     5.97      5.02 10.99
   core_clk repeaters               139     2.10      0.48  2.57
   clock gates                      757     1.62      0.10  1.72
   comp_clk, spi_sclk, jtag_tck     159     0.60      0.47  1.07
   clock network                   3631    10.98      6.69 17.67
   register clock pins             4058    13.89         -  13.89
   ============================== ===== ======== ========= =====

4,058 registers take the clock in the window, against 5,594, and the 2,284
quiet ones among them draw 6.08 mW, against 18.62 mW for 3,820. Of the
quiet registers, 1,573 have an enable, and 450 of those (1.86 mW) have no
gate or one that is open for the window.

The six power runs of signoff-9 are below. Every other window draws less
than the peak, so the sign-off window and its IR and EM runs stay on it.

.. table:: Power by window, signoff-8 and signoff-9

   ====== ========= ========= =======
   Window signoff-8 signoff-9 Of peak
   ====== ========= ========= =======
   peak   111.13 mW 90.86 mW  100%
   exact  90.93 mW  81.15 mW  89.3%
   bist0  52.39 mW  47.82 mW  52.6%
   bist1  44.17 mW  39.53 mW  43.5%
   bist2  31.79 mW  27.22 mW  30.0%
   bist3  28.16 mW  23.39 mW  25.7%
   ====== ========= ========= =======

7 Release 2.0
=============

Release 2.0 adds the sixth match lane and its bank (u_bank5), so the
design holds eleven SRAMs. The figures below are those of run signoff-10,
the release record of the six-lane layout, which gave SIGNOFF PASS. make
power-record read the folder build/signoff-record/jb2_chip that make
signoff-record wrote in the layout's build (POWER_SIGNOFF), with that
build's synthesized netlist. The power check's window is 182,786 to
186,709 ns of the workload, again 462.9 core_clk cycles at the typical
corner, and its peak component finds 32 candidates in each of the six
banks (runs/bench.rst, section 2). The bad case of the target
(power_record_garbled_power) stopped the record as it must. Every group
agrees with sign-off's own figure within 0.01 mW, and the record needed
no change for six lanes. The report gave these lines::

  PASS  power        6 of 6 items passed, 656 s
  99.58 mW on the run test=workload, mode func, corner typ_1p20V_25C
  100 % (at least 95), of 161521 pins
  note: activity is counted from 182786 to 186709 ns of the run's 455428

7.1 Groups
----------

The peak window draws 99.58 mW, 8.72 mW more than release 1.1, as the
table below shows (mW).

.. table:: Peak-window power by group in mW, signoff-9 and signoff-10

   ============= ========= ========== =======
   Group         signoff-9 signoff-10 Change
   ============= ========= ========== =======
   SRAMs         40.32     48.26       +7.94
   registers     20.44     21.46       +1.02
   clock network 17.68     17.42       -0.26
   pads          8.36      8.59        +0.23
   other logic   4.06      3.84        -0.22
   total         90.86     99.58       +8.72
   ============= ========= ========== =======

The specification estimated about 100 mW for six lanes (section 10.3).
Sign-off's IR check of the same run passed at 5.47 mV (0.456%) on VDD and
3.42 mV (0.285%) on VSS against 1.6%.

7.2 Clock network
-----------------

The table below sets the clock network's parts beside those of release
1.1 (section 6), in the same grouping. Rows are rounded, so their sum can
differ from the total by 0.01 mW.

.. table:: Clock network by part in mW, signoff-9 and signoff-10

   ============================== ===== ========= ===== ==========
   Part                           Cells signoff-9 Cells signoff-10
   ============================== ===== ========= ===== ==========
   core_clk trunk and levels 1-4     42      1.30    31       0.98
   core_clk levels 5 and below     2534     10.99  2769      10.97
   core_clk repeaters               139      2.57   136       2.48
   clock gates                      757      1.72   806       1.83
   comp_clk, spi_sclk, jtag_tck     159      1.07   149       1.15
   clock network                   3631     17.67  3891      17.42
   ============================== ===== ========= ===== ==========

The tree holds 260 more cells but draws 0.26 mW less. The 49 more gates
are the sixth lane's (each lane has 49). Levels 5 and below take 235 more
cells for the same power, most of them sg13g2_buf_2 leaves (2,088 buf_2
in the core_clk tree against 1,880), and the trunk and branches above
them draw 0.32 mW less with 11 fewer cells. The tree reaches down to
level 11 on the new outline, where release 1.1's ended at level 10. 4,257
registers take the clock in the window, against 4,058, and the 2,349 quiet
ones among them draw 5.97 mW, against 6.08 mW for 2,284.

7.3 Sixth lane and bank
-----------------------

The specification gives the sixth bank a share of about 8 mW and its lane
about 3 mW (section 10.3). The table below gives what each lane and its
bank draw in the peak window, in mW. A lane's registers and bank are
found by instance name (u_core.u_search.g_lane[N]). Its clock cells are
those whose every sink lies in the lane (242 to 339 cells a lane, 49 of
them gates), and its other logic is the cells whose fan-out reaches only
the lane's registers and bank. This split was read once from the instance
table for this record and is not part of make power-record.

.. table:: Power by lane in mW, signoff-10

   ==== ==== ========= =========== ===== =====
   Lane Bank Registers Other logic Clock Lane
   ==== ==== ========= =========== ===== =====
   0    7.94      1.11        0.28  1.17  2.56
   1    7.94      1.11        0.28  0.78  2.16
   2    7.94      1.14        0.30  0.70  2.13
   3    7.94      1.12        0.28  0.58  1.98
   4    7.95      1.04        0.28  0.60  1.92
   5    8.15      0.94        0.28  0.99  2.21
   ==== ==== ========= =========== ===== =====

The Lane column leaves out the bank. Lane 5 and u_bank5 draw 10.36 mW
together, within the 11 mW of their shares. The bank is 0.15 mW over its
share, and the lane is 0.79 mW under. The window rises by 8.72 mW only,
because the rest of the chip draws 1.65 mW less than release 1.1, as the
table below shows (mW).

.. table:: Peak-window power without lane 5 and u_bank5 in mW

   ============================ ========= ========== =======
   Group                        signoff-9 signoff-10 Change
   ============================ ========= ========== =======
   SRAMs other than u_bank5     40.32     40.11       -0.21
   registers                    20.44     20.52       +0.08
   clock network                17.68     16.43       -1.25
   pads                         8.36      8.59        +0.23
   other logic                  4.06      3.56        -0.50
   total                        90.86     89.21       -1.65
   ============================ ========= ========== =======

u_bank5 draws 0.21 mW more than each of banks 0 to 4 because it is read in
every cycle of the window. Its clock pin toggles at the full rate and
A_MEN and A_REN stay high throughout, while banks 0 to 4 pause for 4 of
the 463 cycles (clock and enables at 99.14%). The figures fit a read
energy weighed by the clock rate and by the duties of A_MEN and A_REN
taken as independent, since 0.99136 cubed is 0.9743 and 7.9246 over
8.1331 mW of internal power is 0.9744. The two enables only repeat the
pause of the clock, so of the 0.21 mW, 0.07 mW is the pause and 0.14 mW
is that weighting, which puts banks 0 to 4 low by as much. A bank read in
every cycle costs 8.15 mW, 2% over the share.

The clock network outside lane 5 draws 1.25 mW less. The tree was built
anew on the larger outline, its branches above level 5 draw 0.32 mW less
(section 7.2), the repeaters 0.09 mW less, and levels 5 and below carry
the sixth lane's leaves for the same power as release 1.1's five. Other
logic outside lane 5 draws 0.50 mW less. Since release 1.1's instance
table is not kept in this build, that fall cannot be traced to a unit,
and it is left unexplained. The new cases change the data in every bank
and the code that the coder writes. The 0.23 mW of the pads is taken to
be the code output's data pads, because code_clk's pad alone draws 7.15
mW and toggles at a fixed rate, but release 1.1's pads were not read one
by one. The ten SRAMs that release 1.1 also has draw 0.21 mW less. A
pause of 4 cycles moves a bank by 0.21 mW in this check, so one bank more
pausing in the window would account for it, but release 1.1's SRAMs were
not read one by one either.

7.4 Other windows
-----------------

make power-runs ran sign-off's power check for the six windows on the
six-lane layout, one run at a time with four cores each (190 to 340 s a
run, 30 minutes in all). The peak run gave the 99.58 mW of the release
record. The table below sets each window beside release 1.1, in mW. Every
run annotated all 161,521 pins and ran core_clk at 8.474 ns.

.. table:: Power by window in mW, signoff-9 and signoff-10

   ====== ========= ========== ====== ===== ===== =======
   Window signoff-9 signoff-10 Change Clock SRAMs Of peak
   ====== ========= ========== ====== ===== ===== =======
   peak   90.86     99.58       +8.72 17.42 48.26 100%
   exact  81.15     88.96       +7.81 14.12 44.31 89.3%
   bist0  47.82     48.00       +0.18  8.99 24.46 48.2%
   bist1  39.53     47.97       +8.44  8.99 24.40 48.2%
   bist2  27.22     27.42       +0.20  8.99  3.93 27.5%
   bist3  23.39     23.59       +0.20  8.93  0.42 23.7%
   ====== ========= ========== ====== ===== ===== =======

The Clock and SRAMs columns are those of signoff-10. The windows are those
of runs/bench.rst, section 2. Group 1 now tests u_bank3 to u_bank5, so it
draws as much as group 0. Three banks under BIST draw 24.40 to 24.46 mW,
so the third bank accounts for about 8.1 mW of the group's 8.44 mW rise.
The exact stream rises by 7.81 mW, about a bank, since its six lanes
search almost without a break, and it stays at 89.3% of the peak window
as in release 1.1. Every other window draws less than the peak, so the
sign-off window and its IR and EM runs stay on it. The target printed
this summary::

  peak  99.58 mW, the sign-off power
  PASS exact 88.96 mW, below the peak window
  PASS bist0 48.00 mW, below the peak window
  PASS bist1 47.97 mW, below the peak window
  PASS bist2 27.42 mW, below the peak window
  PASS bist3 23.59 mW, below the peak window

Groups 0, 2 and 3 test the same SRAMs as in release 1.1 and rise by 0.18
to 0.20 mW each. Since the rise is the same in all three, it presumably
lies in what every BIST window runs (the clock network, the registers and
the pads, about 23 mW of each), but release 1.1 gives only the totals of
these windows, so its cause was not found.

7.5 Not checked
---------------

Release 1.1's instance table and activity are not kept in this build, so
its figures are those of section 6, and the changes outside lane 5 and
u_bank5 could be split by group only, not by unit or net. The fall of
0.50 mW in other logic and the rise in the pads and in BIST groups 0, 2
and 3 are therefore not explained. The split by lane rests on instance
names and on fan-out, and the 5.58 mW of clock cells and 1.39 mW of
logic that serve more than one unit are left unshared. The power check
weighs an SRAM's read energy by its two enables as if they were
independent, which puts banks 0 to 4 about 0.14 mW low each in this
window, and that was inferred from the figures only. The record and the runs
cover the typical corner, and glitch power is left out. The decode
streams were not measured, and the BIST runs use the functional mode's
constraints, as in section 4.
