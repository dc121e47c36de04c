{
  "top": "jb2_chip",
  "files": [
    "rtl/jb2_pkg.sv",
    "rtl/jb2_sync.sv",
    "rtl/jb2_reset_sync.sv",
    "rtl/jb2_clock_gate.sv",
    "rtl/jb2_bist_collar.sv",
    "rtl/jb2_sram_1p512x64.sv",
    "rtl/jb2_sram_2p512x32.sv",
    "rtl/jb2_sram_2p256x16.sv",
    "rtl/jb2_resets.sv",
    "rtl/jb2_port_rx.sv",
    "rtl/jb2_queue.sv",
    "rtl/jb2_port_tx.sv",
    "rtl/jb2_parser.sv",
    "rtl/jb2_candidate.sv",
    "rtl/jb2_match_lane.sv",
    "rtl/jb2_reduce.sv",
    "rtl/jb2_search.sv",
    "rtl/jb2_mq.sv",
    "rtl/jb2_context.sv",
    "rtl/jb2_reference.sv",
    "rtl/jb2_coder.sv",
    "rtl/jb2_emit.sv",
    "rtl/jb2_coding.sv",
    "rtl/jb2_spi.sv",
    "rtl/jb2_regs.sv",
    "rtl/jb2_tap.sv",
    "rtl/jb2_mbist_ctrl.sv",
    "rtl/jb2_mbist.sv",
    "rtl/jb2_core.sv",
    "rtl/jb2_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "comp_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "spi_sclk", "period_ns": 50.0, "target_ns": 50.0},
    {"port": "jtag_tck", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "jtag_trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "jb2_tb",
    "files": [
      "tb/jb2_tb_reads_pkg.sv",
      "tb/jb2_tb_spi.sv",
      "tb/jb2_tb_jtag.sv",
      "tb/jb2_tb_source.sv",
      "tb/jb2_tb_sink.sv",
      "tb/jb2_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=exact",
      "+test=decode",
      "+test=mixed",
      "+test=resets",
      "+test=spi",
      "+test=bist",
      "+test=bist_fault +fault_sram=u_in_queue.u_sram.u_sram +fault_port=B +fault_bit=6 +fault_value=1",
      "+test=dictionary",
      "+test=carry",
      "+test=id_range",
      "+test=end"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jb2_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
