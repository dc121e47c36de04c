==========================================
Run record: netlist simulations
==========================================

1 Run
=====

The scan shift simulation, the memory BIST simulation and the reset check
were run on the placed six-lane netlist of release 2.0. ``make place
THREADS=3`` built it from the RTL of commit fce17c3 in the worktree's own
build folder, and the three targets ran with the benches of commit fd72c58::

   make netlist-sims SIM_NETLIST=build/flow/jb2_chip.place.v

The simulator was held to three threads from the make command line. The
chains file was build/flow/reports/scan_chains.txt of the
same placement. The netlist has SHA-256 29ebf26a...88647 in every log.
Every run is four-state and zero-delay, starts from an unknown state and
uses the kit's cell, pad and SRAM functional models. The results are listed
below.

.. table:: Results on the placed six-lane netlist

   ========== ============================================= ========== ========
   Target     Runs                                          Wall time  Result
   ========== ============================================= ========== ========
   scan-sim   14 chains, then the cut chain                 2 s        pass
   bist-sim   clean and 16 faults, then the blind collar    12 s       pass
   reset-x    RTL, netlist, then the unreset interrupt      1 s        pass
   ========== ============================================= ========== ========

In each target the bad input failed as it must, with the bench's own FAIL
line. The lines of the make run were::

   PASS scan-sim: 14 chains, 1098 bits shifted in each direction around one capture
   bad input scan_cut_chain fails as it must: FAIL scan-sim: 2 failed checks
   PASS bist-sim: all ports pass clean, and 16 planted faults each set exactly their own fail bit, at 6 lanes
   bad input bist_blind_collar fails as it must: FAIL bist-sim: 1 failed checks
   PASS reset-x on RTL: no control output unknown in 11.3 us after reset, 2268 changes judged
   PASS reset-x on jb2_chip.place.v: no control output unknown in 11.3 us after reset, 2268 changes judged
   bad input reset_x_irq_unreset fails as it must: FAIL reset-x on reset_x_irq_unreset.v: 2264 failed checks

2 Scan shift
============

The bench and its method are those of section 6.2. The placement stitches
8,745 flip-flops into 14 chains, 496 more than at five lanes. Each chain's
measured delay equals the flop count of the stitch report.

.. table:: Chains at six lanes

   ======== ========= ======== ========== ================== ===============
   Chain    Clock     Report   Measured   Changed by capture Wrong after it
   ======== ========= ======== ========== ================== ===============
   0 to 8   core_clk  698      698        308 to 375         0
   9 to 11  core_clk  697      697        364 to 383         0
   12       comp_clk  321      321        158                0
   13       spi_sclk  51       51         26                 0
   ======== ========= ======== ========== ================== ===============

The bad input cuts chain 12 at the comp_ready flop::

   chain 12: no delay carries the first shift through
   chain 12: 399 bits of the second shift differ after capture
   FAIL scan-sim: 2 failed checks

3 Memory BIST
=============

At six lanes the bench starts the four groups of the testbench's power
windows, which cover all eleven SRAMs and their sixteen ports, and plants a
fault in each port. The bench now also fails unless a fault was planted in
all sixteen ports. Built with N_LANES = 5 against this netlist, it stops
with ``faults were planted in 15 of the 16 ports``.

.. table:: BIST groups at six lanes

   ================= =============== ============ ==================
   Group             MBIST_CTRL      Time         Ports
   ================= =============== ============ ==================
   low banks         0x007           47.0 us      0 to 2
   high banks        0x038           47.0 us      3 to 5
   context memories  0x1C0           90.7 us      6 to 11
   queues            0x600           72.3 us      12 to 15
   ================= =============== ============ ==================

Every port passed clean. Each planted fault set its own fail bit and no
other. Bank 5's fault (bit 63 of u_bank5's A_DOUT stuck at 1) was reported
as bank 5's::

   fault in port 4, high banks: 47.0 us, fail bits 0x0010, expected 0x0010
   fault in port 5, high banks: 47.1 us, fail bits 0x0020, expected 0x0020

The bad input ties bank 0's sticky fail flop to 0, as before::

   fault in port 0, low banks: 47.0 us, fail bits 0x0000, expected 0x0001
   FAIL bist-sim: 1 failed checks

4 Reset check
=============

The bench and its bad input are those of section 6.4. No control output was
unknown on the RTL or on the netlist in the 11.3 us after reset, in which
2,268 changes were judged. The bad input gave::

   unknown control output at 132.0 ns: comp_ready 0 code_valid 0 irq x ...
   FAIL reset-x on reset_x_irq_unreset.v: 2264 failed checks

The testbench's resets run also passed at six lanes, in sign-off's bench
check of run fn-6-lanes (runs/bench.rst).

5 Not run
=========

The three simulations ran on the placed netlist, not on a routed one, since
this build stopped at placement. The placement's timing report, with ideal
clocks, shows the code_data outputs short by up to 0.813 ns. That is the
layout's to close and does not touch these zero-delay runs. The faults are
stuck read data bits, one a port, and address and write faults are not
planted. The simulations take no SDF.

6 Release 1.0 at five lanes
===========================

6.1 Run
-------

The scan shift simulation, the memory BIST simulation and the reset check
were run on the placed netlist at five lanes. The tree of commit f066e9d was
exported to a scratch folder with the benches and make rules of this record,
``make place THREADS=4`` built the netlist, and the three targets ran with
``SIM_NETLIST=build/flow/jb2_chip.place.v``. Every run is four-state and
zero-delay, starts from an unknown state and uses the kit's cell, pad and
SRAM functional models. tools/README.rst names the simulator. The results
are listed below.

.. table:: Results on the placed netlist

   ========== ============================================= ========== ========
   Target     Runs                                          Wall time  Result
   ========== ============================================= ========== ========
   scan-sim   14 chains, then the cut chain                 2.8 s      pass
   bist-sim   clean and 15 faults, then the blind collar    11.1 s     pass
   reset-x    RTL, netlist, then the unreset interrupt      2.6 s      pass
   ========== ============================================= ========== ========

In each target the bad input failed as it must, with the bench's own FAIL
line.

6.2 Scan shift
--------------

With test_mode and scan_en high, core_clk, comp_clk and spi_sclk run in
phase at 40 ns, rst_n is held high and jtag_trst_n low. 1,057 random bits
are shifted into every chain from the comp_data pins. Each chain's delay is
found as the shortest one at which every bit on its code_data pin equals the
bit shifted in, and it must equal the flop count of the stitch report. One
capture cycle with scan_en low follows, then a second shift of new bits,
which must come out delayed by exactly the chain's length. The table below
gives the figures.

.. table:: Chains

   ======== ========= ======== ========== ================== ===============
   Chain    Clock     Report   Measured   Changed by capture Wrong after it
   ======== ========= ======== ========== ================== ===============
   0 to 4   core_clk  657      657        304 to 352         0
   5 to 11  core_clk  656      656        302 to 360         0
   12       comp_clk  321      321        159                0
   13       spi_sclk  51       51         22                 0
   ======== ========= ======== ========== ================== ===============

A chain whose capture changed no bit fails, since scan_en would then not
have fallen at its flops. The bad input ties the scan input of the
comp_ready flop low, which cuts chain 12::

   chain 12: no delay carries the first shift through
   chain 12: 370 bits of the second shift differ after capture
   FAIL scan-sim: 2 failed checks

6.3 Memory BIST
---------------

The bench resets the chip, reads IDCODE and starts each group through
MBIST_CTRL, polling MBIST_STATUS until done. Each group is first run clean.
Then one read data bit of one port is stuck at 0 or 1 on the SRAM model's
output, and that port's group is run again. Its fail bits must hold that
port's bit alone. The group times below are from the start to the first
status read with done set.

.. table:: BIST groups

   ================= =============== ============ ==================
   Group             MBIST_CTRL      Time         Ports
   ================= =============== ============ ==================
   low banks         0x007           47.0 us      0 to 2
   high banks        0x018           47.0 us      3, 4
   context memories  0x1C0           90.7 us      6 to 11
   queues            0x600           72.3 us      12 to 15
   ================= =============== ============ ==================

All fifteen ports of the five-lane chip pass clean, and each planted fault
set its own fail bit and no other, the two comp_clk ports (u_inq A, 12, and
u_outq B, 15) included. comp_valid is held high throughout, and comp_ready
and code_valid stayed low. The bad input ties the sticky fail flop of bank
0's collar to 0::

   fault in port 0, low banks: fail bits 0x0000, expected 0x0001
   FAIL bist-sim: 1 failed checks

6.4 Reset check
---------------

rst_n and jtag_trst_n are asserted together for their minimum length of
100 ns, with core_clk, comp_clk and jtag_tck running and spi_cs_n high.
From their release every change of comp_ready, code_valid, irq, spi_miso,
jtag_tdo and code_clk is judged for 11.3 us, which includes an IDCODE read
that drives jtag_tdo. No level was unknown on the RTL or on the netlist. The
bad input takes the reset off the status and enable flops of interrupt bit
0, each of which then holds the other's product unknown::

   unknown control output at 132.0 ns: comp_ready 0 code_valid 0 irq x ...
   FAIL reset-x on reset_x_irq_unreset.v: 2264 failed checks

6.5 Changes during the run
--------------------------

The first BIST bench named all six banks and ran each fault as a separate
simulation. At five lanes it no longer elaborated, because bank 5 does not
exist (``u_core.u_search.g_lane[5].u_lane.u_bank.u_sram is not declared``).
The faults of banks 4 and 5 now stand in branches on N_LANES, the bank
groups are cut to the banks present, and every case runs in one simulation.

The first bad input of the reset check took the reset off PORT_EN alone,
and the check passed it. PORT_EN is cleared in every cycle in which the
datapath reset reads as busy, which it does after rst_n until the comp_clk
side has left reset, so comp_ready became known within a few cycles. The
bad input now takes two flops whose unknown values hold each other.

.. table:: Before and after

   ======================== ===================== =========== ==========
   Change                   Figure                Before      After
   ======================== ===================== =========== ==========
   BIST cases in one run    netlist-sims, wall    21.8 s      16.5 s
   two unreset flops        reset-x bad input     passed      failed
   ======================== ===================== =========== ==========

The two wall times were taken at six and at five lanes.

6.6 Not run
-----------

The flow had no routed netlist yet, so none of the three ran on the final
netlist in this run. They ran on it later, on the hand-off netlist
build/views/jb2_chip.v of the release build (runs/handoff.rst). A trial routing of the six-lane placement from a scratch build,
written out as Verilog, passed all three with the earlier benches, which
shows that the clock tree buffers do not disturb them. It is not the flow's
routed netlist. The simulations are zero-delay and take no SDF, so shift
and capture timing rest on the shift mode's static timing alone. The BIST
faults are stuck read data bits, one a port. Address and write faults are
not planted. The bench does not set PORT_EN, so comp_ready is low before
BIST entry as well, and the testbench's BIST run covers the lock with the
port open.
