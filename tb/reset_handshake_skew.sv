// -----------------------------------------------------------------------------
// reset_handshake_skew.sv : handshake whose side A reset arrives late
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

package reset_skew_pkg;
  real handshake_skew_ns = 0.0;
endpackage

// Stands in for the RTL handshake in the FIFO unit bench, which builds the
// RTL module under the name reset_handshake_logic. Only the assertion on
// side A is delayed, so the write request rises that long after the FIFO's
// own flops see the reset.
module reset_handshake (
  input  logic a_clk,
  input  logic a_rst_n,
  input  logic a_hold,
  output logic a_clear,
  output logic a_stop,
  output logic a_zero,

  input  logic b_clk,
  input  logic b_rst_n,
  input  logic b_hold,
  output logic b_clear,
  output logic b_stop,
  output logic b_zero
);

  logic a_late_n = 1'b0;

  always @(a_rst_n) begin
    if (a_rst_n) begin
      a_late_n = 1'b1;
    end else begin
      #(reset_skew_pkg::handshake_skew_ns);
      a_late_n = a_rst_n;
    end
  end

  reset_handshake_logic handshake (
    .a_clk   (a_clk),
    .a_rst_n (a_late_n),
    .a_hold  (a_hold),
    .a_clear (a_clear),
    .a_stop  (a_stop),
    .a_zero  (a_zero),
    .b_clk   (b_clk),
    .b_rst_n (b_rst_n),
    .b_hold  (b_hold),
    .b_clear (b_clear),
    .b_stop  (b_stop),
    .b_zero  (b_zero)
  );

endmodule
