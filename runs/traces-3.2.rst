===============================================
Traces of release 3.2: trunk, setup, skew, scan
===============================================

1 Layouts read
==============

Four figures of release 3.2 (run signoff-15, commit 8e4257c) were left
untraced in its record. They were traced from the databases and reports of
three layouts, and nothing was built again. The layouts are listed below.

.. table:: Layouts and files read

   ============ ======= ===================================================
   Layout       Commit  Files read
   ============ ======= ===================================================
   signoff-14   1af7823 final DEF (MD5 d79dd55f...) and sign-off's slow
                        SPEF (MD5 cbd4aa59...), both kept in the
                        build of run mtbf-wire-3.1
   layout-3.2a  05335b4 final DEF, ECO reports and sign-off run in
                        its own build
   signoff-15   8e4257c stage DEFs, reports and own checks of the
                        release build, and its sign-off run
   ============ ======= ===================================================

The files of layout-3.2a's build are not all of one layout. Its sign-off run
read a final DEF whose SHA-256 (fa30df9f...) it records, and it gives
+0.407 ns of setup, +0.026 ns of hold and 940,068 um2 of cells, the figures
of layout-3.2a in runs/README.rst. That DEF has the RTL of 05335b4, the ECO
stage without the hold buffer removal, and synchronizer stages that are
PLACED and up to 450 um from their places in signoff-15, so it is
layout-3.2a. The stage databases from the floorplan to detailed routing,
jb2_chip.place.def and their logs were written again about an hour later
by a run with the synchronizer placement (its stages are FIXED), which
stopped after detailed routing. Only the final and routed DEF, the ECO and
finish reports and the sign-off folder belong to layout-3.2a.

The project's clock and trunk checks were run on the final DEFs of
signoff-14 and layout-3.2a as make check-clock and check-trunk run them
(signoff/checks/clock.tcl and trunk.tcl at the slow corner, in OpenROAD
with 4 threads). They give release 3.1's recorded 3.122 ns insertion delay,
0.333 ns skew and 24.0% trunk figure again. Paths were timed in OpenROAD on
sign-off's own database, Liberty files and slow SPEF of each run, and give
sign-off's slack to 0.1 ps (+0.2420 ns in signoff-15, +0.4067 and
+0.4168 ns in layout-3.2a). Release 3.1 has no sign-off database on disk,
so its paths were timed on the final DEF with sign-off's SPEF.

2 Clock trunk current
=====================

2.1 Cause
---------

The trunk check (signoff/checks/trunk.tcl, run by make check-trunk on
build/flow/jb2_chip.route.def) walks from the core_clk pad through every
net whose only load is a buffer. It charges each net with C x V x f at
1.32 V and 125 MHz, and holds that current against 60% of the technology
LEF's average DC limit on every layer that the net touches, at the width
of the net's rule. Sign-off's command has no electromigration or trunk
check, so this is the only source of the figure.

The tree builder puts one sg13g2_buf_16 (clkbuf_0__00661_) below the root
buffer clock_root, in release 3.1 as in 3.2. The walk therefore passes the
root and counts two nets of the tree as well: _00661_, which feeds that
buffer, and clknet_0__00661_, its output, whose loads are the first
branches. The last net is the one whose figure rose. The check's lines are
below.

.. code-block:: text

   signoff-14   PASS trunk: 5 segments to 2 branching buffers, worst 0.0230 mA on clock_root_in15358 Metal1, 24.0% of its derated limit
   layout-3.2a  PASS trunk: 5 segments to 4 branching buffers, worst 0.0273 mA on clknet_0__00661_ Metal1, 28.5% of its derated limit
   signoff-15   PASS trunk: 5 segments to 4 branching buffers, worst 0.0308 mA on clknet_0__00661_ Metal1, 32.1% of its derated limit

No trunk or tree net has any Metal1 wire. The Metal1 of each net is the
landing of its Via1 on a cell pin. The check takes it at 0.16 um, the
Metal1 width of CTS_NDR_2 and of the layer, which holds 0.096 mA under the
bar, so the whole net current is set against the smallest width on the die
for every net. clknet_0__00661_ has five such landings (the X pin of
clkbuf_0__00661_ and the A pins of its four loads) and 0 um of Metal1.

The current of clknet_0__00661_ grew with its wire. In release 3.1 it
drove clkbuf_1_0_0__00661_ and the clock gate of u_coding over 439 um. The
trees of release 3.2 drive four buffers from it, and in signoff-15 they
lie farther apart. The table below gives each segment's current from the
check and the routed length from the final DEF.

.. table:: Trunk check by segment, mA and percent of the derated limit

   ===================== =============== =============== ===============
   Segment               signoff-14      layout-3.2a     signoff-15
   ===================== =============== =============== ===============
   clock_channel_in      0.0134, 14.0%   0.0135, 14.0%   0.0135, 14.0%
   clock_turn_in         0.0171, 17.8%   0.0146, 15.2%   0.0146, 15.2%
   clock_root_in         0.0230, 24.0%   0.0215, 22.4%   0.0217, 22.6%
   _00661_               0.0103, 10.8%   0.0103, 10.8%   0.0047, 4.9%
   clknet_0__00661_      0.0128, 13.4%   0.0273, 28.5%   0.0308, 32.1%
   its loads             2               4               4
   its length            439 um          732 um          990 um
   its capacitance       78 fF           165 fF          187 fF
   ===================== =============== =============== ===============

The capacitance is the check's current divided by 1.32 V and 125 MHz.
clknet_0__00661_ of signoff-15 runs 602 um on Metal5, 385 um on Metal4 and
3 um on Metal3 under CTS_NDR_2.

2.2 Flow step
-------------

The net is made by the clock tree stage (flow/clock_tree.tcl), which
routes tree nets on clock_layers (Metal2 to Metal5) with the same rule in
both releases. The rule, the router's layers and the ECO play no part.
Every one of the 3,785 clock nets of signoff-15 is the same in
9_detail_route.def and in jb2_chip.route.def, so the ECO stage, the hold
buffer removal included, routed no clock net again.

2.3 Trunk plan
--------------

The trunk plan of specification sections 11.1 and 12.8 holds. The three
sg13g2_buf_16 stand in channel C and channel B as planned (clock_root at
1,385.28, 1,228.50 um in every layout), and their nets run on Metal5 and
TopMetal1 except for the via stacks at their pins (0.2 um of Metal4 on
clock_channel_in). Their currents of 0.0135 to 0.0217 mA are those of
release 3.1 and within the 0.08 mA that section 12.8 estimates for the
whole trunk. The figure of 32.1% belongs to the first net of the tree,
which the check counts because its loads are the first buffers that
branch.

2.4 Layout change
-----------------

None is needed, since 32.1% is far under the bar. The figure moves with
the tree builder's top level, not with the trunk. Specification section
11.1 ends the trunk at the first buffer that branches, which is
clkbuf_0__00661_, and on that reading the worst trunk segment of
signoff-15 is clock_root_in at 22.6%. The check counts one net more, the
output of that buffer. Either reading passes, and the next mask set needs
no layout change for it.

3 Setup slack from layout-3.2a to signoff-15
=============================================

3.1 Worst path of layout-3.2a
-----------------------------

The worst setup path of layout-3.2a was not the one that runs/signoff-15.rst
section 3 and runs/README.rst name. Sign-off's slack items of the run give
these lines.

.. code-block:: text

   setup/func/slow_1p08V_125C     0.40671 ns, u_ctx2.u_sram/B_DOUT[28] to u_ctx2.rdata_b[28]$_DFF_P_/D
   recovery/func/slow_1p08V_125C  2.4787 ns, u_resets.u_sync_core_dp.stage2$_DFF_PN0_/Q to u_parser.half$_DFFE_PN0P_/RESET_B

The path from u_resets.u_sync_core_dp's second stage to the parser's half
register is a recovery check at +2.479 ns. It stands first in setup.rpt
only because that report lists the asynchronous group first. The worst
setup path of layout-3.2a was u_ctx2's read into rdata_b[28], and u_ctx1's
read into rdata_b[13] followed at +0.417 ns. The context SRAM reads were
already the worst paths, and the fall of 0.165 ns is from u_ctx2's read
in layout-3.2a to u_ctx1's in signoff-15.

3.2 The u_ctx1 read
-------------------

The table below takes the same path (u_ctx1.u_sram/B_DOUT[0] into
u_ctx1.rdata_b[0], func, slow corner) through the three layouts. Clock
buffers are counted from clkbuf_0__00661_ to the last buffer before the
pin.

.. table:: u_ctx1 read into rdata_b[0], ns

   ================================= ========== =========== ==========
   Item                              signoff-14 layout-3.2a signoff-15
   ================================= ========== =========== ==========
   B_CLK arrival, late               3.108      3.009       2.970
   buffers to u_ctx1.u_gate_b        13         14          11
   SRAM clock to B_DOUT[0]           6.939      6.935       6.935
   wire and pin to D                 0.000      0.000       0.000
   rdata_b[0]/CLK arrival, early     2.817      2.800       2.542
   buffers to the capture leaf       14         16          12
   clock reconvergence pessimism     0.192      0.168       0.166
   library setup time                0.315      0.313       0.311
   slack                             +0.397     +0.461      +0.242
   ================================= ========== =========== ==========

From layout-3.2a to signoff-15 the slack fell by 0.219 ns. The capture
register's clock arrives 0.258 ns earlier and the SRAM's only 0.040 ns
earlier. The SRAM's clock to output, the wire and the setup time change by
less than 3 ps. The two clocks part at clkbuf_0__00661_ in both layouts, so
almost none of their difference is taken back as pessimism.

3.3 Cause
---------

The cause is the clock tree, built again with unchanged settings on a
placement that differs only at the synchronizers. Between the final DEFs
of layout-3.2a and signoff-15, 9,106 of 10,224 registers keep their place
and 99% move 11.5 um or less. All but one of the 73 that move over 20 um
are synchronizer stages, which the FIRM placement moved by up to 450 um.
u_ctx1.u_sram, rdata_b[0] and u_gate_b stand at the same places in both.
The tree builder clustered that sink set differently from the first level
down. clkbuf_0__00661_ moved from 1,620.48, 1,379.70 um to 1,401.60,
1,285.20 um, the capture register's branch lost four buffers and the
SRAM's gate lost three.

The hold buffer removal has no part in it. The path holds no hold buffer,
its data wire is 0.1 ps, and no clock net changed in the ECO stage
(section 2.2). The FIRM cells act only through the tree that was built on
them.

3.4 Layout change
-----------------

None is needed for slack of +0.242 ns. The read of each context SRAM is
the worst path of both layouts of release 3.2 and turns on how the tree
builder splits its top levels, which moves it by 0.2 ns between two
almost equal placements. For the next mask set, the clock tree stage can
build each context SRAM's read registers and its clock gate as one
cluster, so that launch and capture share their branch down to the leaf.

4 Clock skew
============

4.1 Extremes
------------

make check-clock (signoff/checks.mk, signoff/checks/clock.tcl) gives the
spread of core_clk arrivals at every register and SRAM clock pin at each
corner, with the derates removed. Its sinks at the two extremes are given
below for the slow corner, in the late analysis that sets the skew.

.. table:: Extreme sinks of core_clk, slow corner, ns

   =========== ======================================= ===== ======================================= ===== =====
   Layout      Latest sink                             Time  Earliest sink                           Time  Skew
   =========== ======================================= ===== ======================================= ===== =====
   signoff-14  g_lane[0].u_lane.probe_end[3]           3.122 g_lane[4] bank u_sram/A_CLK             2.789 0.333
   layout-3.2a g_lane[0].u_lane.best_slot[4]           3.094 g_lane[0] bank u_sram/A_CLK             2.804 0.290
   signoff-15  u_ctx1.u_collar_a.data                  2.918 g_lane[0] bank u_sram/A_CLK             2.487 0.431
   =========== ======================================= ===== ======================================= ===== =====

The flow's own report after the ECO (reports/eco.clocks.txt, derates off)
gives a core_clk spread of 0.338 ns for layout-3.2a and 0.476 ns for
signoff-15. Sign-off records a clock_skew_ns figure of 0.656 and
0.690 ns, to which the limits give no bar.

4.2 Cause
---------

The earliest sink is a lane bank's clock pin in every layout. It hangs
directly on the bank's RTL clock gate, with no buffer below the gate. In
signoff-15 lane 0's bank is reached through 10 buffers from
clkbuf_0__00661_ on, against 14 in layout-3.2a, and its A_CLK comes
0.317 ns earlier. The latest sinks are registers behind an inferred clock gate with
a tree buffer of their own below it. In signoff-15 u_ctx1.u_collar_a.data
takes clockgate$_469 (0.159 ns) and clkbuf_0__01377_ (0.162 ns) after the
leaf clkbuf_leaf_92__00661_, which the clock reaches at 2.596 ns, against
2.291 ns at lane 0's leaf (clkbuf_leaf_65__00661_). That sink came 0.056 ns earlier than in
layout-3.2a. The new extremes are therefore set by the same rebuilt tree
as in section 3. The shallower branch to lane 0's bank gave most of the
rise, and the two leaves that end the spread differ by 0.304 ns.

4.3 Layout change
-----------------

None is needed, since 0.431 ns is within the 0.7 ns limit. The tree
builder is given a skew bound of 0.2 ns (tree_max_skew) for each tree that
it builds. The routed spread across the gates and the trees below them is
wider, and it was not traced to the builder's steps (section 7). For the next mask set, the SRAM clock pins and the
registers behind inferred gates are the two kinds of sink to balance
against each other.

5 Second stage of u_port_tx.u_sync_lock
=======================================

5.1 Master
----------

In every layout of release 3.2 u_port_tx.u_sync_lock.stage2 is an
sg13g2_sdfrbpq_1, not an sg13g2_sdfrbpq_2. Synthesis maps it to
sg13g2_dfrbpq_1 (build/synth/jb2_chip.v of signoff-15), the scan swap
(flow/scan_swap.tcl) makes it sg13g2_sdfrbpq_1, and no later stage resizes
it. The table below gives its master by stage.

.. table:: Master of u_port_tx.u_sync_lock.stage2

   ================================ ====================================
   Database                         Master
   ================================ ====================================
   synthesized netlist, signoff-15  sg13g2_dfrbpq_1
   1_floorplan.def, signoff-15      sg13g2_dfrbpq_1
   2_scan_swap.def to final DEF     sg13g2_sdfrbpq_1
   final DEF, layout-3.2a           sg13g2_sdfrbpq_1
   final DEF, signoff-14            sg13g2_sdfrbpq_1
   ================================ ====================================

Drive 2 was seen in run sync-stages (runs/sync_stages.rst section 4), a
build of release 3.1's RTL with the synchronizer placement. That build is
no longer on disk, so the cause there was not traced. The integration
notes (section 6.2) give drive 2 for release 3.2, and that sentence does
not hold for the release netlist.

5.2 Chain and scan rule
-----------------------

The stage is stitched into chain 12 (comp_clk). Its SCD takes stage1's Q,
the same net as its D, and its Q feeds the SCD of u_port_tx.slot0_full.
stage1 in turn takes its SCD from u_out_queue.fetch_landed. Both stages
take scan_en_net_1316 on SCE and are clocked by the comp_clk leaf
clknet_leaf_30_comp_clk_tap15352. This meets the scan rule of
specification section 8.1 (every functional flip-flop outside the TAP is
a scan flip-flop on a chain, and no chain ends on a first stage) and the
stage rule of section 9.3 (stage1's Q drives stage2's D with no cell
between them). The stage1 net carries the SCD pin as a second load, which
the MTBF runs read from the SPEF with the rest of the stage wire.

5.3 Crossings check
-------------------

Sign-off's crossings check sees the stage's crossing. Its table
(crossings/crossings.tsv of signoff-15) has u_regs.bist_lock (core_clk) to
u_port_tx.u_sync_lock.stage1 (comp_clk) in func, shift and mbist, under
the synchronizer entry of u_regs.bist_lock, and rst_n to both stages in
shift. It judges structure only, and it takes scan_en as 0, so it does not
follow the chain through the stages. The master of the second stage does
not enter it.

5.4 Layout change
-----------------

None is needed. The integration notes section 6.2 and
runs/sync_stages.rst should give sg13g2_sdfrbpq_1 for this stage in
release 3.2. Specification section 13.1 says that sg13g2_dfrbpq_1 is the
master of the synchronizer first stages, which holds only for the TAP's
u_status_sync, since every core first stage is an sg13g2_sdfrbpq_1.

6 Input to the next mask set
============================

The findings are summed up below.

.. table:: Causes and the layout change that each calls for

   ========================= =============================================== =================================
   Figure                    Cause                                           Layout change
   ========================= =============================================== =================================
   trunk 24.0% to 32.1%      first tree net (clknet_0__00661_) counted by    none; the trunk itself is at
                             the check, four loads over 990 um, whole        22.6%
                             current set against a 0.16 um Metal1 landing
   setup +0.407 to +0.242 ns tree rebuilt on a placement that moved only     none for 3.2.1; next mask set
                             the synchronizer stages, capture clock of       can cluster each context SRAM's
                             u_ctx1.rdata_b 0.258 ns earlier                 read registers with its gate
   skew 0.333 to 0.431 ns    same rebuilt tree, lane 0 bank's branch four    none; balance SRAM pins against
                             buffers shorter                                 inferred-gate registers next time
   u_sync_lock stage 2       sg13g2_sdfrbpq_1 in release 3.2, drive 2 only   none; correct integration notes
                             in the sync-stages scratch build                section 6.2
   ========================= =============================================== =================================

7 Not checked
=============

- Release 3.1's paths were timed on its final DEF, since its sign-off
  database is gone. Its worst path (lane 5's next_valid, about +0.29 ns)
  agrees with signoff-14's +0.295 ns, and the figures of the table in
  section 3.2 for signoff-14 rest on that reading.
- The tree builder's own log of layout-3.2a was written over (section 1),
  so the clustering of the two trees was compared only through the
  finished trees, not through the builder's steps.
- The sync-stages build is not on disk, so its drive 2 mapping of
  u_sync_lock's second stage was not reproduced.
- In the logs of every trunk check read here, one line of segment 4 is
  garbled ("segment 4 c segment 4 clknet_0__00661_ Via3"), where the
  output of the extraction and the report meet. The verdict line and the
  figures are whole.
