==========================================
Run record: floorplan and first placement
==========================================

1 Run
=====

This is the first placement of the complete RTL. The tree of commit 7b367da
was exported to a scratch folder and built there with ``make ci-flow
THREADS=8``, which synthesizes, places and checks the chip. Synthesis gave
37,072 cells (8,804 registers) and 0.699 mm2 of cell area. Every stage of the
layout ran, the floorplan check passed, and its rotated-macro case failed as
it must. The layout stages took 8 s together, global placement 4 s of them.
The early sign-off run passed its lock, sdc, constrained and exceptions
checks on the placed DEF.

2 Die and core
==============

The core is sized for the netlist as it stands after the scan swap, with the
SRAMs, at 52% utilization. The die adds 335 um on each side for the core
ring and its clearance, the I/O cell, the bond pad and the seal ring, as
section 12.2 of the specification gives.

.. table:: Die and core

   ============================== ==========================
   Quantity                       Value
   ============================== ==========================
   Synthesized cell area          698,575 um2
   Growth from scan flip-flops    126,906 um2
   SRAM area                      1,467,606 um2
   Core (556 rows)                2,101.92 x 2,101.68 um
   Die                            2,772 x 2,772 um
   Placed utilization             53.23%
   ============================== ==========================

The die is 56 um larger than the 2,716 um of the specification, whose
estimate of 0.7 mm2 holds no scan growth. The placed utilization counts the
1,317 buffers of the scan enable tree, 98 scan link buffers and 563 buffers
from design repair.

3 SRAM strips and channels
==========================

The macros stand in five strips from north to south, as the table below
gives, and each pin edge faces a logic channel. Strips 2 and 3 stand back to
back with 16 um between them, which holds no rows.

.. table:: Macro positions (lower left, um)

   ========================= ====== ========= =========
   Instance                  Orient x         y
   ========================= ====== ========= =========
   lane 0 bank (strip 1)     R0     335.04    2,245.32
   lane 1 bank (strip 1)     R0     1,140.00  2,245.32
   lane 2 bank (strip 2)     MX     335.04    1,621.62
   lane 3 bank (strip 2)     MX     1,140.00  1,621.62
   lane 4 bank (strip 3)     R0     335.04    1,417.50
   lane 5 bank (strip 3)     R0     1,140.00  1,417.50
   u_ctx0 (strip 4)          R0     335.04    824.04
   u_ctx1 (strip 4)          R0     1,040.64  824.04
   u_ctx2 (strip 5)          MX     335.04    336.42
   u_inq (channel A, east)   MX     2,016.96  1,855.98
   u_outq (channel B, east)  MX     2,016.96  1,062.18
   ========================= ====== ========= =========

The free height of 1,072 um is shared 40, 35 and 25% between the channels,
which came out as listed below after the strips were snapped to the rows.
The widest strip is two banks, 1,589 um with the gap between them.

.. table:: Channels

   ======== ========== ============================================
   Channel  Height     Contents
   ======== ========== ============================================
   A        432.36 um  lanes 0 to 3, candidate buffers, parser
   B        373.69 um  lanes 4 and 5, reduction, reference window
   C        267.85 um  coder and MQ coder
   ======== ========== ============================================

4 Pads, grid and scan
=====================

The pad rows are 2,132 um long. The north and east rows hold 23 pads each at
a slot of 92.7 um, the south row 20 at 106.6 um and the west row 6 at
355.3 um, with a filler between every two pads. The supply pads stand in the
slots of section 10.2 of the specification, core_clk is the westmost south
pad, and valid and ready of each port sit mid-edge. The supply nets passed
check_power_grid, and the sign-off placement and grid checks passed on the
DEF with a configuration that also named the pad and bond pad views.

8,743 flip-flops became scan flip-flops and the 61 of the TAP were left out.
The chains hold 697 or 698 flops on core_clk (13.9 to 17.3 mm each), 319 on
comp_clk and 51 on spi_sclk. 98 links over 150 um start with a buffer, and
8,962 scan enables hang on a tree of 1,317 buffers of fanout 8 or less.

5 Timing
========

Timing was read at the slow corner with ideal clocks, the functional
constraints (uncertainty and 5% derates included) and wires estimated from
the placement.

.. table:: Placed timing

   ================================= ==========
   Figure                            Value
   ================================= ==========
   Setup WNS, functional endpoints   -0.298 ns
   Setup TNS, functional endpoints   -0.454 ns
   Worst core_clk path               +0.81 ns
   Setup WNS, all endpoints          -7.795 ns
   Hold WNS, ideal clocks            -0.599 ns
   ================================= ==========

The two failing functional paths run from code_ready to the code_data
registers, which stand beside their pads along 1.9 mm of the east edge.
After the 4.5 ns input delay and 0.80 ns of pad, the enable reaches the far
registers over long wires with slews of about 1.2 ns::

   4.500  4.500 v input external delay
   0.801  5.547 v u_pad_code_ready/p2c (sg13g2_IOPadIn)
   0.892  7.152 v rebuffer14915/Y (sg13g2_inv_1)
   1.350  8.503 ^ _46582_/Y (sg13g2_nor2b_1)
   0.606  9.388 ^ _46584_/Y (sg13g2_o21ai_1)
          -0.298   slack (VIOLATED)

code_data[12] follows at -0.157 ns, and every other functional endpoint
meets. The worst core_clk path is in the MQ coder (chigh[15]). All worse
endpoints are scan data pins (section 7).

6 Changes during the run
========================

Four findings changed the flow before this record. With code_ready at the
south end of the east row, its enable missed by 1.05 ns, so valid and ready
now sit mid-edge. Chains ordered only in bands linked flops that share a
band but lie far apart, so each chain now runs from its scan input to the
nearest flop not yet taken. Even so, a chain could end on a long jump from
an output register, which loaded the code_data[0] output with 0.2 pF, so
long links now start with a buffer. The mesh was tightened for the static
drop.

.. table:: Before and after

   ========================== ================== ========= =========
   Change                     Figure             Before    After
   ========================== ================== ========= =========
   valid and ready mid-edge   functional WNS     -1.047 ns -0.212 ns
   nearest-flop chain order   functional WNS     -0.632 ns -0.045 ns
   scan link buffers          functional WNS     -0.650 ns -0.298 ns
   ========================== ================== ========= =========

Each row was measured on the RTL of its day, so the rows do not follow on
from each other. The mesh was compared at activity 0.5, which puts about
160 mW into the core, as the table below gives.

.. table:: Static drop on VDD at about 160 mW

   ============ ======== ========= ======== ======================
   Mesh pitch   Worst    99th pct  Median   Worst at 90 mW
   ============ ======== ========= ======== ======================
   100 um       5.18%    1.54%     1.24%    2.9%
   50 um        2.59%    0.95%     0.83%    1.46%
   ============ ======== ========= ======== ======================

The worst points are clock gates that still drive their registers without a
tree, such as the coding group's. These are estimates of the flow's own
analysis at the slow corner with ideal clocks, scaled linearly to the 90 mW
peak load, and not sign-off figures. The 100 um row was taken on the netlist
of commit 2c65ef1. The figures stand against the 5.4 mV (0.45%) of the
resistor model in section 12.4 of the specification, which leaves out the
rails, the via stacks and the local load of a clock gate, and against its
100 um mesh pitch. The flow keeps 50 um.

7 Open items
============

The functional constraints do not exclude the scan data pins (SCD), whose
setup check the cell library makes whatever the scan enable. The comp_data
scan inputs then reach the core_clk chains as a comp_clk to core_clk path,
which accounts for the -7.795 ns. The functional and BIST modes need a false
path to those pins that matches nothing before the scan swap.

The committed sign-off configuration names neither the pad cells nor the bond
pad, so its layout checks could not read the placed DEF. Placement and grid
passed with a scratch configuration that added them, and the macros check
was not run. The equivalence job was not proven on the placed netlist. Hold
was not repaired, since the clock tree comes later.

8 Six-lane floorplan of release 2.0
===================================

8.1 Run
-------

Run floorplan-six-lanes took the six-lane netlist of commit fce17c3 through
the flow up to global routing four times with ``make
build/flow/8_global_route.odb THREADS=8``, with one change to the strips
each time. Each try took about nine minutes. Slack is the global route's
estimate after its repair, at the slow corner in the functional mode, and
hold is at the fast corner. Overflow is over the adjusted capacity, and no
try had a gcell edge over its free tracks.

.. table:: Global routes of the six-lane floorplan

   ===== ========================================== ============ ============ ======== ========
   Try   Strips 2 and 3                             Edges over   Tracks over  Setup    Hold
   ===== ========================================== ============ ============ ======== ========
   1     bank 5 east of bank 4, 20.5 um gap, 15.5   1,623        3,440        +0.658   +0.037
         um west margin
   2     as 1 with a 60 um west channel and a 30    1,398        2,354        +0.700   +0.042
         um gap
   3     split: banks 3 and 5 at the core's east    405          942          +0.777   +0.003
         edge, 521 um in the middle
   4     split, banks 3 and 5 40 um inside the      101          285          +0.700   +0.006
         east edge, 481 um in the middle
   ===== ========================================== ============ ============ ======== ========

8.2 Cause and fix
-----------------

With bank 5 east of bank 4, strip 3 is as wide as strip 2 and the two stand
back to back, so the east part of strip 3 that held the lane control and
the parser in release 1.1 is gone and every wire between channels A and B
crosses 411 um of SRAM rows. In try 1, 489 nets had pins on both sides of
the two strips. The lanes, the reduction and the reference window stand
west of the middle, so the router sent those wires through the gap and the
west margin, whose gcells carried about 200 and 85 wires a row against
about 210 and 60 adjusted tracks. The tightest gcell, at (302, 1411) um in
the west margin, was filled to 134% of what detailed routing can take.

Widening the gap and the west margin in try 2 moved the overflow but did
not remove it, since the gap can grow only until the strip holds more than
two banks' width. Splitting the strips in try 3 opens a crossing of 521 um
in the middle of the die, where the placer then puts the reference window
and the lanes' control between the read registers of channels A and B.
Only 228 nets then have pins on both sides. The remaining overflow of try
3 lay in the 15.5 um east margin beside banks 3 and 5, carrying the
code_data wires to the pads beside strip 2 and channel A, and try 4 gives
them a 40 um channel there. Its 101 edges lie mostly along the east edge
beside u_outq, which stands flush with the core.

The router's overflow line of each try gives the gcell edges over the
adjusted capacity and the tracks over it, and says of every try that all
of them have free tracks.

Try 4 took the split strips into release 2.0's floorplan (flow/floorplan.tcl,
the strip_east_channel setting, and the specification, section 9.1). The
placement check takes the SRAM width of each strip instead of its extent,
so that the split strips hold two banks as the five-lane ones did.

8.3 u_outq off the east edge
----------------------------

The review of the six-lane floorplan (doc/design_review.rst, finding S6)
showed that u_outq, flush with the core's east edge, narrowed the east edge
crossing to the 15 um margin beside it, where most of try 4's overflow
stood. Try 5 places u_outq 40 um inside the east edge, in line with banks
3 and 5, on commit 1be833a with the floorplan change on top.

.. table:: Try 4 against try 5

   ============================== ============= =============
   Figure                         Try 4         Try 5
   ============================== ============= =============
   gcell edges over adjusted      101           48
   tracks over adjusted           285           52
   setup, slow corner             +0.700 ns     +0.868 ns
   hold, fast corner              +0.006 ns     +0.010 ns
   tightest gcell                 116%          105%
   ============================== ============= =============

Try 5 is the floorplan of release 2.0.

8.4 Not checked here
--------------------

The tries were judged on the global route's figures and the placement
picture alone. Sign-off's timing, the clock check and the detailed routes
belong to the layouts that followed (runs/signoff-10.rst).
