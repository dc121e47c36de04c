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
