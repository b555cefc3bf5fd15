// -----------------------------------------------------------------------------
// egress_skid_buffer.sv : byte buffer ahead of the egress FIFO
// -----------------------------------------------------------------------------
module egress_skid_buffer #(
  parameter int WIDTH      = 10,
  parameter int INDEX_BITS = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // The writer holds a credit for every entry, so a push is never refused
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop_ready,
  output logic             pop_valid,
  output logic [WIDTH-1:0] pop_data
);

  localparam int DEPTH = 1 << INDEX_BITS;

  logic [WIDTH-1:0]      entries [DEPTH];
  logic [INDEX_BITS:0]   write_index;
  logic [INDEX_BITS:0]   read_index;
  logic                  pop;
  logic                  storage_clk;

  assign pop_valid = write_index != read_index;
  assign pop       = pop_valid & pop_ready;
  assign pop_data  = entries[read_index[INDEX_BITS-1:0]];

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
    end else begin
      if (push_valid)
        write_index <= write_index + 1'b1;
      if (pop)
        read_index <= read_index + 1'b1;
    end
  end

  // Storage, clocked only on a push
  clock_gate storage_gate (
    .clk         (clk),
    .enable      (push_valid),
    .test_enable (test_enable),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    entries[write_index[INDEX_BITS-1:0]] <= push_data;
  end

endmodule
