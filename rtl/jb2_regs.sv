// ----------------------------------------------------------------------------
// jb2_regs.sv    register file, interrupt and SPI request side
// ----------------------------------------------------------------------------

module jb2_regs
  import jb2_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   dp_rst_n,
  input  logic                   req_toggle,
  input  logic                   req_write,
  input  logic [6:0]             req_addr,
  input  logic [15:0]            req_wdata,
  output logic [15:0]            rd_data,
  output logic                   port_en,
  output logic                   dp_reset_req,
  input  logic                   dp_reset_busy,
  output logic [SCORE_BITS-1:0]  threshold,
  input  logic                   bist_start,
  output logic                   bist_lock,
  input  logic                   search_busy,
  input  logic                   coder_idle,
  input  logic                   page_open,
  input  logic                   page_decode,
  input  logic                   bad_record,
  input  logic                   overflow,
  input  logic                   end_done,
  input  logic [SYMBOL_BITS-1:0] symbol_count,
  input  logic [15:0]            instances,
  input  logic [15:0]            unmatched,
  // A decoded ID at or above SYMBOLS is reported as IRQ bit 3
  input  logic                   id_range,
  output logic                   irq
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [6:0] ADDR_ID         = 7'h00;
  localparam logic [6:0] ADDR_CTRL       = 7'h01;
  localparam logic [6:0] ADDR_STATUS     = 7'h02;
  localparam logic [6:0] ADDR_THRESHOLD  = 7'h03;
  localparam logic [6:0] ADDR_IRQ_STATUS = 7'h04;
  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h05;
  localparam logic [6:0] ADDR_SYMBOLS    = 7'h06;
  localparam logic [6:0] ADDR_INSTANCES  = 7'h07;
  localparam logic [6:0] ADDR_UNMATCHED  = 7'h08;
  // Release 3.1: read-only revision, 0 on every earlier release (an address
  // that read 0) and 1 from release 3.1, in which an END record ends coded
  // data that has no marker. The value is made from tie cells, so that a
  // metal change can set it.
  localparam logic [6:0] ADDR_REVISION   = 7'h09;

  localparam logic [15:0]           CHIP_ID         = 16'h4A32;
  localparam logic [15:0]           REVISION        = 16'h0001;
  localparam logic [SCORE_BITS-1:0] THRESHOLD_RESET = SCORE_BITS'(64);

  localparam int IRQ_END_DONE   = 0;
  localparam int IRQ_BAD_RECORD = 1;
  localparam int IRQ_OVERFLOW   = 2;
  // A decoded ID at or above SYMBOLS is reported as IRQ bit 3
  localparam int IRQ_ID_RANGE   = 3;

  logic        toggle_synced;
  logic [1:0]  settle_count;
  logic        armed;
  logic        toggle_taken;
  logic        request;
  logic        access;
  logic        access_write;
  logic [6:0]  access_addr;
  logic [10:0] access_wdata;
  logic        write_ctrl;
  logic        write_threshold;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic [2:0]  events;
  logic [2:0]  events_last;
  // A decoded ID at or above SYMBOLS is reported as IRQ bit 3
  logic [3:0]  events_new;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [15:0] status;
  logic [15:0] read_value;

  // ==========================================================================
  // SPI requests
  // ==========================================================================

  jb2_sync u_sync_toggle (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (toggle_synced)
  );

  // Start after reset
  // The SPI side leaves reset directly and this side through a synchronizer,
  // so the toggle need not match the cleared copy here. After a reset the
  // toggle is given four cycles to pass the synchronizer and is then taken as
  // the starting value without acting on it, so no request is replayed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
      armed        <= 1'b0;
      toggle_taken <= 1'b0;
    end else if (!armed) begin
      settle_count <= settle_count + 2'd1;
      if (settle_count == 2'd3) begin
        armed        <= 1'b1;
        toggle_taken <= toggle_synced;
      end
    end else if (request) begin
      toggle_taken <= toggle_synced;
    end
  end

  assign request = armed & (toggle_synced ^ toggle_taken);

  // Request capture
  // The address and data have been stable since the toggle changed, and are
  // taken only under the synchronized toggle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access       <= 1'b0;
      access_write <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
    end else begin
      access <= request;
      if (request) begin
        access_write <= req_write;
        access_addr  <= req_addr;
        access_wdata <= req_wdata[10:0];
      end
    end
  end

  assign write_ctrl       = access & access_write & (access_addr == ADDR_CTRL);
  assign write_threshold  = access & access_write & (access_addr == ADDR_THRESHOLD);
  assign write_irq_status = access & access_write & (access_addr == ADDR_IRQ_STATUS);
  assign write_irq_enable = access & access_write & (access_addr == ADDR_IRQ_ENABLE);

  // ==========================================================================
  // Control registers
  // ==========================================================================

  // PORT_EN
  // Cleared by every reset of the stream path and held clear while a
  // datapath reset runs. A write that starts a datapath reset leaves it clear.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      port_en <= 1'b0;
    end else if (dp_reset_busy) begin
      port_en <= 1'b0;
    end else if (write_ctrl) begin
      port_en <= access_wdata[0] & ~access_wdata[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_reset_req <= 1'b0;
      threshold    <= THRESHOLD_RESET;
      irq_enable   <= '0;
    end else begin
      dp_reset_req <= write_ctrl & access_wdata[1];
      if (write_threshold) begin
        threshold <= access_wdata[SCORE_BITS-1:0];
      end
      // A decoded ID at or above SYMBOLS is reported as IRQ bit 3
      if (write_irq_enable) begin
        irq_enable <= access_wdata[3:0];
      end
    end
  end

  // BIST_LOCK
  // BIST entry wins over a datapath reset that starts in the same cycle, so
  // the lock is never lost while the memories may be under test.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_lock <= 1'b0;
    end else if (bist_start) begin
      bist_lock <= 1'b1;
    end else if (dp_reset_req) begin
      bist_lock <= 1'b0;
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  // Events are taken on their rising edge, so a level or a pulse each sets
  // its bit once. A new event wins over a write of 1 in the same cycle.
  assign events[IRQ_END_DONE]   = end_done;
  assign events[IRQ_BAD_RECORD] = bad_record;
  assign events[IRQ_OVERFLOW]   = overflow;

  // A decoded ID at or above SYMBOLS is reported as IRQ bit 3. The coder's
  // report is a one-cycle pulse, so it needs no edge detection.
  assign events_new = {id_range, events & ~events_last};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_last <= '0;
      irq_status  <= '0;
      irq         <= 1'b0;
    end else begin
      events_last <= events;
      // A decoded ID at or above SYMBOLS is reported as IRQ bit 3
      if (write_irq_status) begin
        irq_status <= (irq_status & ~access_wdata[3:0]) | events_new;
      end else begin
        irq_status <= irq_status | events_new;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  assign status = {
    8'd0,
    irq_status[IRQ_OVERFLOW],
    irq_status[IRQ_BAD_RECORD],
    port_en & ~bist_lock,
    bist_lock,
    dp_reset_busy,
    page_open,
    page_decode,
    search_busy | ~coder_idle
  };

  always_comb begin
    case (access_addr)
      ADDR_ID:         read_value = CHIP_ID;
      ADDR_CTRL:       read_value = {14'd0, dp_reset_busy, port_en};
      ADDR_STATUS:     read_value = status;
      ADDR_THRESHOLD:  read_value = 16'(threshold);
      // A decoded ID at or above SYMBOLS is reported as IRQ bit 3
      ADDR_IRQ_STATUS: read_value = {12'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {12'd0, irq_enable};
      ADDR_SYMBOLS:    read_value = 16'(symbol_count);
      ADDR_INSTANCES:  read_value = instances;
      ADDR_UNMATCHED:  read_value = unmatched;
      ADDR_REVISION:   read_value = REVISION;
      default:         read_value = '0;
    endcase
  end

  // rd_data holds until the next request, while the SPI side takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else if (access && !access_write) begin
      rd_data <= read_value;
    end
  end

endmodule
