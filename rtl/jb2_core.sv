// ----------------------------------------------------------------------------
// jb2_core.sv    codec core: ports, queues, search, coding, test
// ----------------------------------------------------------------------------

module jb2_core
  import jb2_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        comp_clk,
  input  logic [15:0] comp_data,
  input  logic        comp_valid,
  output logic        comp_ready,
  output logic [15:0] code_data,
  output logic        code_valid,
  input  logic        code_ready,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  input  logic        jtag_trst_n,
  output logic        jtag_tdo,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [13:0] scan_in,
  output logic [13:0] scan_out
);

  // Resets
  logic core_rst_n;
  logic core_dp_rst_n;
  logic comp_rst_n;
  logic comp_dp_rst_n;
  logic core_jtag_rst_n;
  logic spi_rst_n;
  logic dp_reset_req;
  logic dp_reset_busy;

  // Register controls and status
  logic                   port_en;
  logic                   bist_lock;
  logic [SCORE_BITS-1:0]  threshold;
  logic                   bad_record;
  logic                   overflow;
  logic                   search_busy;
  logic                   end_done;
  logic                   page_open;
  logic                   page_decode;
  logic [15:0]            instances;
  logic [15:0]            unmatched;
  logic [SYMBOL_BITS-1:0] symbol_count;
  // A decoded ID at or above SYMBOLS is reported as IRQ bit 3
  logic                   id_range;

  // SPI requests
  logic        spi_req_toggle;
  logic        spi_req_write;
  logic [6:0]  spi_req_addr;
  logic [15:0] spi_req_wdata;
  logic [15:0] spi_rd_data;

  // Queues
  logic [15:0] rx_data;
  logic        rx_valid;
  logic        rx_ready;
  logic [15:0] iq_data;
  logic        iq_valid;
  logic        iq_ready;
  logic [15:0] oq_data;
  logic        oq_valid;
  logic        oq_ready;
  logic [15:0] tx_data;
  logic        tx_valid;
  logic        tx_ready;

  // Search to coding
  job_t                   job;
  logic                   job_valid;
  logic                   job_ready;
  logic                   cand_rd_en;
  logic                   cand_rd_buffer;
  logic [4:0]             cand_rd_row;
  logic [31:0]            cand_rd_data;
  logic                   cand_release;
  logic                   ref_rd_en;
  logic [LANE_BITS-1:0]   ref_rd_bank;
  logic [SLOT_BITS-1:0]   ref_rd_slot;
  logic [3:0]             ref_rd_word;
  logic [63:0]            ref_rd_data;
  logic                   ref_rd_valid;
  logic [SYMBOL_BITS-1:0] size_rd_symbol;
  logic [4:0]             size_rd_width_m1;
  logic [4:0]             size_rd_height_m1;
  logic [LANE_BITS-1:0]   size_rd_bank;
  logic [SLOT_BITS-1:0]   size_rd_slot;
  logic [7:0]             code_byte;
  logic                   code_byte_valid;
  logic                   code_byte_ready;
  logic                   decode_done;
  logic                   coder_idle;

  // Memory BIST
  logic        mbist_req_toggle;
  logic [10:0] mbist_select;
  logic        mbist_busy;
  logic        mbist_done;
  logic [15:0] mbist_fail;
  logic        mbist_start;
  bist_cmd_t   bist_cmd_core;
  bist_cmd_t   bist_cmd_comp;
  logic [15:0] bist_sel;
  logic [15:0] bist_fail;

  assign scan_out = '0;

  jb2_resets u_resets (
    .core_clk        (core_clk),
    .comp_clk        (comp_clk),
    .rst_n           (rst_n),
    .jtag_trst_n     (jtag_trst_n),
    .test_mode       (test_mode),
    .dp_reset_req    (dp_reset_req),
    .core_rst_n      (core_rst_n),
    .core_dp_rst_n   (core_dp_rst_n),
    .comp_rst_n      (comp_rst_n),
    .comp_dp_rst_n   (comp_dp_rst_n),
    .core_jtag_rst_n (core_jtag_rst_n),
    .spi_rst_n       (spi_rst_n),
    .dp_reset_busy   (dp_reset_busy)
  );

  jb2_port_rx u_port_rx (
    .clk        (comp_clk),
    .rst_n      (comp_dp_rst_n),
    .port_en    (port_en),
    .bist_lock  (bist_lock),
    .comp_data  (comp_data),
    .comp_valid (comp_valid),
    .comp_ready (comp_ready),
    .wr_data    (rx_data),
    .wr_valid   (rx_valid),
    .wr_ready   (rx_ready)
  );

  jb2_queue u_in_queue (
    .wr_clk         (comp_clk),
    .wr_rst_n       (comp_dp_rst_n),
    .wr_sys_rst_n   (comp_rst_n),
    .wr_data        (rx_data),
    .wr_valid       (rx_valid),
    .wr_ready       (rx_ready),
    .rd_clk         (core_clk),
    .rd_rst_n       (core_dp_rst_n),
    .rd_sys_rst_n   (core_rst_n),
    .rd_data        (iq_data),
    .rd_valid       (iq_valid),
    .rd_ready       (iq_ready),
    .scan_en        (scan_en),
    .bist_cmd_wr    (bist_cmd_comp),
    .bist_sel_wr    (bist_sel[12]),
    .bist_fail_wr   (bist_fail[12]),
    .bist_cmd_rd    (bist_cmd_core),
    .bist_sel_rd    (bist_sel[13]),
    .bist_fail_rd   (bist_fail[13])
  );

  jb2_search u_search (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .dp_rst_n          (core_dp_rst_n),
    .scan_en           (scan_en),
    .iq_data           (iq_data),
    .iq_valid          (iq_valid),
    .iq_ready          (iq_ready),
    .threshold         (threshold),
    .job               (job),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .cand_rd_en        (cand_rd_en),
    .cand_rd_buffer    (cand_rd_buffer),
    .cand_rd_row       (cand_rd_row),
    .cand_rd_data      (cand_rd_data),
    .cand_release      (cand_release),
    .ref_rd_en         (ref_rd_en),
    .ref_rd_bank       (ref_rd_bank),
    .ref_rd_slot       (ref_rd_slot),
    .ref_rd_word       (ref_rd_word),
    .ref_rd_data       (ref_rd_data),
    .ref_rd_valid      (ref_rd_valid),
    .size_rd_symbol    (size_rd_symbol),
    .size_rd_width_m1  (size_rd_width_m1),
    .size_rd_height_m1 (size_rd_height_m1),
    .size_rd_bank      (size_rd_bank),
    .size_rd_slot      (size_rd_slot),
    .code_byte         (code_byte),
    .code_byte_valid   (code_byte_valid),
    .code_byte_ready   (code_byte_ready),
    .decode_done       (decode_done),
    .coder_idle        (coder_idle),
    .symbol_count      (symbol_count),
    .busy              (search_busy),
    .bad_record        (bad_record),
    .overflow          (overflow),
    .bist_cmd          (bist_cmd_core),
    .bist_sel          (bist_sel[5:0]),
    .bist_fail         (bist_fail[5:0])
  );

  jb2_coding u_coding (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .dp_rst_n          (core_dp_rst_n),
    .scan_en           (scan_en),
    .job               (job),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .cand_rd_en        (cand_rd_en),
    .cand_rd_buffer    (cand_rd_buffer),
    .cand_rd_row       (cand_rd_row),
    .cand_rd_data      (cand_rd_data),
    .cand_release      (cand_release),
    .ref_rd_en         (ref_rd_en),
    .ref_rd_bank       (ref_rd_bank),
    .ref_rd_slot       (ref_rd_slot),
    .ref_rd_word       (ref_rd_word),
    .ref_rd_data       (ref_rd_data),
    .ref_rd_valid      (ref_rd_valid),
    .size_rd_symbol    (size_rd_symbol),
    .size_rd_width_m1  (size_rd_width_m1),
    .size_rd_height_m1 (size_rd_height_m1),
    .size_rd_bank      (size_rd_bank),
    .size_rd_slot      (size_rd_slot),
    .code_byte         (code_byte),
    .code_byte_valid   (code_byte_valid),
    .code_byte_ready   (code_byte_ready),
    .decode_done       (decode_done),
    .coder_idle        (coder_idle),
    .symbol_count      (symbol_count),
    .oq_data           (oq_data),
    .oq_valid          (oq_valid),
    .oq_ready          (oq_ready),
    .end_done          (end_done),
    .page_open         (page_open),
    .page_decode       (page_decode),
    .instances         (instances),
    .unmatched         (unmatched),
    // A decoded ID at or above SYMBOLS is reported as IRQ bit 3
    .id_range          (id_range),
    .bist_cmd          (bist_cmd_core),
    .bist_sel          (bist_sel[11:6]),
    .bist_fail         (bist_fail[11:6])
  );

  jb2_queue u_out_queue (
    .wr_clk         (core_clk),
    .wr_rst_n       (core_dp_rst_n),
    .wr_sys_rst_n   (core_rst_n),
    .wr_data        (oq_data),
    .wr_valid       (oq_valid),
    .wr_ready       (oq_ready),
    .rd_clk         (comp_clk),
    .rd_rst_n       (comp_dp_rst_n),
    .rd_sys_rst_n   (comp_rst_n),
    .rd_data        (tx_data),
    .rd_valid       (tx_valid),
    .rd_ready       (tx_ready),
    .scan_en        (scan_en),
    .bist_cmd_wr    (bist_cmd_core),
    .bist_sel_wr    (bist_sel[14]),
    .bist_fail_wr   (bist_fail[14]),
    .bist_cmd_rd    (bist_cmd_comp),
    .bist_sel_rd    (bist_sel[15]),
    .bist_fail_rd   (bist_fail[15])
  );

  jb2_port_tx u_port_tx (
    .clk        (comp_clk),
    .rst_n      (comp_dp_rst_n),
    .bist_lock  (bist_lock),
    .rd_data    (tx_data),
    .rd_valid   (tx_valid),
    .rd_ready   (tx_ready),
    .code_data  (code_data),
    .code_valid (code_valid),
    .code_ready (code_ready)
  );

  jb2_spi u_spi (
    .sclk       (spi_sclk),
    .cs_n       (spi_cs_n),
    .mosi       (spi_mosi),
    .miso       (spi_miso),
    .rst_n      (spi_rst_n),
    .test_mode  (test_mode),
    .req_toggle (spi_req_toggle),
    .req_write  (spi_req_write),
    .req_addr   (spi_req_addr),
    .req_wdata  (spi_req_wdata),
    .rd_data    (spi_rd_data)
  );

  jb2_regs u_regs (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .dp_rst_n       (core_dp_rst_n),
    .req_toggle     (spi_req_toggle),
    .req_write      (spi_req_write),
    .req_addr       (spi_req_addr),
    .req_wdata      (spi_req_wdata),
    .rd_data        (spi_rd_data),
    .port_en        (port_en),
    .dp_reset_req   (dp_reset_req),
    .dp_reset_busy  (dp_reset_busy),
    .threshold      (threshold),
    .bist_start     (mbist_start),
    .bist_lock      (bist_lock),
    .search_busy    (search_busy),
    .coder_idle     (coder_idle),
    .page_open      (page_open),
    .page_decode    (page_decode),
    .bad_record     (bad_record),
    .overflow       (overflow),
    .end_done       (end_done),
    .symbol_count   (symbol_count),
    .instances      (instances),
    .unmatched      (unmatched),
    // A decoded ID at or above SYMBOLS is reported as IRQ bit 3
    .id_range       (id_range),
    .irq            (irq)
  );

  jb2_tap u_tap (
    .tck          (jtag_tck),
    .trst_n       (jtag_trst_n),
    .tms          (jtag_tms),
    .tdi          (jtag_tdi),
    .tdo          (jtag_tdo),
    .req_toggle   (mbist_req_toggle),
    .select       (mbist_select),
    .status_busy  (mbist_busy),
    .status_done  (mbist_done),
    .status_fail  (mbist_fail)
  );

  jb2_mbist u_mbist (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_jtag_rst_n (core_jtag_rst_n),
    .comp_clk        (comp_clk),
    .comp_rst_n      (comp_rst_n),
    .scan_en         (scan_en),
    .req_toggle      (mbist_req_toggle),
    .select          (mbist_select),
    .busy            (mbist_busy),
    .done            (mbist_done),
    .fail            (mbist_fail),
    .start           (mbist_start),
    .bist_cmd_core   (bist_cmd_core),
    .bist_cmd_comp   (bist_cmd_comp),
    .bist_sel        (bist_sel),
    .bist_fail       (bist_fail)
  );

endmodule
