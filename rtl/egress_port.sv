// -----------------------------------------------------------------------------
// egress_port.sv : egress Telecom bus output registers
// -----------------------------------------------------------------------------
module egress_port (
  input  logic       clk,
  input  logic       rst_n,

  // Egress FIFO read side, first word fall-through
  input  logic       fifo_rd_valid,
  input  logic [9:0] fifo_rd_data,
  output logic       fifo_rd_en,

  // Telecom bus
  output logic [7:0] egress_data,
  output logic       egress_parity,
  output logic       egress_spe,
  output logic       egress_c1j1
);

  // One entry per line cycle. An empty FIFO gives an idle byte (all zero,
  // parity set), which only happens before the core has filled it.
  assign fifo_rd_en = fifo_rd_valid;

  // Output registers, nothing between Q and the pads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egress_data   <= 8'd0;
      egress_spe    <= 1'b0;
      egress_c1j1   <= 1'b0;
      egress_parity <= 1'b1;
    end else if (fifo_rd_valid) begin
      egress_data   <= fifo_rd_data[7:0];
      egress_spe    <= fifo_rd_data[8];
      egress_c1j1   <= fifo_rd_data[9];
      egress_parity <= ~^fifo_rd_data;
    end else begin
      egress_data   <= 8'd0;
      egress_spe    <= 1'b0;
      egress_c1j1   <= 1'b0;
      egress_parity <= 1'b1;
    end
  end

endmodule
