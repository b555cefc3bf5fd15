// -----------------------------------------------------------------------------
// reset_handshake.sv : reset handshake between two clock domains
// -----------------------------------------------------------------------------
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

  // ---------------------------------------------------------------------------
  // Side A
  // ---------------------------------------------------------------------------
  // A local reset raises the request, which stays up until the other side
  // acknowledges. A side is clear while its own request is up, while it
  // acknowledges the other side, and while the other side still acknowledges
  // it. Every level is held until the far side has seen it, so no pulse
  // width depends on the clock ratio.
  logic a_request;
  logic a_acknowledge;
  logic b_request;
  logic b_acknowledge;
  logic b_request_seen_a;
  logic b_acknowledge_seen_a;

  sync_cell #(.WIDTH(2)) a_sync (
    .clk      (a_clk),
    .rst_n    (a_rst_n),
    .data_in  ({b_request, b_acknowledge}),
    .data_out ({b_request_seen_a, b_acknowledge_seen_a})
  );

  always_ff @(posedge a_clk or negedge a_rst_n) begin
    if (!a_rst_n) begin
      a_request     <= 1'b1;
      a_acknowledge <= 1'b0;
    end else begin
      a_request     <= a_request & ~b_acknowledge_seen_a;
      a_acknowledge <= b_request_seen_a & (a_clear | ~a_hold);
    end
  end

  assign a_clear = a_request | a_acknowledge | b_acknowledge_seen_a;
  assign a_stop  = a_clear | b_request_seen_a;

  // Registers that the other side samples may be zeroed only while that
  // side is known to be clear, so that it never captures a reset edge.
  assign a_zero  = a_clear & (a_acknowledge | b_acknowledge_seen_a);

  // ---------------------------------------------------------------------------
  // Side B
  // ---------------------------------------------------------------------------
  logic a_request_seen_b;
  logic a_acknowledge_seen_b;

  sync_cell #(.WIDTH(2)) b_sync (
    .clk      (b_clk),
    .rst_n    (b_rst_n),
    .data_in  ({a_request, a_acknowledge}),
    .data_out ({a_request_seen_b, a_acknowledge_seen_b})
  );

  always_ff @(posedge b_clk or negedge b_rst_n) begin
    if (!b_rst_n) begin
      b_request     <= 1'b1;
      b_acknowledge <= 1'b0;
    end else begin
      b_request     <= b_request & ~a_acknowledge_seen_b;
      b_acknowledge <= a_request_seen_b & (b_clear | ~b_hold);
    end
  end

  assign b_clear = b_request | b_acknowledge | a_acknowledge_seen_b;
  assign b_stop  = b_clear | a_request_seen_b;
  assign b_zero  = b_clear & (b_acknowledge | a_acknowledge_seen_b);

endmodule
