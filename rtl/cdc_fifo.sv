// -----------------------------------------------------------------------------
// cdc_fifo.sv : Gray-pointer clock-crossing FIFO
// -----------------------------------------------------------------------------
module cdc_fifo #(
  parameter  int WIDTH          = 8,
  parameter  int DEPTH          = 16,
  parameter  bit PUBLISH_WRITES = 1'b0,
  localparam int ADDR_BITS      = (DEPTH == 8) ? 3 : (DEPTH == 16) ? 4 : 5
) (
  input  logic                 test_enable,

  input  logic                 wr_clk,
  input  logic                 wr_rst_n,
  input  logic                 wr_en,
  input  logic                 wr_commit,
  input  logic                 wr_abort,
  input  logic [WIDTH-1:0]     wr_data,
  output logic                 wr_ready,
  output logic                 wr_full,
  output logic                 wr_zero,

  input  logic                 rd_clk,
  input  logic                 rd_rst_n,
  input  logic                 rd_hold,
  input  logic                 rd_en,
  output logic [WIDTH-1:0]     rd_data,
  output logic                 rd_ready,
  output logic                 rd_empty,
  output logic [ADDR_BITS:0]   rd_count
);

  // Gray pointers need a power of two, and the fabric FIFOs need room for
  // one whole cell of five entries.
  if (DEPTH != 8 && DEPTH != 16 && DEPTH != 32) begin : gen_depth_check
    cdc_fifo_depth_must_be_8_16_or_32 unsupported_depth ();
  end

  localparam int PTR_BITS = ADDR_BITS + 1;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] to_binary(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] binary;
    binary[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset handshake
  // ---------------------------------------------------------------------------
  logic wr_clear;
  logic wr_stop;
  logic rd_clear;
  logic rd_stop;
  logic rd_zero;

  reset_handshake handshake (
    .a_clk   (wr_clk),
    .a_rst_n (wr_rst_n),
    .a_hold  (1'b0),
    .a_clear (wr_clear),
    .a_stop  (wr_stop),
    .a_zero  (wr_zero),
    .b_clk   (rd_clk),
    .b_rst_n (rd_rst_n),
    .b_hold  (rd_hold),
    .b_clear (rd_clear),
    .b_stop  (rd_stop),
    .b_zero  (rd_zero)
  );

  // ---------------------------------------------------------------------------
  // Write pointers
  // ---------------------------------------------------------------------------
  logic [PTR_BITS-1:0] wr_pointer;
  logic [PTR_BITS-1:0] wr_committed;
  logic [PTR_BITS-1:0] wr_published;
  logic [PTR_BITS-1:0] wr_published_gray;
  logic [PTR_BITS-1:0] rd_published_gray;
  logic [PTR_BITS-1:0] rd_gray_seen_wr;
  logic [PTR_BITS-1:0] wr_used;
  logic                wr_accept;
  logic                wr_write;
  logic                wr_close;
  logic                wr_discard;
  logic                wr_open;

  // The read side can still be taking a cell from the entries while a
  // write-side reset asserts, so the entry select and the full flag come
  // only from flops without an asynchronous reset (this synchronizer and
  // the write pointers, which the clear zeroes from the first edge).
  sync_cell #(.WIDTH(PTR_BITS)) rd_pointer_sync (
    .clk      (wr_clk),
    .rst_n    (1'b1),
    .data_in  (rd_published_gray),
    .data_out (rd_gray_seen_wr)
  );

  assign wr_used   = wr_pointer - to_binary(rd_gray_seen_wr);
  assign wr_ready  = ~wr_stop;
  assign wr_full   = wr_stop | (wr_used == PTR_BITS'(DEPTH));
  assign wr_accept = wr_en & ~wr_full;
  assign wr_write  = wr_accept & ~wr_discard;
  assign wr_close  = wr_commit & (wr_accept | ~wr_en);

  // An abort takes the write pointer back to the last commit, so the
  // entries of a bad cell are never published.
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_pointer   <= '0;
      wr_committed <= '0;
    end else if (wr_abort) begin
      wr_pointer   <= wr_committed;
    end else begin
      if (wr_write) begin
        wr_pointer <= wr_pointer + 1'b1;
      end
      if (wr_close && !wr_discard) begin
        wr_committed <= wr_pointer + PTR_BITS'(wr_write);
      end
    end
  end

  // A transfer is open from its first written entry to its commit or abort.
  // A local reset closes it at once, so its clear never discards the first
  // transfer after the reset.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_open <= 1'b0;
    end else if (wr_clear || wr_close || wr_abort) begin
      wr_open <= 1'b0;
    end else if (wr_write) begin
      wr_open <= 1'b1;
    end
  end

  // A clear requested by the read side can cut a transfer that the writer
  // has begun. The rest of it is dropped up to its commit or abort, so that
  // the read side never sees the tail of a cell. A commit or abort that
  // comes while the clear is still up ends the transfer as well.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_discard <= 1'b0;
    end else if (wr_close || wr_abort) begin
      wr_discard <= 1'b0;
    end else if (wr_clear) begin
      wr_discard <= wr_discard | wr_open;
    end
  end

  // The published pointer steps one entry a cycle towards the committed one,
  // so that it stays a Gray count although a commit can add a whole cell.
  // It has no asynchronous reset. A local reset freezes it, and it is zeroed
  // only once the read side is clear.
  //
  // A writer that never aborts may publish each entry as it is written
  // (PUBLISH_WRITES), and its reader then waits for a whole cell itself.
  // Waiting for the commit would add the five-cycle walk to every cell.
  logic [PTR_BITS-1:0] wr_target;

  if (PUBLISH_WRITES) begin : gen_publish_writes
    assign wr_target = wr_pointer;
  end else begin : gen_publish_commits
    assign wr_target = wr_committed;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_zero) begin
      wr_published      <= '0;
      wr_published_gray <= '0;
    end else if (!wr_clear && wr_published != wr_target) begin
      wr_published      <= wr_published + 1'b1;
      wr_published_gray <= to_gray(wr_published + 1'b1);
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  // Entries have no reset. A read side that is finishing a cell after a
  // write-side reset still reads valid words from them.
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate entry_gate (
      .clk         (wr_clk),
      .enable      (wr_write && wr_pointer[ADDR_BITS-1:0] == ADDR_BITS'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign storage[entry] = word;
  end

  // ---------------------------------------------------------------------------
  // Read pointers
  // ---------------------------------------------------------------------------
  logic [PTR_BITS-1:0] rd_pointer;
  logic [PTR_BITS-1:0] wr_gray_seen_rd;
  logic [PTR_BITS-1:0] rd_available;

  sync_cell #(.WIDTH(PTR_BITS)) wr_pointer_sync (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .data_in  (wr_published_gray),
    .data_out (wr_gray_seen_rd)
  );

  assign rd_available = to_binary(wr_gray_seen_rd) - rd_pointer;
  assign rd_ready     = ~rd_clear;
  assign rd_empty     = rd_stop | (rd_available == '0);
  assign rd_count     = rd_stop ? '0 : rd_available;
  assign rd_data      = storage[rd_pointer[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_pointer <= '0;
    end else if (rd_clear) begin
      rd_pointer <= '0;
    end else if (rd_en) begin
      rd_pointer <= rd_pointer + 1'b1;
    end
  end

  // Frozen by a local reset and zeroed only once the write side is clear.
  // It takes the next pointer, so that a freed entry is seen a cycle sooner.
  always_ff @(posedge rd_clk) begin
    if (rd_zero) begin
      rd_published_gray <= '0;
    end else if (!rd_clear) begin
      rd_published_gray <= to_gray(rd_pointer + PTR_BITS'(rd_en));
    end
  end

endmodule
