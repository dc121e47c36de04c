==========================================
Run record: synchronizer stages
==========================================

1 Run
=====

In the release 3.1 layout the stages of seven synchronizers stand more
than 20 um apart, from Q pin to D pin, and those of u_resets.u_sync_core_dp
466 um apart (integration notes, section 6.2). Run sync-stages builds the
RTL of release 3.1 to the routed database with the placement of the
specification, section 9.3, at commit 3d85298::

   make place check-floorplan cts route ECO_BASE= THREADS=4

Run sync-stages-base builds the same RTL with the flow of commit cc8d56a,
the one before the change, in a build folder of its own and with the same
command without check-floorplan. Both runs start from an empty build
folder, and their synthesized netlists are the same file.

2 Cause and fix
===============

Global placement puts each stage where its own connections pull it, and
nothing in the flow held the two stages of a bit together. In the placement
of sync-stages-base the stages of u_tap.u_status_sync stand 638 um apart.
In sync-stages, timing-driven placement had put a buffer on each bit of
that synchronizer between its stages, which also broke the direct wire
that char/settle.tcl times.

After global placement, flow/global_place.tcl now removes such buffers,
lays out every synchronizer as one block with a bit to a row and the
stages from west to east, centred on its last stages, and marks the stages
FIRM. The spare groups are placed around them, and every later detailed
placement leaves them alone. flow/check_floorplan.tcl checks the 17
synchronizers of the specification's table with their bits, the 20 um
rule and the direct wire. The bad case floorplan_sync_apart moves the
second stage of u_resets.u_sync_core by 100 um, and the check fails on it::

   FAIL  u_core.u_resets.u_sync_core has 103.0 um from Q to D, over 20.0 um
   CHECK FAIL: 1 problems

The bad case floorplan_sync_missing renames u_resets.u_sync_core_dp, so
that one synchronizer of the table is not found::

   FAIL  synchronizer u_core.u_resets.u_sync_core_dp is not found
   CHECK FAIL: 1 problems

The first check of sync-stages, before the buffers were removed, failed on
u_tap.u_status_sync as it should::

   FAIL  u_core.u_tap.u_status_sync.stage2\[0\]$_DFF_PN0_ does not take its D from the Q of u_core.u_tap.u_status_sync.stage1\[0\]$_DFF_PN0_

3 Results
=========

The table below gives the longest distance from Q pin to D pin over the
bits of each synchronizer. Release 3.1 is read from its final DEF. The
figures of sync-stages are the same in the placed DEF, after the clock
tree, after the repair behind it and in the routed DEF after the ECO.

.. table:: Longest Q to D distance in um

   ================================ =========== ================= ===========
   Synchronizer                     Release 3.1 sync-stages-base, sync-stages
                                                routed
   ================================ =========== ================= ===========
   u_in_queue.u_sync_wr_gray        23.1        17.9              3.0
   u_in_queue.u_sync_rd_gray        25.0        14.1              3.0
   u_out_queue.u_sync_wr_gray       16.9        30.0              3.0
   u_out_queue.u_sync_rd_gray       9.3         10.1              3.0
   u_regs.u_sync_toggle             15.4        3.9               3.0
   u_port_rx.u_sync_controls        31.4        196.9             3.0
   u_port_tx.u_sync_lock            388.4       314.9             3.0
   u_mbist.u_request_sync           19.4        10.8              3.0
   u_mbist.u_comp_request_sync      50.4        166.1             3.0
   u_mbist.u_done_sync              147.3       24.3              3.0
   u_tap.u_status_sync              16.4        638.1             1.3
   u_resets.u_sync_comp_seen        12.3        149.8             3.0
   u_resets.u_sync_core             11.8        3.0               3.0
   u_resets.u_sync_comp             5.3         16.6              3.0
   u_resets.u_sync_core_jtag        3.0         9.9               3.0
   u_resets.u_sync_core_dp          466.4       8.3               3.0
   u_resets.u_sync_comp_dp          14.1        13.3              3.0
   ================================ =========== ================= ===========

The two runs end with the flow's own timing after the ECO, at the slow
corner with the ECO's extraction, as below.

.. table:: Timing after the ECO, slow corner

   ============================== ================= ===========
   Figure                         sync-stages-base  sync-stages
   ============================== ================= ===========
   Setup WNS                      +0.217 ns         +0.253 ns
   Hold WNS                       +0.032 ns         +0.032 ns
   Worst recovery slack           +2.24 ns          +2.19 ns
   Worst max_delay path (8.0 ns)  +2.51 ns          +2.65 ns
   Hold buffers                   586               628
   Hold buffers on stage nets     5                 0
   ============================== ================= ===========

The worst setup path of both runs is a context memory read into its
register, which the change does not touch. A first stage moves to its
second stage by up to 646 um (u_tap.u_status_sync), and the crossing paths
into the first stages keep at least 5.3 ns of slack against their 8.0 ns
bound.

char/settle.tcl on the routed DEF of sync-stages, with the ECO's
extraction instead of sign-off's parasitics, gives a settling time of
7.037 ns for u_resets.u_sync_core_dp, against 6.051 ns for release 3.1 with
sign-off's parasitics. The settling time of every core_clk synchronizer is
between 6.94 and 7.06 ns, and the wire between the stages adds at most
1.1 ps. The figures are estimates until the MTBF is computed from the
sign-off SPEF.

4 Open points
=============

- The layout was not finished, and neither the sign-off command nor the
  MTBF from the sign-off SPEF was run on it.
- sync-stages has 42 hold buffers more than sync-stages-base, none of them
  on a synchronizer net. The cause was not analysed.
- Synthesis now maps u_port_tx.u_sync_lock.stage2 to a flip-flop of drive
  strength 2 (sg13g2_sdfrbpq_2 after the scan swap) in both runs, where
  release 3.1 has sg13g2_sdfrbpq_1. Every first stage is still an
  sg13g2_sdfrbpq_1 or, in the TAP, an sg13g2_dfrbpq_1. The release 3.2
  layout (signoff-15) has sg13g2_sdfrbpq_1 there, from synthesis on, so
  drive 2 belongs to these two builds alone (runs/traces-3.2.rst,
  section 5).
- Nothing keeps the repair steps from resizing a stage. A larger stage
  would overlap its neighbour, which check_placement refuses at that step
  or, for the ECO, in the finish step. No stage was resized in sync-stages.
- The floorplan check is written for the placed DEF. On the DEF after the
  clock tree repair its scan chain part fails, since it follows the chains
  through buffers and inverters but not through hold delay cells. Its
  synchronizer part was read from the later DEFs only.
