// -----------------------------------------------------------------------------
// ingress_port.sv : Telecom bus capture and parity check
// -----------------------------------------------------------------------------
module ingress_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  ingress_data,
  input  logic        ingress_parity,
  input  logic        ingress_spe,
  input  logic        ingress_c1j1,

  output logic        fifo_wr_en,
  output logic [10:0] fifo_wr_data,
  output logic        fifo_wr_commit
);

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  // These flops take the pins with no logic in front, so that the 5.6 ns
  // input budget is spent on the pad and the wire alone.
  logic [7:0] capture_data;
  logic       capture_parity;
  logic       capture_spe;
  logic       capture_c1j1;

  always_ff @(posedge clk) begin
    capture_data   <= ingress_data;
    capture_parity <= ingress_parity;
    capture_spe    <= ingress_spe;
    capture_c1j1   <= ingress_c1j1;
  end

  // ---------------------------------------------------------------------------
  // Parity check and FIFO entry
  // ---------------------------------------------------------------------------
  logic parity_error;

  assign parity_error = ~^{capture_data, capture_spe, capture_c1j1, capture_parity};

  always_ff @(posedge clk) begin
    fifo_wr_data <= {parity_error, capture_c1j1, capture_spe, capture_data};
  end

  // After a reset the FIFO is written from the next frame start on. The
  // core cannot see the bytes lost in the reset, so it would count the bytes
  // that follow them into the wrong STS-1 and SPE column until that point.
  logic capture_valid;
  logic frame_start;
  logic framed;

  assign frame_start = capture_c1j1 & ~capture_spe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      framed        <= 1'b0;
      fifo_wr_en    <= 1'b0;
    end else begin
      capture_valid <= 1'b1;
      framed        <= framed | (capture_valid & frame_start);
      fifo_wr_en    <= capture_valid & (framed | frame_start);
    end
  end

  assign fifo_wr_commit = fifo_wr_en;

endmodule
