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
