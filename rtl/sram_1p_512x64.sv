// -----------------------------------------------------------------------------
// sram_1p_512x64.sv : single-port 512x64 SRAM with BIST access
// -----------------------------------------------------------------------------
module sram_1p_512x64
  import vtsar_pkg::*;
(
  input  logic        clk,

  input  logic        en,
  input  logic        wr_en,
  input  logic [8:0]  addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  output logic [63:0] rd_data,

  /* verilator lint_off UNUSEDSIGNAL */
  input  bist_req_t   bist_req,
  /* verilator lint_on UNUSEDSIGNAL */
  output bist_rsp_t   bist_rsp
);

  // ---------------------------------------------------------------------------
  // Test multiplexer
  // ---------------------------------------------------------------------------
  // REN follows the enable, so a write also shows its merged word on rd_data.
  logic        men;
  logic        wen;
  logic        ren;
  logic [8:0]  mux_addr;
  logic [63:0] din;
  logic [63:0] mask;

  assign men      = bist_req.en ? bist_req.a_men  : en;
  assign wen      = bist_req.en ? bist_req.a_wen  : wr_en;
  assign ren      = bist_req.en ? bist_req.a_ren  : en;
  assign mux_addr = bist_req.en ? bist_req.a_addr : addr;
  assign din      = bist_req.en ? bist_req.a_din  : wr_data;
  assign mask     = bist_req.en ? bist_req.a_mask : wr_mask;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------
  logic [63:0] dout;

  RM_IHPSG13_1P_512x64_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (mux_addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  // Nothing may sit between the macro and this flop, because the macro's
  // clock-to-output leaves under 2.2 ns of the core period at the slow corner.
  always_ff @(posedge clk) begin
    rd_data <= dout;
  end

  assign bist_rsp.a_dout = rd_data;
  assign bist_rsp.b_dout = 64'd0;

endmodule
