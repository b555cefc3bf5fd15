// -----------------------------------------------------------------------------
// sram_2p_512x32.sv : two-port 512x32 SRAM with BIST access
// -----------------------------------------------------------------------------
module sram_2p_512x32
  import vtsar_pkg::*;
(
  input  logic        clk,

  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,

  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] wr_mask,

  /* verilator lint_off UNUSEDSIGNAL */
  input  bist_req_t   bist_req,
  /* verilator lint_on UNUSEDSIGNAL */
  output bist_rsp_t   bist_rsp
);

  // ---------------------------------------------------------------------------
  // Test multiplexer
  // ---------------------------------------------------------------------------
  // Port A reads and port B writes in normal operation. BIST drives both
  // ports in full and uses the low half of its 64-bit data fields.
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [8:0]  a_addr;
  logic [31:0] a_din;
  logic [31:0] a_mask;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [8:0]  b_addr;
  logic [31:0] b_din;
  logic [31:0] b_mask;

  assign a_men  = bist_req.en ? bist_req.a_men         : rd_en;
  assign a_wen  = bist_req.en ? bist_req.a_wen         : 1'b0;
  assign a_ren  = bist_req.en ? bist_req.a_ren         : rd_en;
  assign a_addr = bist_req.en ? bist_req.a_addr        : rd_addr;
  assign a_din  = bist_req.en ? bist_req.a_din[31:0]   : 32'd0;
  assign a_mask = bist_req.en ? bist_req.a_mask[31:0]  : 32'd0;

  assign b_men  = bist_req.en ? bist_req.b_men         : wr_en;
  assign b_wen  = bist_req.en ? bist_req.b_wen         : wr_en;
  assign b_ren  = bist_req.en ? bist_req.b_ren         : 1'b0;
  assign b_addr = bist_req.en ? bist_req.b_addr        : wr_addr;
  assign b_din  = bist_req.en ? bist_req.b_din[31:0]   : wr_data;
  assign b_mask = bist_req.en ? bist_req.b_mask[31:0]  : wr_mask;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  RM_IHPSG13_2P_512x32_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  // Nothing may sit between the macro and these flops, because the macro's
  // clock-to-output leaves under 2.2 ns of the core period at the slow corner.
  logic [31:0] b_data;

  always_ff @(posedge clk) begin
    rd_data <= a_dout;
    b_data  <= b_dout;
  end

  assign bist_rsp.a_dout = {32'd0, rd_data};
  assign bist_rsp.b_dout = {32'd0, b_data};

endmodule
