=========================================
Path classes at 8.0 ns
=========================================

1 Runs
======

make path-classes times a routed layout with the project's constraints as
they stand and gives the worst setup path of each class of the timing plan
(specification, section 14.2), at the slow corner with the sign-off
parasitics, in func and mbist. The tables below are the output of
signoff/path_classes.py from flow/path_classes.tcl, copied as generated.

* classes-2.2-at-8.0: release 2.2's routed layout (run signoff-12 build, at
  commit fbc6403) with core_clk at 8.0 ns and no other change. It gives the
  budgets of the plan.
* classes-3.0: release 3.0's routed layout from the build of run
  signoff-13-record at commit 53cb7b0, with its own sign-off parasitics.

A class whose paths start and end on core_clk closes down to the period
less its slack. The port classes are timed on comp_clk and code_clk and do
not move with the core period.

2 Release 2.2 at 8.0 ns (classes-2.2-at-8.0)
============================================

Mode func, corner slow_1p08V_125C, core_clk 8.000 ns (run classes-2.2-at-8.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Layout /var/cache/jb2/rel22-build/flow/jb2_chip.final.def, parasitics /var/cache/jb2/rel22-build/signoff/jb2_chip/parasitics/slow_1p08V_125C.spef, constraints constraints/func.sdc.

.. list-table::
   :header-rows: 1

   * - class
     - slack (ns)
     - clocks
     - closes down to (ns)
     - start
     - end
   * - SRAM reads into their registers
     - +0.365
     - core_clk to core_clk
     - 7.635
     - ``u_search.g_lane[4].u_lane.u_bank.u_sram/A_DOUT[62]``
     - ``u_search.g_lane[4].u_lane.u_bank.rdata[62]/D``
   * - SRAM address, data and enables
     - +0.770
     - core_clk to core_clk
     - 7.230
     - ``u_coding.u_mq.bit_out/Q``
     - ``u_coding.u_context.u_ctx2.u_sram/A_ADDR[5]``
   * - decode context loop
     - +0.558
     - core_clk to core_clk
     - 7.442
     - ``u_coding.u_context.u_ctx2.rdata[2]/Q``
     - ``u_coding.u_mq.chigh[15]/D``
   * - match lane control
     - -0.090
     - core_clk to core_clk
     - 8.090
     - ``u_search.g_lane[4].u_lane.probe_left/Q``
     - ``u_search.g_lane[4].u_lane.next_valid/D``
   * - clock-gate enables
     - -0.011
     - core_clk to core_clk
     - 8.011
     - ``u_search.g_lane[4].u_lane.probe_left/Q``
     - ``clockgate/GATE``
   * - reduction
     - +0.450
     - core_clk to core_clk
     - 7.550
     - ``u_search.g_lane[4].u_lane.probe_left/Q``
     - ``u_search.u_reduce.fetched_height_m1[4]/D``
   * - reference window
     - +1.322
     - core_clk to core_clk
     - 6.678
     - ``u_coding.u_coder.page_decode_r/Q``
     - ``u_coding.u_reference.step_pixel/D``
   * - coder and emitter
     - +0.272
     - core_clk to core_clk
     - 7.728
     - ``u_coding.u_coder.issued_count[0]/Q``
     - ``u_coding.u_coder.mq_bit/D``
   * - parser and candidate buffers
     - +0.755
     - core_clk to core_clk
     - 7.245
     - ``u_coding.u_emit.emit_state[0]/Q``
     - ``u_search.u_candidate.cand_rd_data[18]/D``
   * - registers, interrupt and resets
     - +0.719
     - core_clk to core_clk
     - 7.281
     - ``u_coding.u_mq.flush_phase[2]/Q``
     - ``u_regs.rd_data[0]/D``
   * - port clock logic and queues
     - +0.808
     - core_clk to core_clk
     - 7.192
     - ``u_mbist.u_core_ctrl.write/Q``
     - ``u_out_queue.u_sram.u_collar_a.bist_ren/D``
   * - TAP and BIST control
     - +2.906
     - core_clk to core_clk
     - 5.094
     - ``u_mbist.selected[10]/Q``
     - ``u_mbist.u_core_ctrl.active/D``
   * - reset recovery
     - +2.876
     - core_clk to core_clk
     - 5.124
     - ``u_resets.u_sync_core.stage2/Q``
     - ``u_coding.u_context.u_ctx2.u_collar_a.bist_wen/RESET_B``
   * - port paths
     - +1.248
     - comp_clk to code_clk
     - not core_clk
     - ``u_port_tx.head/Q``
     - ``code_data[14]``
   * - ports_in
     - +1.083
     - code_clk to comp_clk
     - not core_clk
     - ``code_ready``
     - ``u_port_tx.slot1_full/D``

Mode mbist, corner slow_1p08V_125C, core_clk 8.000 ns (run classes-2.2-at-8.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Layout /var/cache/jb2/rel22-build/flow/jb2_chip.final.def, parasitics /var/cache/jb2/rel22-build/signoff/jb2_chip/parasitics/slow_1p08V_125C.spef, constraints constraints/mbist.sdc.

.. list-table::
   :header-rows: 1

   * - class
     - slack (ns)
     - clocks
     - closes down to (ns)
     - start
     - end
   * - SRAM reads into their registers
     - +0.365
     - core_clk to core_clk
     - 7.635
     - ``u_search.g_lane[4].u_lane.u_bank.u_sram/A_DOUT[62]``
     - ``u_search.g_lane[4].u_lane.u_bank.rdata[62]/D``
   * - SRAM address, data and enables
     - +0.770
     - core_clk to core_clk
     - 7.230
     - ``u_coding.u_mq.bit_out/Q``
     - ``u_coding.u_context.u_ctx2.u_sram/A_ADDR[5]``
   * - decode context loop
     - +0.558
     - core_clk to core_clk
     - 7.442
     - ``u_coding.u_context.u_ctx2.rdata[2]/Q``
     - ``u_coding.u_mq.chigh[15]/D``
   * - match lane control
     - -0.090
     - core_clk to core_clk
     - 8.090
     - ``u_search.g_lane[4].u_lane.probe_left/Q``
     - ``u_search.g_lane[4].u_lane.next_valid/D``
   * - clock-gate enables
     - -0.011
     - core_clk to core_clk
     - 8.011
     - ``u_search.g_lane[4].u_lane.probe_left/Q``
     - ``clockgate/GATE``
   * - reduction
     - +0.450
     - core_clk to core_clk
     - 7.550
     - ``u_search.g_lane[4].u_lane.probe_left/Q``
     - ``u_search.u_reduce.fetched_height_m1[4]/D``
   * - reference window
     - +1.322
     - core_clk to core_clk
     - 6.678
     - ``u_coding.u_coder.page_decode_r/Q``
     - ``u_coding.u_reference.step_pixel/D``
   * - coder and emitter
     - +0.272
     - core_clk to core_clk
     - 7.728
     - ``u_coding.u_coder.issued_count[0]/Q``
     - ``u_coding.u_coder.mq_bit/D``
   * - parser and candidate buffers
     - +0.755
     - core_clk to core_clk
     - 7.245
     - ``u_coding.u_emit.emit_state[0]/Q``
     - ``u_search.u_candidate.cand_rd_data[18]/D``
   * - registers, interrupt and resets
     - +0.719
     - core_clk to core_clk
     - 7.281
     - ``u_coding.u_mq.flush_phase[2]/Q``
     - ``u_regs.rd_data[0]/D``
   * - port clock logic and queues
     - +0.808
     - core_clk to core_clk
     - 7.192
     - ``u_mbist.u_core_ctrl.write/Q``
     - ``u_out_queue.u_sram.u_collar_a.bist_ren/D``
   * - TAP and BIST control
     - +2.906
     - core_clk to core_clk
     - 5.094
     - ``u_mbist.selected[10]/Q``
     - ``u_mbist.u_core_ctrl.active/D``
   * - reset recovery
     - +2.876
     - core_clk to core_clk
     - 5.124
     - ``u_resets.u_sync_core.stage2/Q``
     - ``u_coding.u_context.u_ctx2.u_collar_a.bist_wen/RESET_B``
   * - port paths
     - +1.248
     - comp_clk to code_clk
     - not core_clk
     - ``u_port_tx.head/Q``
     - ``code_data[14]``
   * - ports_in
     - +1.083
     - code_clk to comp_clk
     - not core_clk
     - ``code_ready``
     - ``u_port_tx.slot1_full/D``

3 Release 3.0 (classes-3.0)
===========================

Mode func, corner slow_1p08V_125C, core_clk 8.000 ns (run classes-3.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Layout build/flow/jb2_chip.final.def, parasitics build/signoff-record/jb2_chip/parasitics/slow_1p08V_125C.spef, constraints constraints/func.sdc.

.. list-table::
   :header-rows: 1

   * - class
     - slack (ns)
     - clocks
     - closes down to (ns)
     - start
     - end
   * - SRAM reads into their registers
     - +0.364
     - core_clk to core_clk
     - 7.636
     - ``u_coding.u_context.u_ctx1.u_sram/A_DOUT[29]``
     - ``u_coding.u_context.u_ctx1.rdata[29]/D``
   * - SRAM address, data and enables
     - +0.822
     - core_clk to core_clk
     - 7.178
     - ``u_coding.u_context.u_ctx1.rdata[24]/Q``
     - ``u_coding.u_context.u_ctx0.u_sram/B_DIN[2]``
   * - decode context loop
     - +0.738
     - core_clk to core_clk
     - 7.262
     - ``u_coding.u_coder.issued_seq[0]/Q``
     - ``u_coding.u_context.access_word[7]/D``
   * - match lane control
     - +0.332
     - core_clk to core_clk
     - 7.668
     - ``u_search.g_lane[5].u_lane.probe_left/Q``
     - ``u_search.g_lane[5].u_lane.next_valid/D``
   * - clock-gate enables
     - +0.376
     - core_clk to core_clk
     - 7.624
     - ``u_search.g_lane[5].u_lane.probe_left/Q``
     - ``clockgate/GATE``
   * - reduction
     - +0.328
     - core_clk to core_clk
     - 7.672
     - ``u_search.u_reduce.lookup_slot[3]/Q``
     - ``u_search.u_reduce.size_rd_height_m1[3]/D``
   * - reference window
     - +1.292
     - core_clk to core_clk
     - 6.708
     - ``u_coding.u_mq.held_byte[4]/Q``
     - ``u_coding.u_reference.step_pixel/D``
   * - coder and emitter
     - +1.043
     - core_clk to core_clk
     - 6.957
     - ``u_coding.u_coder.slot_change/Q``
     - ``u_coding.u_coder.slot_s[16]/D``
   * - parser and candidate buffers
     - +0.900
     - core_clk to core_clk
     - 7.100
     - ``u_coding.u_emit.emit_state[2]/Q``
     - ``u_search.u_candidate.cand_rd_data[8]/D``
   * - registers, interrupt and resets
     - +2.219
     - core_clk to core_clk
     - 5.781
     - ``u_coding.u_mq.flush_phase[0]/Q``
     - ``u_regs.rd_data[0]/D``
   * - port clock logic and queues
     - +0.855
     - comp_clk to comp_clk
     - not core_clk
     - ``comp_data[2]``
     - ``u_port_rx.in_data[2]/D``
   * - TAP and BIST control
     - +1.709
     - core_clk to core_clk
     - 6.291
     - ``u_mbist.u_core_ctrl.address[8]/Q``
     - ``u_mbist.u_core_ctrl.address[0]/D``
   * - reset recovery
     - +1.665
     - core_clk to core_clk
     - 6.335
     - ``u_resets.u_sync_core.stage2/Q``
     - ``u_search.g_lane[0].u_lane.u_bank.u_collar.bist_ren/RESET_B``
   * - port paths
     - +0.793
     - comp_clk to code_clk
     - not core_clk
     - ``u_port_tx.head/Q``
     - ``code_data[15]``
   * - ports_in
     - +0.855
     - comp_clk to comp_clk
     - not core_clk
     - ``comp_data[2]``
     - ``u_port_rx.in_data[2]/D``

Mode mbist, corner slow_1p08V_125C, core_clk 8.000 ns (run classes-3.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Layout build/flow/jb2_chip.final.def, parasitics build/signoff-record/jb2_chip/parasitics/slow_1p08V_125C.spef, constraints constraints/mbist.sdc.

.. list-table::
   :header-rows: 1

   * - class
     - slack (ns)
     - clocks
     - closes down to (ns)
     - start
     - end
   * - SRAM reads into their registers
     - +0.364
     - core_clk to core_clk
     - 7.636
     - ``u_coding.u_context.u_ctx1.u_sram/A_DOUT[29]``
     - ``u_coding.u_context.u_ctx1.rdata[29]/D``
   * - SRAM address, data and enables
     - +0.822
     - core_clk to core_clk
     - 7.178
     - ``u_coding.u_context.u_ctx1.rdata[24]/Q``
     - ``u_coding.u_context.u_ctx0.u_sram/B_DIN[2]``
   * - decode context loop
     - +0.738
     - core_clk to core_clk
     - 7.262
     - ``u_coding.u_coder.issued_seq[0]/Q``
     - ``u_coding.u_context.access_word[7]/D``
   * - match lane control
     - +0.332
     - core_clk to core_clk
     - 7.668
     - ``u_search.g_lane[5].u_lane.probe_left/Q``
     - ``u_search.g_lane[5].u_lane.next_valid/D``
   * - clock-gate enables
     - +0.376
     - core_clk to core_clk
     - 7.624
     - ``u_search.g_lane[5].u_lane.probe_left/Q``
     - ``clockgate/GATE``
   * - reduction
     - +0.328
     - core_clk to core_clk
     - 7.672
     - ``u_search.u_reduce.lookup_slot[3]/Q``
     - ``u_search.u_reduce.size_rd_height_m1[3]/D``
   * - reference window
     - +1.292
     - core_clk to core_clk
     - 6.708
     - ``u_coding.u_mq.held_byte[4]/Q``
     - ``u_coding.u_reference.step_pixel/D``
   * - coder and emitter
     - +1.043
     - core_clk to core_clk
     - 6.957
     - ``u_coding.u_coder.slot_change/Q``
     - ``u_coding.u_coder.slot_s[16]/D``
   * - parser and candidate buffers
     - +0.900
     - core_clk to core_clk
     - 7.100
     - ``u_coding.u_emit.emit_state[2]/Q``
     - ``u_search.u_candidate.cand_rd_data[8]/D``
   * - registers, interrupt and resets
     - +2.219
     - core_clk to core_clk
     - 5.781
     - ``u_coding.u_mq.flush_phase[0]/Q``
     - ``u_regs.rd_data[0]/D``
   * - port clock logic and queues
     - +0.855
     - comp_clk to comp_clk
     - not core_clk
     - ``comp_data[2]``
     - ``u_port_rx.in_data[2]/D``
   * - TAP and BIST control
     - +1.709
     - core_clk to core_clk
     - 6.291
     - ``u_mbist.u_core_ctrl.address[8]/Q``
     - ``u_mbist.u_core_ctrl.address[0]/D``
   * - reset recovery
     - +1.665
     - core_clk to core_clk
     - 6.335
     - ``u_resets.u_sync_core.stage2/Q``
     - ``u_search.g_lane[0].u_lane.u_bank.u_collar.bist_ren/RESET_B``
   * - port paths
     - +0.793
     - comp_clk to code_clk
     - not core_clk
     - ``u_port_tx.head/Q``
     - ``code_data[15]``
   * - ports_in
     - +0.855
     - comp_clk to comp_clk
     - not core_clk
     - ``comp_data[2]``
     - ``u_port_rx.in_data[2]/D``
