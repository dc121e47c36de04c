// ----------------------------------------------------------------------------
// jb2_tb_bank_sram.sv    dictionary bank model that reports its accesses
// ----------------------------------------------------------------------------

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  string path;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) u_array (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // The path is kept in the module, not in a block, so that %m names the
  // instance. The reads package takes the lane from its end alone.
  initial path = $sformatf("%m");

  // Functional accesses only, BIST takes the pins when A_BIST_EN is high
  always @(posedge A_CLK) begin
    if (A_MEN === 1'b1 && A_BIST_EN !== 1'b1) begin
      if (A_WEN === 1'b1)
        jb2_tb_reads_pkg::access(path, 1'b1, A_ADDR, A_DIN);
      else if (A_REN === 1'b1)
        jb2_tb_reads_pkg::access(path, 1'b0, A_ADDR, 64'd0);
    end
  end

endmodule
