==========================================
Run record: hold buffers
==========================================

1 Run
=====

The routed design of signoff-6, as rebuilt by ``make signoff`` from commit
3d59ffb, holds 1,123 hold buffers (cells named ``holdN``) with
13,677 um2 of area, 0.34% of the core. Of these, 910 come from the repair
after the clock tree and 213 from the repair on the global routes. Repair
sees the func, shift and mbist constraints together at every corner
(flow/corners.tcl), so one buffer can serve any of the three modes. The
masters are 521 sg13g2_dlygate4sd3_1, 60 sg13g2_dlygate4sd2_1, 43
sg13g2_dlygate4sd1_1, 487 sg13g2_buf_1 and 6 larger buffers.

flow/report_hold_buffers.tcl lists them (``make hold-buffers``, which
writes build/checks/hold_buffers.txt). It reads the routed DEF with the
fast corner's views and sign-off's fast corner SPEF, and times each mode
in a scene of its own. For every hold buffer it takes the worst hold path
through the buffer's output to each endpoint in each mode, and removes the
delay of every hold buffer on that path from the path's slack. A mode needs
the buffer when that slack is negative. A buffer that no mode needs but
that leaves some mode under the 0.1 ns hold margin of repair is counted as
margin only. The kind of path is taken from the path with the lowest slack
without the buffers.

2 Results
=========

The table below counts the buffers by the modes that need them at the fast
corner (1.32 V, -40 C).

.. table:: Hold buffers by mode

   ======================== ========
   Modes that need it        Buffers
   ======================== ========
   func, shift, mbist            669
   func, shift                    75
   shift                          65
   margin only                   253
   none                           61
   total                       1,123
   ======================== ========

No buffer is needed by mbist alone or by func alone. Most of the shared
buffers sit on the paths into the SRAM pins, which every mode times from
the same core_clk registers. The shift-only buffers are on the scan inputs
into the chain heads and on scan_en into the scan enable pins, which
func and mbist hold constant. Of the 91 buffers that reach more than one
endpoint, each is counted once.

The next table splits the same buffers by the kind of path they delay.

.. table:: Hold buffers by path

   ============================================ ==================== ========
   Path                                         Modes that need it   Buffers
   ============================================ ==================== ========
   register to an SRAM pin                      func, shift, mbist        588
   register to an SRAM pin                      func, shift                75
   register to an SRAM pin                      margin only                79
   register to an SRAM pin                      none                       30
   input port to register                       func, shift, mbist         74
   input port to register                       margin only                 2
   scan input port to a chain head's SI pin     shift                      59
   scan input port to a chain head's SI pin     func, shift, mbist          1
   input port to a scan enable pin              shift                       6
   scan shift into a chain's SI pin             func, shift, mbist          6
   scan shift into a chain's SI pin             margin only               163
   scan shift into a chain's SI pin             none                       22
   register to register, one clock              margin only                 9
   register to register, one clock              none                        9
   ============================================ ==================== ========

No buffer's worst path crosses clocks or ends at a reset pin. The SRAM
inputs take 772 buffers, 69% of the total, because their hold times at the
fast corner (0.34 to 0.38 ns on the context memories' BIST data and mask
pins) are larger than a flip-flop's clock-to-output delay of about
0.14 ns. The links between the flip-flops of a chain take 191, and 185 of
them are needed by no mode at this corner.

The same script at the slow corner (HOLD_CORNER=slow_1p08V_125C, with
sign-off's slow SPEF) finds no buffer that the slow corner needs and the
fast corner does not. The table below compares the two corners.

.. table:: Hold buffers needed at the fast and slow corners

   ======================== ======= ============ ======= ========
   Fast corner              Buffers Slow: needed Margin  Not
                                                 only    needed
   ======================== ======= ============ ======= ========
   func, shift, mbist           669          637      23        9
   func, shift                   75           61       8        6
   shift                         65           63       0        2
   margin only                  253            0       1      252
   none                          61            0       0       61
   ======================== ======= ============ ======= ========

So 314 buffers, 2,683 um2 or 0.07 points of the core, are needed by no
mode at either corner. 253 of them keep some path within the 0.1 ns margin
of repair at the fast corner, and 61 serve neither. 260 of the 314 are
sg13g2_buf_1. Both repairs that placed them timed estimated parasitics
before detailed routing.

3 Example paths
===============

A buffer chain into a context memory's mask pin, needed by every mode
(hold16035, shift mode shown)::

   0.143    1.344 v u_core.u_coding.u_context.decide_lane[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.268    1.740 v hold16035/X (sg13g2_dlygate4sd3_1)
   0.042    1.781 v hold16036/X (sg13g2_buf_1)
   0.042    1.823 v hold16037/X (sg13g2_buf_1)
   0.006    1.877 ^ u_core.u_coding.u_context.u_ctx1.u_sram/B_BM[0] (RM_IHPSG13_2P_512x32_c2_bm_bist)
   0.338    1.608   library hold time

A scan input into a chain head, needed in shift mode only (hold16038 to
hold16042), where the external input delay is zero::

   0.091    0.091 ^ comp_data[6] (in)
   0.124    0.302 ^ scan_in_gate_6/X (sg13g2_and2_1)
   0.729    1.136 ^ hold16038/X (sg13g2_dlygate4sd3_1)
   0.241    2.087 ^ hold16042/X (sg13g2_dlygate4sd3_1)
   0.000    2.087 ^ u_core.u_search.g_lane[4].u_lane.u_bank.rdata[40]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)

The scan enable pin into a gated lane register, needed in shift mode only
(hold16031 to hold16034)::

   0.091    0.091 ^ scan_en (in)
   0.340    0.508 ^ hold16031/X (sg13g2_dlygate4sd3_1)
   0.043    1.025 ^ hold16034/X (sg13g2_buf_1)
   0.002    1.669 ^ u_core.u_search.g_lane[4].u_lane.probe_end[5]$_DFFE_PN0P_/SCE (sg13g2_sdfrbpq_1)

4 Not checked
=============

The fast and slow corners were timed, the typical corner was not. The
slack without the buffers keeps the wire delay and the slews of the path
as routed, so it is an estimate, and it is judged against 0 ns, not against
sign-off's own timing. The SPEF is sign-off's extraction of the final
layout, whose nets are those of the routed DEF. No buffer was removed, and
a removal would need timing again at every corner.

5 Cause
=======

Repair times func, shift and mbist from the same SDC files that sign-off
reads, at the slow, typical and fast corners in one session. With several
corners in one session a divided or generated clock can take the slow
corner's latency at the fast one. The constraints hold no divided clock,
and the only generated clock, code_clk on its output port, times no path
through a hold buffer. On the netlist of the post-CTS repair, before its
hold repair, the hold slack of the 609 endpoints behind the buffers was
timed at the fast corner once with all three corners loaded and once with
the fast corner alone. The two differed by -0.012 to +0.029 ns, so the
session's corners do not explain the buffers.

The buffers come from the 0.1 ns hold margin, which both repairs before
routing kept on estimated wires. The same endpoints, timed without their
hold buffers, read differently once routed than on the estimates that
repair used, as the table below gives for the path through each buffer
(routed minus estimated slack, in ns, fast corner, worst mode).

.. table:: Routed hold slack against the estimates before routing

   ========================= ========= ========= ========== =========
   Paths through a buffer    Count     Median    10th pct.  Estimate
   ========================= ========= ========= ========== =========
   SRAM pins                 772       -0.057    -0.149     placement
   scan data pins (SI)       251       -0.038    -0.121     placement
   other register pins       94        -0.044    -0.060     placement
   SRAM pins                 772       -0.060    -0.152     global route
   ========================= ========= ========= ========== =========

The spread is as wide as the margin in both directions, so the margin
buffered many paths that met once routed. Of the 253 buffers kept for the
margin alone, 143 were on paths that read under 0.1 ns at the placement
estimate, and 144 at a global route of the same netlist. The post-CTS repair placed
181 of its 910 buffers on such paths, and the repair at global route 133
of its 213. The second round at global route found no end under the margin
and still padded 39 ends that met it narrowly, with 35 buffers.

6 Fix
=====

Before routing, both repairs now mend only the ends that miss hold on the
estimate (hold_margin of -0.001 ns, just under zero, which also ends the
padding of narrow ends). The margin moves to the ECO stage, which repairs
hold on the extracted routes to 0.03 ns (eco_hold_margin) at the ends that
miss it and pads none that meet it. A first run of the ECO repair without
the last rule added 265 buffers for 18 ends under the margin, 169 of them
needed by no mode, so the rule was added (commit a31d090).

7 Run hold-at-routes
====================

The flow of commit 532fc73 was run with ``make
build/flow/jb2_chip.final.odb THREADS=4`` on the synthesized netlist of
release 1.0. Its placement is byte for byte that of release 1.0. Sign-off
judged the final DEF with ``--only slack,electrical`` (both passed), and
``make hold-buffers`` listed the buffers on sign-off's fast SPEF of that
run. The table below compares the runs.

.. table:: Hold buffers before and after the fix

   ================================ ============ ============ ============
   Figure                           signoff-7    first ECO    hold-at-
                                                 repair       routes
   ================================ ============ ============ ============
   hold buffers after the tree      910          734          734
   hold buffers at global route     213          0            0
   hold buffers in the ECO          0            265          15
   hold buffers in all              1,123        999          749
   area of the buffers              13,677 um2   12,617 um2   10,426 um2
   needed by no mode                314          235          80
   global route overflow, edges     696          645          645
   setup slack, sign-off            +0.493 ns    +0.764 ns    +0.764 ns
   hold slack, sign-off             +0.059 ns    +0.048 ns    +0.038 ns
   ================================ ============ ============ ============

The overflow counts the gcell edges over the adjusted capacity, all of
them with free tracks. The first ECO repair row is the run with the 0.03 ns
ECO margin and the router's padding of narrow ends. The buffers of
hold-at-routes are counted by the modes that need them below, margin now
meaning the 0.03 ns of the ECO stage.

.. table:: Hold buffers of hold-at-routes by mode

   ======================== ========
   Modes that need it        Buffers
   ======================== ========
   func, shift, mbist            547
   func, shift                    59
   shift                          63
   margin only                    22
   none                           58
   total                         749
   ======================== ========

The next table splits them by the kind of path.

.. table:: Hold buffers of hold-at-routes by path

   ============================================ ==================== ========
   Path                                         Modes that need it   Buffers
   ============================================ ==================== ========
   register to an SRAM pin                      func, shift, mbist        486
   register to an SRAM pin                      func, shift                59
   register to an SRAM pin                      margin only                10
   register to an SRAM pin                      none                       58
   input port to register                       func, shift, mbist         54
   scan input port to a chain head's SI pin     shift                      57
   scan input port to a chain head's SI pin     func, shift, mbist          6
   input port to a scan enable pin              shift                       6
   scan shift into a chain's SI pin             func, shift, mbist          1
   scan shift into a chain's SI pin             margin only                12
   ============================================ ==================== ========

The same report at the slow corner, on sign-off's slow SPEF of the run,
finds no buffer that the slow corner needs and the fast corner does not.
So 80 buffers (862 um2, against 314 and 2,683 um2) are needed by no mode
at either corner, and 22 of them keep a path within the ECO's 0.03 ns
margin at the fast corner.

The scan links between flip-flops now take 13 buffers, against 191. The 58
buffers that no mode needs all delay SRAM pins, and 57 of them were placed
after the tree on paths that read below 0 ns on the placement estimate and
met once routed. The worst sign-off hold path moved from +0.059 to
+0.038 ns, still met with the 0.05 ns hold uncertainty.

8 Not checked in hold-at-routes
===============================

Only the slack and electrical checks of sign-off ran on this layout.
DRC, LVS, antennas, IR drop and the project's own checks were not run,
and the router reported no marker and no antenna fault. The typical
corner was not timed by the hold-buffer report. The ECO margin rests on
two routed runs, in which the ECO's worst hold slack was 0.009 ns above
and 0.005 ns below sign-off's.

9 Release 1.1
=============

The routed layout of release 1.1 (run signoff-9, commit ac16fb6), with the
gated netlist and the tree built for power, holds 799 hold buffers.
make hold-buffers on its fast SPEF lists them below, by the modes that
need them and by kind of path.

.. table:: Hold buffers of signoff-9 by mode

   ======================== ========
   Modes that need it        Buffers
   ======================== ========
   func, shift, mbist            555
   func, shift                    53
   shift                          70
   margin only                    75
   none                           46
   total                         799
   ======================== ========

.. table:: Hold buffers of signoff-9 by kind of path

   ============================================ ======================== ========
   Path                                         Modes that need it        Buffers
   ============================================ ======================== ========
   register to an SRAM pin                      func, shift, mbist            412
   register to an SRAM pin                      func, shift                    53
   register to an SRAM pin                      margin only                    13
   register to an SRAM pin                      none                           29
   scan shift into a chain's SI pin             func, shift, mbist             63
   scan shift into a chain's SI pin             margin only                    21
   scan shift into a chain's SI pin             none                           10
   scan input port to a chain head's SI pin     shift                          60
   scan input port to a chain head's SI pin     func, shift, mbist              5
   input port to register                       func, shift, mbist             55
   input port to a scan enable pin              shift                          10
   register to register, one clock              func, shift, mbist             20
   register to register, one clock              margin only                    41
   register to register, one clock              none                            7
   ============================================ ======================== ========

129 buffers serve more than one timed endpoint. Against hold-at-routes on
the release 1.0 netlist (749 buffers, 80 needed by no mode), the gated
netlist and its tree take 50 more buffers, and 46 stand where no mode needs
them. The slow corner was not timed for this list.

10 Release 2.0
==============

The routed layout of the release 2.0 candidate (run signoff-10, six
lanes) holds 734 hold buffers. ``make hold-buffers`` read its routed DEF
(build/flow/jb2_chip.route.def) with sign-off's fast and slow SPEF of
that layout (build/signoff-record/jb2_chip/parasitics/fast_1p32V_m40C.spef
and slow_1p08V_125C.spef), and the stage DEFs beside it (7_post_cts.def,
8_global_route.def, 9_detail_route.def). The report now times the slow
corner beside the fast one, names the stage that inserted each buffer by
the first stage DEF that holds it, and times the buffers that no mode
needs once more on the placement estimate. The fast corner's figures are
those of the report before these changes, which was run first on the
same files and gave the same two tables.

The table below counts the buffers by the modes that need them at the fast
corner (1.32 V, -40 C).

.. table:: Hold buffers of signoff-10 by mode

   ======================== ========
   Modes that need it        Buffers
   ======================== ========
   func, shift, mbist            502
   func, shift                   103
   shift                          62
   margin only                    23
   none                           44
   total                         734
   ======================== ========

The next table splits them by the kind of path.

.. table:: Hold buffers of signoff-10 by kind of path

   ============================================ ======================== ========
   Path                                         Modes that need it        Buffers
   ============================================ ======================== ========
   register to an SRAM pin                      func, shift, mbist            448
   register to an SRAM pin                      func, shift                   103
   register to an SRAM pin                      margin only                    18
   register to an SRAM pin                      none                           37
   scan shift into a chain's SI pin             margin only                     5
   scan shift into a chain's SI pin             none                            4
   scan input port to a chain head's SI pin     shift                          56
   scan input port to a chain head's SI pin     func, shift, mbist              4
   input port to register                       func, shift, mbist             50
   input port to register                       none                            2
   input port to a scan enable pin              shift                           6
   register to register, one clock              none                            1
   ============================================ ======================== ========

69 buffers serve more than one timed endpoint. The stage DEFs place 726
buffers in the repair after the tree, none in the repair at global route
and none in detailed routing, so the other 8 come from the ECO on the
extracted routes. All 8 were placed by its first round, whose log reports
7 ends under the 0.03 ns margin, and its second round found none. No
buffer of a stage DEF is missing from the routed DEF.

10.1 Slow corner
----------------

The table below sets the modes that need each buffer at the fast corner
against the slow corner (1.08 V, 125 C), where "needed" means any mode.

.. table:: Hold buffers of signoff-10 at the fast and slow corners

   ======================== ======== ============ ======== ========
   Fast corner              Buffers  Slow: needed Margin   Not
                                                  only     needed
   ======================== ======== ============ ======== ========
   func, shift, mbist            502          446       16       40
   func, shift                   103          101        1        1
   shift                          62           60        0        2
   margin only                    23            0        0       23
   none                           44            0        0       44
   ======================== ======== ============ ======== ========

No buffer is needed at the slow corner alone, so the slow corner is not
the cause of any of the 67 buffers that no mode needs at the fast corner.
Without their hold buffers these paths keep 0.166 to 1.184 ns of routed
hold slack at the slow corner. The same script run by the router with the
flow's hook file gave the same tables, and per-buffer slacks within
0.002 ns at the fast corner and 0.005 ns at the slow one.

10.2 Causes
-----------

Repair after the tree times every mode at the slow, typical and fast
corners on the placement estimate, and mends only the ends that miss
there (hold_margin of -0.001 ns). Its own report of the tree's netlist
before repair reads the worst hold at the slow corner, not the fast one::

   scene                                   setup       hold
   slow_1p08V_125C                         0.511     -1.161
   fast_1p32V_m40C                         3.411     -0.549
   shift_slow_1p08V_125C                  -0.345     -1.730
   shift_fast_1p32V_m40C                   4.550     -0.843

To find what repair saw, the 53 endpoints behind the 67 buffers were timed
once on 6_clock_tree.def, the netlist before that repair, on the placement
estimate with the flow's own corners, constraints and wire values, in all
nine scenes (a script kept outside the repository). The table below groups
the buffers by cause, with the routed fast-corner slack of the endpoint
without the hold buffers of its path, and the worst estimated slack before
repair.

.. list-table:: Causes of the buffers of signoff-10 that no mode needs
   :header-rows: 1
   :widths: 26 7 14 14 39

   * - Cause
     - Count
     - Routed, without (ns)
     - Estimate before repair (ns)
     - Buffers
   * - after the tree, estimate missed at the slow corner (shift mode but
       one), routes meet at both corners
     - 16
     - 0.002 to 0.151
     - -0.436 to -0.058
     - hold15716, hold15717, hold15718, hold15719, hold15720, hold15721,
       hold15724, hold15725, hold15726, hold15727, hold15841, hold15949,
       hold15951, hold15952, hold15955, hold15964
   * - after the tree, estimate missed at the fast corner, routes meet
     - 10
     - 0.005 to 0.102
     - -0.036 to -0.003
     - hold15836, hold15941, hold15944, hold15945, hold15947, hold15950,
       hold15960, hold15970, hold15974, hold16316
   * - after the tree, estimate met before repair, cause not found
     - 38
     - 0.003 to 0.297
     - +0.003 to +0.145
     - hold15833, hold15834, hold15835, hold15837, hold15838, hold15839,
       hold15840, hold15842, hold15849, hold15852, hold15853, hold15854,
       hold15959, hold15965, hold15971, hold15973, hold15976, hold15977,
       hold15978, hold15980, hold15982, hold15983, hold15984, hold15985,
       hold15986, hold15987, hold15989, hold15996, hold15999, hold16013,
       hold16319, hold16320, hold16321, hold16323, hold16324, hold16325,
       hold16326, hold16327
   * - ECO round 1, margin of the ECO, still under it on sign-off's SPEF
     - 2
     - 0.022 to 0.025
     - +0.050 to +0.056
     - hold16700, hold16701
   * - ECO round 1, margin of the ECO, over it on sign-off's SPEF
     - 1
     - 0.033
     - +0.056
     - hold16699

The 26 buffers of the first two groups are the estimate-to-route
difference. 16 of them sit on paths into bank 1 and bank 3 data pins and
one TAP register whose estimate missed by up to 0.436 ns at the slow
corner, while their routed paths keep 0.166 ns or more there. Ten of the 16
stand in five pairs in series (an sg13g2_dlygate4sd3_1 with a second sd3 or
an sd2), and without either buffer of a pair the routed path still meets
at both corners (the column "without it" below). Three buffers
of the second group (hold15945, hold15947, hold15950) and hold15949 of the
first each delay 7 endpoints, and none of those endpoints needs them.

The 38 buffers of the third group are unexplained, since their endpoints
met on the estimate before the repair. 31 of them are sg13g2_buf_1, the
smallest step of delay: 13 on bank and context memory address pins, 9 on
their data pins, 2 on the queue memories' A_MEN, 6 on scan links and one
on a TAP register. The other 7 are sg13g2_dlygate4sd1_1 and sd2_1 on
address and data pins. The state between the setup repair and the
hold repair of the stage after the tree is not saved, so a change made by
the setup repair, or a buffer placed on a net shared with an end that
missed, was not tested. The three ECO buffers are scan links that the ECO's
nominal extraction read under its 0.03 ns margin. Sign-off's fast
extraction, 0.88 times the nominal capacitance, reads them 0.022 to
0.033 ns without the buffers.

The table below lists the 67 buffers. Slack is the routed slack at the fast
corner of the worst path through the buffer, "without it" and "without
all" remove the delay of that buffer alone and of every hold buffer on the
path, slow is the latter at the slow corner, and estimate is the worst
slack of the endpoint before repair, as above.

.. table:: Buffers of signoff-10 that no mode needs

   ========== ============== ====================== =========== ====== ====== ======= ======= ======= ======== ==============
   Buffer     Stage          Path                   Fast        Ends    Slack Without Without    Slow Estimate Cause
                                                                                   it     all
   ========== ============== ====================== =========== ====== ====== ======= ======= ======= ======== ==============
   hold15716  after the tree register to SRAM       margin only 1       0.499   0.251   0.010   0.276   -0.112 estimate, slow
   hold15717  after the tree register to SRAM       margin only 1       0.499   0.258   0.010   0.276   -0.112 estimate, slow
   hold15718  after the tree register to SRAM       none        1       0.545   0.293   0.053   0.406   -0.126 estimate, slow
   hold15719  after the tree register to SRAM       none        1       0.545   0.304   0.053   0.406   -0.126 estimate, slow
   hold15720  after the tree register to SRAM       margin only 1       0.493   0.242   0.002   0.237   -0.106 estimate, slow
   hold15721  after the tree register to SRAM       margin only 1       0.493   0.253   0.002   0.237   -0.106 estimate, slow
   hold15724  after the tree register to SRAM       none        1       0.418   0.158   0.034   0.352   -0.058 estimate, slow
   hold15725  after the tree register to SRAM       none        1       0.418   0.294   0.034   0.352   -0.058 estimate, slow
   hold15726  after the tree register to SRAM       none        1       0.468   0.207   0.087   0.237   -0.238 estimate, slow
   hold15727  after the tree register to SRAM       none        1       0.468   0.347   0.087   0.237   -0.238 estimate, slow
   hold15833  after the tree register to SRAM       none        1       0.212   0.072   0.072   0.457    0.061 not found
   hold15834  after the tree register to SRAM       none        1       0.184   0.132   0.082   0.435    0.119 not found
   hold15835  after the tree register to SRAM       none        1       0.240   0.202   0.095   0.533    0.099 not found
   hold15836  after the tree input port to register none        1       0.095   0.058   0.058   0.506   -0.016 estimate, fast
   hold15837  after the tree register to SRAM       margin only 1       0.230   0.190   0.016   0.213    0.145 not found
   hold15838  after the tree register to SRAM       none        1       0.188   0.126   0.126   0.569    0.134 not found
   hold15839  after the tree register to SRAM       none        1       0.396   0.337   0.297   1.184    0.116 not found
   hold15840  after the tree input port to register none        1       0.110   0.073   0.073   0.552    0.003 not found
   hold15841  after the tree register to register   none        1       0.190   0.151   0.151   0.441   -0.436 estimate, slow
   hold15842  after the tree register to SRAM       none        1       0.240   0.173   0.095   0.533    0.099 not found
   hold15849  after the tree register to SRAM       none        1       0.396   0.355   0.297   1.184    0.116 not found
   hold15852  after the tree register to SRAM       margin only 1       0.230   0.186   0.016   0.213    0.145 not found
   hold15853  after the tree register to SRAM       none        1       0.184   0.134   0.082   0.435    0.119 not found
   hold15854  after the tree register to SRAM       none        1       0.240   0.199   0.095   0.533    0.099 not found
   hold15941  after the tree register to SRAM       none        1       0.345   0.075   0.075   0.479   -0.030 estimate, fast
   hold15944  after the tree register to SRAM       none        1       0.322   0.062   0.062   0.436   -0.031 estimate, fast
   hold15945  after the tree register to SRAM       margin only 7       0.381   0.029   0.029   0.300   -0.030 estimate, fast
   hold15947  after the tree register to SRAM       none        7       0.403   0.048   0.048   0.345   -0.023 estimate, fast
   hold15949  after the tree register to SRAM       margin only 7       0.369   0.024   0.024   0.282   -0.145 estimate, slow
   hold15950  after the tree register to SRAM       margin only 7       0.370   0.028   0.028   0.319   -0.009 estimate, fast
   hold15951  after the tree register to SRAM       margin only 1       0.300   0.008   0.008   0.166   -0.265 estimate, slow
   hold15952  after the tree register to SRAM       none        1       0.392   0.115   0.115   0.635   -0.102 estimate, slow
   hold15955  after the tree register to SRAM       none        1       0.349   0.034   0.034   0.173   -0.274 estimate, slow
   hold15959  after the tree register to SRAM       margin only 1       0.144   0.003   0.003   0.188    0.031 not found
   hold15960  after the tree register to SRAM       none        1       0.204   0.033   0.033   0.375   -0.004 estimate, fast
   hold15964  after the tree register to SRAM       none        1       0.282   0.123   0.123   0.645   -0.106 estimate, slow
   hold15965  after the tree register to SRAM       none        1       0.138   0.036   0.036   0.301    0.049 not found
   hold15970  after the tree register to SRAM       none        1       0.180   0.045   0.045   0.369   -0.004 estimate, fast
   hold15971  after the tree register to SRAM       margin only 84      0.132   0.009   0.009   0.209    0.088 not found
   hold15973  after the tree register to SRAM       none        1       0.138   0.043   0.043   0.317    0.055 not found
   hold15974  after the tree register to SRAM       none        1       0.235   0.102   0.102   0.527   -0.036 estimate, fast
   hold15976  after the tree register to SRAM       none        1       0.220   0.055   0.055   0.432    0.026 not found
   hold15977  after the tree register to SRAM       margin only 1       0.142   0.018   0.018   0.260    0.073 not found
   hold15978  after the tree register to SRAM       none        1       0.178   0.125   0.047   0.353    0.025 not found
   hold15980  after the tree register to SRAM       none        4       0.169   0.106   0.106   0.571    0.079 not found
   hold15982  after the tree register to SRAM       margin only 1       0.096   0.021   0.021   0.301    0.063 not found
   hold15983  after the tree register to SRAM       none        1       0.127   0.051   0.051   0.385    0.079 not found
   hold15984  after the tree register to SRAM       margin only 1       0.119   0.060   0.017   0.278    0.058 not found
   hold15985  after the tree register to SRAM       none        1       0.290   0.206   0.164   0.725    0.037 not found
   hold15986  after the tree register to SRAM       none        1       0.155   0.108   0.061   0.417    0.064 not found
   hold15987  after the tree register to SRAM       none        1       0.164   0.113   0.113   0.568    0.106 not found
   hold15989  after the tree register to SRAM       none        1       0.178   0.101   0.047   0.353    0.025 not found
   hold15996  after the tree register to SRAM       margin only 1       0.119   0.075   0.017   0.278    0.058 not found
   hold15999  after the tree register to SRAM       none        1       0.155   0.108   0.061   0.417    0.064 not found
   hold16013  after the tree register to SRAM       none        1       0.290   0.248   0.164   0.725    0.037 not found
   hold16316  after the tree register to SRAM       margin only 1       0.108   0.005   0.005   0.230   -0.003 estimate, fast
   hold16319  after the tree register to SRAM       none        1       0.075   0.033   0.033   0.204    0.030 not found
   hold16320  after the tree scan shift to SI       margin only 1       0.070   0.027   0.027   0.184    0.032 not found
   hold16321  after the tree register to SRAM       margin only 1       0.058   0.016   0.016   0.177    0.034 not found
   hold16323  after the tree scan shift to SI       margin only 1       0.063   0.021   0.021   0.190    0.040 not found
   hold16324  after the tree scan shift to SI       none        1       0.082   0.040   0.040   0.219    0.041 not found
   hold16325  after the tree scan shift to SI       margin only 1       0.068   0.024   0.024   0.183    0.039 not found
   hold16326  after the tree scan shift to SI       none        1       0.076   0.034   0.034   0.207    0.042 not found
   hold16327  after the tree scan shift to SI       none        1       0.092   0.049   0.049   0.258    0.048 not found
   hold16699  ECO            scan shift to SI       none        1       0.075   0.033   0.033   0.177    0.056 ECO extraction
   hold16700  ECO            scan shift to SI       margin only 1       0.067   0.025   0.025   0.207    0.056 ECO margin
   hold16701  ECO            scan shift to SI       margin only 1       0.063   0.022   0.022   0.174    0.050 ECO margin
   ========== ============== ====================== =========== ====== ====== ======= ======= ======= ======== ==============

The report's own estimate column times the routed netlist in OpenROAD,
less the hold buffers of each path, on the platform's plain wire values,
and its cause column rests on that column. It agrees with the timing
before repair on 56 of the 64 buffers placed after the tree. It reads four
buffers of the third group as missing on the estimate (hold15978,
hold15989, hold16321, hold16323) and four of the first two as meeting
(hold15836, hold15841, hold15970, hold16316). The groups above follow the
timing before repair, which is what repair saw.

10.3 Against release 1.1
------------------------

The table below compares the two releases at the fast corner.

.. table:: Hold buffers of release 1.1 and release 2.0

   ====================================== ============ ============
   Figure                                 signoff-9    signoff-10
   ====================================== ============ ============
   hold buffers                           799          734
   needed by a mode                       678          667
   margin only                            75           23
   none                                   46           44
   needed by no mode                      121          67
   needed at the slow corner alone        not timed    0
   serving more than one endpoint         129          69
   ====================================== ============ ============

Release 2.0 has one lane more and 65 buffers fewer. Of the buffers that no
mode needs, 64 were placed after the tree and 3 by the ECO, and none by
the repair at global route.

10.4 Not checked in release 2.0
-------------------------------

The typical corner was timed only on the estimate, not on its SPEF, since
sign-off checks hold at the slow and fast corners. The slack without a
buffer keeps the wires and slews of the routed path, so it is an estimate.
No buffer was removed, and a removal would need timing again at every
corner and sign-off. The timing of 6_clock_tree.def before repair was run
once by a script outside the repository, so ``make hold-buffers`` does not
rebuild the estimate column of the groups above. The state between the
setup repair and the hold repair of the stage after the tree is not saved,
which leaves the cause of the third group open here (section 10.5 finds it). The ECO's own extraction
was not timed again, and its margin reading rests on the ECO's log. A
buffer's stage is found by its name, which repair does not reuse here since
no name of a stage DEF is missing from the routed DEF.

The report now takes 12 minutes on four threads, against 3.5 before,
because it times six extracted scenes instead of three and then the nine
estimate scenes. It was
run once with the slow SPEF missing and once with the stage DEFs missing,
and stopped each time before reading the design::

   FLOW FAIL: hold buffers: no SPEF 'build/dev/missing_slow.spef' for corner slow_1p08V_125C
   FLOW FAIL: hold buffers: no file 'build/dev/7_post_cts.def'

10.5 Cause of the third group
-----------------------------

The repair after the tree was run again in steps on 6_clock_tree.odb of
the clean release 2.0 build, with flow/post_cts.tcl's commands and
settings at commit 548b376 on four threads (run hold-cause-1 of the
hold-cause runs). The database and the hold slack of the endpoints behind
the 38 buffers were saved after repair_design, after the setup repair and
after the hold repair, with no new estimate in between, since one
estimate between the steps moved the names of the hold buffers. The
7_post_cts.def that the run wrote is byte for byte that of release 2.0
(sha256 20054a9c), so it holds the same 726 hold buffers under the same
names, and the same 38 stand in front of the same 29 pins.

The 38 buffers reach 114 endpoints, 84 of them through hold15971, which
stands at an XNOR input in front of the context memories' data pins. The
table below gives the worst hold slack of these endpoints over the nine
scenes, on the placement estimate of the repair's own session.

.. table:: Endpoints behind the 38 buffers after each step (run hold-cause-1)

   ======================= ============ ============ ============
   State                   Below 0 ns   Worst (ns)   Best (ns)
   ======================= ============ ============ ============
   before repair           1            -0.002       +0.496
   after repair_design     1            -0.002       +0.496
   after the setup repair  0            +0.029       +0.440
   after the hold repair   0            +0.068       +0.482
   ======================= ============ ============ ============

repair_design changed no path to these endpoints. The setup repair
lowered 28 of them, raised 74 and left 12, and took the one miss, the
TAP's state[0] D pin at the fast corner, to +0.151 ns. Section 10.2 timed
these endpoints on 6_clock_tree.def in a session of its own and read all
of them as met, the lowest at +0.003 ns. So no step before the hold repair
turns these endpoints negative, and the hold repair buffered ends that met
its margin.

Over the whole stage, 80 of the 726 buffers stand in front of pins whose
hold slack after the setup repair was between +0.002 and +0.154 ns (median
+0.049 ns), the 38 among them. The buffers' names run from hold15650 to
hold16375 without a gap. Taken in that order, 78 of the 80 come within the
first 680, the count at which the same repair with its progress printed (run
hold-cause-v, the same DEF) had every end met, and 2 come from its last
pass, which took the worst hold slack from +0.002 to +0.032 ns. Without the
hook's hold options the repair keeps slack in hand at ends that meet the
margin, and the margin just under zero (hold_margin of -0.001 ns) does not
stop it, although section 6 chose that margin to do so. Only the ECO stage
passed those options (tools/README.rst, sections 3 and 5).

Every hold repair now passes the hook's hold options (repair_hold in
flow/corners.tcl), so the margin just under zero is no longer needed and
hold_margin in flow/settings.tcl is 0 ns again. The stage itself was run
with the change on the same database (run hold-cause-fix, commit
cbc9227). The table below compares the two runs.

.. table:: Stage after the tree before and after the fix

   ========================================== =============== ===============
   Figure                                     hold-cause-1    hold-cause-fix
   ========================================== =============== ===============
   ends under the margin at the hold repair   3,234           3,282
   hold buffers                               726             656
   area of the hold buffers                   9,884.9 um2     9,062.9 um2
   hold buffers at the 29 pins of the 38      38              0
   buffers at pins that met after setup       80              4
   cells resized by the hold repair           91              53
   cells                                      43,302          43,232
   standard-cell area                         920,069.5 um2   919,189.6 um2
   ========================================== =============== ===============

The count under the margin rises because the margin is now 0 ns, not
-0.001 ns. The next table gives the worst estimated slack of each scene, as
reports/post_cts.txt gives it.

.. table:: Estimated slack after the stage by scene (ns)

   ====================== ========= ========= ========= =========
   Scene                  Setup     Setup     Hold      Hold
                          before    after     before    after
   ====================== ========= ========= ========= =========
   slow_1p08V_125C        0.908     0.806     0.152     0.032
   typ_1p20V_25C          2.507     2.507     0.074     0.009
   fast_1p32V_m40C        3.239     3.239     0.032     0.002
   shift_slow_1p08V_125C  2.042     2.042     0.152     0.032
   shift_typ_1p20V_25C    4.238     4.238     0.074     0.009
   shift_fast_1p32V_m40C  5.461     5.461     0.032     0.002
   mbist_slow_1p08V_125C  0.908     0.806     0.152     0.032
   mbist_typ_1p20V_25C    2.507     2.507     0.074     0.009
   mbist_fast_1p32V_m40C  3.239     3.239     0.032     0.002
   ====================== ========= ========= ========= =========

Every end that misses hold on the estimate still gets its buffers, since
every scene meets after the stage. The setup slack at the slow corner drops
by 0.102 ns, and its worst end is now u_ctx2's B_DIN[7]. In the func mode
that path passes a sg13g2_dlygate4sd3_1 (hold15729) and a sg13g2_buf_2 at
a point that it shares with u_ctx1's B_DIN[7], which misses hold by
0.048 ns without them. Release 2.0 had one sg13g2_buf_2 (hold15981) at
that point.

The routed need of the 80 buffers was taken from
flow/report_hold_buffers.tcl, run again on release 2.0's routed DEF and
sign-off's fast and slow SPEF (run hold-cause-report), which gave the same
tables as section 10. At the fast corner 33 of the 80 are needed by no mode
and 13 by the ECO margin alone. The other 34 are needed by every mode, 5 of
them at the slow corner as well, so the padding happened to cover 32
endpoints that miss once routed. In hold-cause-fix, 29 of these 32 have no
hold buffer on their worst estimated path and meet there by +0.001 to
+0.078 ns. Of the 387 endpoints that the 667 buffers needed by a mode delay,
354 keep at least one hold buffer on that path, against 383 in release 2.0.
The ends that lost their buffers are left to the repair at global route and
to the ECO's 0.03 ns margin on the extracted routes, as section 6 intends.

What stays open:

* Nothing was routed or signed off. The routed hold buffers, the ECO's
  share of them and the routed slack come from release 2.1's run.
* The repair at global route takes the same proc and margin, and was not
  run with them.
* The 4 buffers of hold-cause-fix at pins that met after the setup repair
  were not traced. The hold repair's own resizing may explain them.
* The scripts that timed the steps and joined the tables were kept in the
  build folder, not in the repository, so make does not rebuild the first
  table or the counts of the 80 and of the 387 endpoints.

11 Release 2.1
==============

The routed layout of release 2.1 (run signoff-11-record, the same layout as
signoff-11) was built with the fix of section 10.5 and the spare cells, and
holds 696 hold buffers. ``make hold-buffers`` read its routed DEF with the
record run's fast and slow SPEF. The table below counts the buffers by the
modes that need them at the fast corner.

.. table:: Hold buffers of signoff-11 by mode

   ======================== ========== ==========
   Modes that need it       signoff-10 signoff-11
   ======================== ========== ==========
   func, shift, mbist       502        504
   func, shift              103        84
   shift                    62         62
   margin only              23         38
   none                     44         8
   total                    734        696
   ======================== ========== ==========

The next table gives the causes of the buffers that no mode needs.

.. table:: Causes of the buffers of signoff-11 that no mode needs

   ============================== ============== ============ ========
   Cause                          Stage          Fast         Buffers
   ============================== ============== ============ ========
   estimate met                   after the tree margin only  3
   estimate met                   after the tree none         5
   estimate missed, routes meet   after the tree margin only  9
   estimate missed, routes meet   after the tree none         3
   margin of the ECO              ECO            margin only  26
   ============================== ============== ============ ========

The group of section 10.2 whose estimate met before the repair falls from
38 buffers to 8, and the buffers that no mode needs from 67 to 46. The ends
that the repair after the tree no longer pads are taken by the ECO's first
round on the extracted routes, where 26 buffers keep the 0.03 ns margin
and no mode needs them at the fast corner. The eight that remain after the
tree were not traced further. No buffer is needed at the slow corner
alone.
