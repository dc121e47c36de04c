===============================================
Run record: synthesis, constraints, equivalence
===============================================

1 Run
=====

This is the first synthesis of the complete RTL, made to set the number of
match lanes. The tree of commit eea8c5c was exported three times to a scratch
folder, with N_LANES set to 6, 5 and 4 in ``rtl/jb2_pkg.sv`` and nothing else
changed, and each copy was built with the script of ``make synth`` at the
slow corner on four threads. Each build took about 6 s. SYMBOL_BITS (8) and
LANE_BITS (3) were left as they stand, which is exact for five and six lanes
and one bit wider than needed at four.

Cells are counted as the sign-off size check counts them: logic cells are all
cells but buffers, ties, pads and SRAMs. The sign-off size check on the
six-lane netlist gave the same figure as the script's count.

2 Cell counts
=============

The table below gives the counts and areas of the three builds. The cell area
is that of all standard cells, buffers included.

.. table:: Synthesis by number of lanes

   ========================== ========== ========== ==========
   Quantity                   6 lanes    5 lanes    4 lanes
   ========================== ========== ========== ==========
   Logic cells                34,600     32,645     30,563
   Registers                  8,804      8,308      7,812
   Buffers                    2,412      2,343      2,169
   All cells                  37,097     35,072     32,815
   Standard cell area (um2)   698,177    658,548    616,856
   SRAMs                      11         10         9
   SRAM area (um2)            1,467,606  1,317,504  1,167,401
   Estimated clock miss (ns)  0.17       0.22       0.23
   ========================== ========== ========== ==========

A lane costs about 2,000 logic cells (1,955 from six to five, 2,082 from five
to four) and 150,102 um2 of SRAM. The 72 pads add 1,036,800 um2 in every
build.

3 Choice
========

N_LANES = 5 comes nearest to the planned 32,000 cells: 645 cells (2.0%) over,
against 1,437 under at four lanes and 2,600 over at six. The dictionary then
holds 160 symbols, and the worst-case cycle counts are unchanged. This is
the value for ``rtl/jb2_pkg.sv``.

4 Timing estimate
=================

Synthesis estimates every build to miss the clock by about 0.2 ns. Its
estimate for the five-lane build gave 35,072 cells, 8,308 of them
registers, and 3,012,851 um2, and missed the clock of 8.47 ns by 0.22 ns
(the log line stands in tools/README.rst, section 5).

The latest path runs from the spi_cs_n and rst_n gate into the clear of the
falling-edge spi_miso flip-flop. spi_cs_n has 20 ns of input delay against a
rising edge, which leaves half a period to the falling edge. The timing with
ideal clocks and wires by fan-out alone also shows the context write-back
into port B of the context SRAMs 2.4 ns late, 35 gates deep. Both are for
placement and the coding side to judge; the layout's timing is recorded
apart.

5 Faults found and mended
=========================

Synthesis did not carry the reset bounds of the constraints through the
input pad cells. It timed rst_n against the edge of another clock and left
0.7 ns for the path, and a build with a stand-in for the coding side missed
the clock by 1.0 ns on it. The synthesis script now states the bounds again
at the pad outputs, and the same build missed by 0.18 ns.

The first equivalence run was left undecided after 19 minutes, at the MQ
coder's decision bit. The reference holds an x where the 47-entry
probability table is read past its end, and the netlist gives that read one
value. The job now takes such x as any value, and the proof takes about
15 s.

.. table:: Before and after

   ============================== ================= ==================
   Item                           Before            After
   ============================== ================= ==================
   Clock miss, stand-in build     1.0 ns            0.18 ns
   Equivalence, six lanes         no answer, 19 min equivalent, 15 s
   ============================== ================= ==================

6 Checks
========

``make eq`` proved the six-lane netlist equal to the RTL, with every clock
listed and scan_en and test_mode held low. The early sign-off run on that
netlist passed lock, sdc, constrained and exceptions in every mode, and
``--only lock,design`` passed.

The crossings check was run on a netlist written out as an unplaced DEF. It
passed only after the test-mode bypass in ``rtl/jb2_reset_sync.sv`` was made
a kit multiplexer in a scratch copy. From the inferred bypass, synthesis
builds a hazard-free multiplexer whose extra term (stage2 and rst_n) gives
rst_n an arc to about 3,200 clear pins, and the check then takes every such
flip-flop for a synchronizer of rst_n. Until the wrapper changes, the
crossings check fails.

Not checked here: timing after placement, the netlist at four lanes with the
symbol index narrowed to seven bits, and equivalence at five lanes.

7 Constraints and equivalence after scan
========================================

7.1 Run
-------

The tree of commit f066e9d was exported to a scratch folder and built with
``make ci-flow THREADS=4``, once as committed and once with the changes
below, and the equivalence job was run on the synthesized and the placed
netlist. The changes were then checked on the tree of commit 33c9ff6, which
also holds the raised u_inq of the floorplan. Placed timing was read by the
flow's timing script at the slow corner, with ideal clocks and placement
parasitics, once with the constraints of each mode.

7.2 Scan inputs in functional and BIST modes
--------------------------------------------

After the stitch, comp_data[0] to comp_data[11] also drive the scan data pin
(SCD) of the first flip-flop of each core_clk chain, and comp_data[13] that
of the spi_sclk chain. Their input delay is taken against comp_clk, so the
timer saw comp_clk to core_clk and spi_sclk paths with no bound, and placed
the capture at the nearest edges of two unrelated periods:

.. code-block:: text

   u_core.u_coding.u_emit.ring[4][11]$_DFFE_PP_/SCD   7329.19  7336.76  -7.58 (VIOLATED)
   u_core.u_spi.miso$_DFF_NN0_/SCD                      24.14    27.01  -2.87 (VIOLATED)

scan_en is held low in these modes, so nothing is captured from these pins.
func.sdc, which mbist.sdc reads, now bounds them at 8.0 ns with no hold
check, in the same form as every other crossing. A false path would remove
the bound that sign-off requires of every crossing. The exceptions name only
the ports and the capturing clock, so they match nothing before the stitch
and are not read in shift mode, where these are the real scan paths. The
worst of them is the head of the spi_sclk chain at the south edge, 2.5 ns of
wire from its pad on the north edge:

.. code-block:: text

   u_core.u_spi.miso$_DFF_NN0_/SCD                       7.39     7.00   0.39 (MET)

7.3 SPI chain in shift mode
---------------------------

In shift mode both scan paths into spi_miso, the falling-edge flip-flop that
heads chain 13, failed:

.. code-block:: text

   u_core.u_spi.miso$_DFF_NN0_/SCE                      19.34    24.46  -5.12 (VIOLATED)
   u_core.u_spi.miso$_DFF_NN0_/SCD                      19.14    22.51  -3.37 (VIOLATED)

With an even duty cycle the falling edge comes 20 ns after the rising edge,
just as the 20 ns input delay of comp_data[13] and scan_en ends, so no
layout can meet these paths. The chain must start on its falling-edge
flip-flop, because a bit is lost after capture otherwise. The shift
constraints therefore have the tester hold spi_sclk high for 30 ns of the
40 ns cycle, which leaves 10 ns for the pad, the scan enable tree and the
wire. SCE then meets by 4.94 ns and SCD by 6.64 ns. The period and the port
budgets are unchanged.

7.4 Code port
-------------

code_data and code_valid miss by up to 0.42 ns with ideal clocks. The
forwarded code_clk then has its edge at the code_clk pin with no delay,
while the real edge comes about 3.7 ns later, behind the comp_clk input pad
and the code_clk output pad. The constraint is right as it stands, since
the output delay is taken against the generated clock at its pin. The clock
tree was built in a scratch copy and the port was timed with propagated
clocks and placement parasitics, which gave the slack below.

.. table:: Code port slack with a built tree

   ====== ========== ==========
   Corner Setup      Hold
   ====== ========== ==========
   slow   +1.18 ns   +1.61 ns
   fast   +3.02 ns   +0.55 ns
   ====== ========== ==========

In the same build comp_ready met its 2.0 ns output delay by 0.11 ns.

7.5 Equivalence of the placed netlist
-------------------------------------

The placed netlist failed at g_code_data[0].u_pad.c2p, with
u_pad_test_mode.p2c among the inputs of the difference. The equivalence tool
kept every cell that its library marks as a pad cell as a box with a free
output, so scan_en and test_mode, held low at the ports, never reached the
core. Before the stitch the scan pins are tied off and the two designs agree
for any value on them, which is why the synthesized netlist passed. The
job's copy of the pad library now drops that mark, and every pad is read by
its Liberty function in both designs. code_data[13:0] stay compared, since
with test_mode low they carry the code port's own data. A copy of the placed
netlist with one NAND gate changed to a NOR failed the check, as it must.
The results are listed below.

.. table:: Equivalence before and after

   ============= ============================= =============================
   Netlist       Before                        After
   ============= ============================= =============================
   synthesized   equivalent, 12 s, 62 boxes    equivalent, 10 s, 10 boxes
   placed        not equivalent, 40 s          equivalent, 10 s, 10 boxes
   ============= ============================= =============================

The search budget is 600 s, and make stops a run after 900 s.

7.6 Placed timing by mode
-------------------------

The figures below count every endpoint, scan pins included. The first two
columns of slack come from one tree, before and after the changes.

.. table:: Placed setup slack by mode (ns)

   ====== ====== ================ =============== ===============
   Mode   Figure Before, f066e9d  After, f066e9d  After, 33c9ff6
   ====== ====== ================ =============== ===============
   func   WNS    -7.578           -0.418          -0.422
   func   TNS    -94.383          -4.927          -4.095
   shift  WNS    -5.125           +0.586          -0.644
   shift  TNS    -8.496           0.000           -25.482
   mbist  WNS    -7.578           -0.418          -0.422
   mbist  TNS    -94.383          -4.927          -4.095
   ====== ====== ================ =============== ===============

The functional and BIST misses are the code port of section 7.4. At
33c9ff6, shift mode misses on the test-mode reset. rst_n reaches the clear
pins of the MQ coder through the bypass of the reset synchronizers and a
string of 38 buffers in 8.31 ns, against the bound of 8.0 ns. Placement
repairs only the functional mode, in which that path ends at the reset
synchronizers.

7.7 Checks
----------

The early sign-off run passed lock, sdc, constrained and exceptions on the
placed DEF of 33c9ff6, with 25 exceptions that each match a path. Not
checked here: hold, which is repaired after the tree, the sign-off equiv and
crossings checks, and the scan shift simulation with the 30 ns high time of
spi_sclk. Its testbench still changes scan data 10 ns after an even falling
edge.

8 Lane count of the gated netlist
=================================

8.1 Run
-------

Release 1.1's clock gates replaced the enable multiplexers, so the lane
count was chosen again on the gated netlist. The tree of commit 9371111
was exported three times to a scratch folder, with N_LANES set to 4, 5 and
6 in ``rtl/jb2_pkg.sv`` and nothing else changed, and each copy was built
with ``make synth`` (release 1.1's synthesis script, clock gates on banks
of at least four registers). The logic cells were counted by
``signoff run signoff/jb2_chip.toml --only size`` on the four- and six-lane
netlists, and the five-lane figure is that of signoff-9. The size check
counts every cell but buffers, ties, pads and SRAMs.

8.2 Cell counts
---------------

The table below gives the counts of the three gated builds beside the
first synthesis's counts of section 2.

.. table:: Gated synthesis by number of lanes

   ========================== ========== ========== ==========
   Quantity                   6 lanes    5 lanes    4 lanes
   ========================== ========== ========== ==========
   Logic cells, gated         30,186     28,422     26,527
   Logic cells, first build   34,600     32,645     30,563
   Registers                  8,806      8,310      7,814
   Buffers                    1,848      1,750      1,586
   Cells, buffers and ties    32,088     30,256     28,167
   aside from the size check
   Logic area (um2)           653,675    615,524    575,821
   SRAMs                      11         10         9
   SRAM area (um2)            1,467,606  1,317,504  1,167,401
   Inferred clock gates       587        572        557
   ========================== ========== ========== ==========

A lane now costs about 1,800 logic cells (1,764 from five to six, 1,895
from four to five).

8.3 Choice
----------

N_LANES = 6 comes nearest to the planned 32,000 cells: 1,814 cells (5.7%)
under, against 3,578 under at five lanes and 5,473 under at four. The
dictionary then holds 192 symbols in six banks, and the chip has eleven
SRAMs. This is the value of ``rtl/jb2_pkg.sv`` from release 2.0 on.
