==========================================
Run record: clock tree built for power
==========================================

1 Cause
=======

Release 1.0 spent 24.50 mW of its 111.13 mW peak-window power in the clock
network (sign-off's power check of run signoff-7, typical corner). The
network holds 2,054 tree cells, all sg13g2_buf_8 (600) or sg13g2_buf_16
(1,454), and the 185 clock gates of the RTL. The tree cells take 15.26 mW of
internal power and 8.85 mW of switching power, the gates 0.39 mW. The tree
is the trunk of three sg13g2_buf_16, the trees below the four clock taps,
and one tree below each gate, with repeaters every 400 um
(runs/clock.rst).

The table below splits the release tree at the clock tree stage by part. It
is the tree of signoff-7 rebuilt from the same placement, with placement
parasitics and sign-off's activity of signoff-7. A leaf is a cell that
drives sinks, a repeater drives one tree cell, and a branch drives several.

.. table:: Release 1.0 tree by part, typical corner, placement parasitics

   ================== ============== ===== ======== ========= ===== ============ ========
   Part               Cell           Cells Internal Switching Total Sinks a cell Net span
                                           (mW)     (mW)      (mW)               (um)
   ================== ============== ===== ======== ========= ===== ============ ========
   leaf               sg13g2_buf_16  968   7.68     2.85      10.53 6.2          63
   leaf               sg13g2_buf_8   388   2.95     1.80      4.75  5.9          58
   branch             sg13g2_buf_16  335   2.39     2.88      5.27               188
   branch             sg13g2_buf_8   110   0.94     1.30      2.24               215
   repeater           sg13g2_buf_16  148   0.46     0.20      0.66               118
   repeater           sg13g2_buf_8   101   0.81     0.34      1.15               78
   trunk and comp_clk sg13g2_buf_16  4     0.06     0.06      0.12               545
   root               and _8
   clock gate         sg13g2_slgcp_1 185   0.35     0.03      0.39
   ================== ============== ===== ======== ========= ===== ============ ========

The leaves are the cost. A leaf drives 6 sinks over about 60 um, some
30 fF, and sg13g2_buf_16 was chosen for them only because the tree's
buffer list had nothing smaller. Such a leaf spends 8 uW of internal power
and loads its parent with 17 fF of input capacitance, against 2.6 fF for
sg13g2_buf_2. core_clk runs through 20 levels to its deepest sink.

2 Method
========

Each trial ran the clock tree and post-CTS stages from a placed design with
one change to the tree. The clock check (signoff/checks/clock.tcl) then ran
on the post-CTS DEF at the slow, typical and fast corners, with placement
parasitics, since that DEF has no wires. Power was taken at the typical
corner with OpenROAD's report_power on the same DEF with placement
parasitics, the SRAM models and port loads of sign-off's power check, and a
simulated activity read back for every pin. Tree cells that the simulated
netlist does not have take the activity of the net that drives them, so a
tree below a gate switches as the gate's output. The clock network's power
is that of the tree cells and the clock gates, which is how sign-off groups
it. Worst clock-pin slew was read at the typical corner, and setup WNS is
the post-CTS report's, over functional endpoints at the slow corner after
repair.

On the release tree these estimates read 110.83 mW in all and 25.11 mW in
the clock network, against sign-off's 111.13 and 24.50 mW on the routed and
extracted design. The clock check on placement parasitics reads the release
tree's insertion delay at the slow corner 0.29 ns above the routed figure
(3.523 against 3.235 ns) and its skew 0.21 ns below it (0.205 against
0.414 ns). Trials are therefore compared with the release tree on the same
estimate, and the chosen tree was also taken through global routing.

Two placements were used: the release 1.0 placement, which the flow
rebuilds from the release netlist byte for byte, and the placement of the
netlist with inferred clock gates (30,256 cells, 757 gates of which 572 are
inferred, 2,958 registers behind the inferred ones). The gated netlist has
its own activity, from sign-off's workload simulation of its placed
netlist over the same peak window. That run of the power check stopped at
extraction because a placed DEF has no routed nets, so only its activity
file was used.

3 Trials on the release 1.0 placement
=====================================

The table below gives each trial on the release placement (run cts-power).
Insertion and skew are those of the clock check on placement parasitics,
and each numbered trial names the trial that it changes.

.. table:: Trials, release 1.0 placement

   ================================== ===== ===== ====== ============= ============= ============= ==== ========
   Change                             Tree  Tree  Total  Slow          Typical       Fast          Slew Setup
                                      cells (mW)  (mW)   (ns)          (ns)          (ns)          (ps) WNS (ns)
   ================================== ===== ===== ====== ============= ============= ============= ==== ========
   none (release 1.0)                 2,056 25.11 110.83 3.523 / 0.205 2.456 / 0.196 1.826 / 0.181 36   +0.756
   1. leaf buffer sg13g2_buf_4        2,332 23.34 108.97 3.486 / 0.218 2.422 / 0.165 1.800 / 0.137 58   +0.966
   2. as 1, sg13g2_buf_4 in the       2,326 22.58 108.22 3.584 / 0.246 2.471 / 0.199 1.830 / 0.186 60   +0.849
   buffer list
   3. as 2, slew aim 140 ps           1,844 22.98 108.63 3.450 / 0.192 2.407 / 0.172 1.794 / 0.165 66   +0.550
   4. as 2, gated leaves sized for    2,407 22.74 108.23 4.073 / 0.194 2.838 / 0.239 2.113 / 0.254 97   +0.296
   150 ps between the passes
   5. as 2, all leaves sized for 120  2,326 15.15 100.57 3.592 / 0.397 2.476 / 0.280 1.826 / 0.226 78   +0.850
   ps after both passes
   6. as 1, all leaves sized for 150  2,332 17.34 102.80 3.486 / 0.369 2.427 / 0.261 1.805 / 0.201 96   +0.985
   ps and 60 ps after both passes
   7. as 1, one pass over gated nets  2,270 14.80 100.38 4.643 / 1.837 3.145 / 1.212 2.283 / 0.861 63   +0.242
   and taps
   8. as 1, gated leaves sized (60    2,325 14.80 99.99  3.457 / 0.226 2.423 / 0.194 1.810 / 0.172 97   +0.846
   ps) and held before the taps, tap
   leaves (30 ps) after (commit
   a4b72ae)
   9. as 8, branches above the leaves 2,344 15.00 100.20 3.767 / 0.236 2.595 / 0.192 1.917 / 0.164 97   +0.606
   sized too
   10. chosen: as 8, nested gates     2,311 16.57 101.76 3.189 / 0.292 2.238 / 0.197 1.675 / 0.141 97   +0.749
   inner first, taps of sg13g2_buf_16
   alone (commit 5b1aff8)
   ================================== ===== ===== ====== ============= ============= ============= ==== ========

The tree builder sized the leaves of the taps' trees to the leaf buffer, but
ended every gated tree on sg13g2_buf_16 whatever the leaf buffer or slew
aim. Sizing the leaves after the tree is built therefore carried the gain.
Sizing for slew alone changed each leaf's delay by a different amount and
doubled the skew. Sizing to the smallest cell that also adds at most a set
delay kept it. When the gated leaves were sized between the passes, the
taps' pass put most of them back to sg13g2_buf_16, and the insertion delay
rose to 4.073 ns. Held with dont_touch until the taps are built, they stay,
and the taps are balanced against their real delay. Sizing the branches
above the leaves saved nothing and added 0.3 ns.

4 Trials on the gated netlist
=============================

The table below gives the same figures on the placement of the gated
netlist (run cts-power-gated), with its own activity.

.. table:: Trials, gated netlist

   ================================= ===== ===== ===== ============= ============= ============= ==== ========
   Change                            Tree  Tree  Total Slow          Typical       Fast          Slew Setup
                                     cells (mW)  (mW)  (ns)          (ns)          (ns)          (ps) WNS (ns)
   ================================= ===== ===== ===== ============= ============= ============= ==== ========
   release 1.0 tree                  2,535 21.38 93.81 3.702 / 0.684 2.558 / 0.483 1.883 / 0.365 41   +0.506
   1. tree of commit a4b72ae         2,779 15.38 87.60 3.721 / 0.750 2.550 / 0.510 1.861 / 0.367 96   +0.515
   2. as 1, nested gates inner first 2,865 16.33 88.50 3.772 / 0.282 2.577 / 0.208 1.881 / 0.158 96   +0.594
   3. as 2, sg13g2_buf_16 alone in   2,909 17.54 89.73 3.610 / 0.254 2.530 / 0.231 1.909 / 0.216 96   +0.533
   every pass
   4. as 2, repeaters every 600 um   2,784 15.03 87.21 3.357 / 0.277 2.372 / 0.227 1.804 / 0.233 96   +0.460
   5. as 2, gated allowance 30 ps    2,909 17.01 89.21 3.674 / 0.247 2.533 / 0.197 1.870 / 0.166 97   +0.551
   6. chosen: as 2, taps of          2,874 18.22 90.42 3.534 / 0.271 2.457 / 0.178 1.845 / 0.182 96   +0.544
   sg13g2_buf_16 alone (commit
   5b1aff8)
   7. as 6, gated allowance 30 ps    2,857 18.52 90.71 3.770 / 0.247 2.660 / 0.174 2.013 / 0.178 96   +0.482
   ================================= ===== ===== ===== ============= ============= ============= ==== ========

The inferred gates sit below the RTL's own gates, and the trees below them
span up to 580 um. In one pass over all gated nets the outer trees were not
balanced against the gates below them, and the slow-corner skew was 0.75 ns.
Built by depth, inner nets first, each outer tree is balanced against the
gates and registers below it, and the skew fell to 0.28 ns. The latest sinks
then lie behind two gates. Their path at the slow corner in the nested trial
runs 1.30 ns from the pad's input to the root's output, 1.23 ns to lane 3's
gate, 0.23 ns through it and 1.01 ns below it, part of which is padding that
matches the inferred gates' delay. Trees of sg13g2_buf_16 alone below the
taps take 0.24 ns off for 1.9 mW. Repeaters every 600 um took 0.42 ns off
but spread the arrivals at global routing, as in runs/clock.rst. Small
changes move the balance a lot: the smaller gated allowance made the nested
trial 0.10 ns earlier and the chosen tree 0.24 ns later.

5 Chosen tree
=============

flow/clock_tree.tcl builds the gated nets by depth, inner ones first, with
the leaf buffer sg13g2_buf_4. After each gated pass every leaf takes the
smallest of sg13g2_buf_2, _4 and _8 that keeps its sinks' slow-corner slew
within 150 ps and adds at most 60 ps to its delay, and is held. The taps'
trees are then built of sg13g2_buf_16 alone and their leaves sized with an
allowance of 30 ps. Leaves drive at most 8 sinks within 100 um, and no
tree cell drives more than 8 pins. The trunk is unchanged: three
sg13g2_buf_16 on Metal5 and TopMetal1, with its north run on TopMetal1 and
its east run in channel B on Metal5, since the routing stage leaves
TopMetal1 open only in a corridor around the north run. It takes 0.11 mW.

On the gated netlist the clock check on placement parasitics fails at the
slow corner, with 3.534 ns against the limit of 3.5 ns. The release tree on
the release netlist read 3.523 ns on the same estimate and 3.235 ns once
routed, and the global routing figures below point the same way, but the
routed figure of the gated netlist has not been measured.

The table below compares the release tree with the chosen one on both
placements.

.. table:: Release and chosen tree

   ============================== ================== ================== ================== ==================
   Figure                         Release tree,      Chosen tree,       Release tree,      Chosen tree,
                                  release netlist    release netlist    gated netlist      gated netlist
   ============================== ================== ================== ================== ==================
   clock network, typical         25.11 mW           16.57 mW           21.38 mW           18.22 mW
   whole design, typical          110.83 mW          101.76 mW          93.81 mW           90.42 mW
   tree cells                     2,056              2,311              2,535              2,874
   core_clk levels                20                 16                 20                 19
   insertion / skew, slow         3.523 / 0.205 ns   3.189 / 0.292 ns   3.702 / 0.684 ns   3.534 / 0.271 ns
   insertion / skew, typical      2.456 / 0.196 ns   2.238 / 0.197 ns   2.558 / 0.483 ns   2.457 / 0.178 ns
   insertion / skew, fast         1.826 / 0.181 ns   1.675 / 0.141 ns   1.883 / 0.365 ns   1.845 / 0.182 ns
   worst clock-pin slew, typical  36 ps              97 ps              41 ps              96 ps
   setup WNS after post-CTS       +0.756 ns          +0.749 ns          +0.506 ns          +0.544 ns
   ============================== ================== ================== ================== ==================

On the gated netlist the clock network of the chosen tree splits as below.

.. table:: Chosen tree on the gated netlist by part, typical corner

   =================== ============== ====== ========= ========== ========
   Part                Cell           Cells  Internal  Switching  Total
                                             (mW)      (mW)       (mW)
   =================== ============== ====== ========= ========== ========
   leaf                sg13g2_buf_2   1,986  1.29      2.36       3.65
   leaf                sg13g2_buf_16  60     0.11      0.04       0.15
   branch              sg13g2_buf_16  536    5.51      3.96       9.47
   repeater            sg13g2_buf_16  266    2.27      0.63       2.91
   repeater            sg13g2_buf_8   20     0.15      0.02       0.17
   trunk and root      sg13g2_buf_16  4      0.06      0.07       0.13
                       and _8
   clock gate          sg13g2_slgcp_1 757    1.63      0.11       1.73
   =================== ============== ====== ========= ========== ========

The flow's own clock figures at global routing (pad pin to registers,
without derates, slow corner) are given below for both placements, with
the release run's for reference. On signoff-7 the same figures were 2.930
and 0.433 ns, and the clock check after routing read 3.235 and 0.414 ns.

.. table:: Global routing, slow corner

   ================================= ========== ========= =========== ============ ===============
   Run                               Latest     Spread    Setup WNS   Overflow     Cell area
                                     (ns)       (ns)      (ns)        (tracks)     (um2)
   ================================= ========== ========= =========== ============ ===============
   signoff-7                         2.930      0.433     +0.730      1,801        n/a
   cts-power, chosen                 2.513      0.453     +0.748      2,184        880,590
   cts-power-gated, chosen           2.913      0.577     +0.728      2,637        871,935
   cts-power-gated, 600 um repeaters 2.817      0.747     +0.335      2,679        n/a
   cts-power-gated, nested only      3.151      0.455     +0.492      2,742        n/a
   ================================= ========== ========= =========== ============ ===============

If the routed check moves from these figures as it did on signoff-7, the
gated netlist with the chosen tree reaches about 3.2 ns and 0.56 ns at the
slow corner. That is an estimate, not a measurement.

6 Not checked
=============

Detailed routing, extraction and sign-off were not run on either
placement, so the routed insertion delay, skew and clock-pin slew, the
trunk's electromigration and sign-off's own power figure are open. The
power figures are estimates with placement parasitics. Global routing of
the chosen tree left 2,184 tracks of overflow on the release placement
(216 gcell edges short) and 2,637 on the gated one (547 short), against
1,801 (none short) on signoff-7. Hold was repaired to +0.100 ns at global
routing on both, but hold at sign-off was not checked. The gated netlist's
activity comes from a simulation of its placed netlist, not of a routed
one.
