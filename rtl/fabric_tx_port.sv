// -----------------------------------------------------------------------------
// fabric_tx_port.sv : fabric transmit of whole cells against credits
// -----------------------------------------------------------------------------
module fabric_tx_port
  import vtsar_pkg::*;
#(
  parameter  int DEPTH     = 16,
  localparam int ADDR_BITS = (DEPTH == 8) ? 3 : (DEPTH == 16) ? 4 : 5
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [ADDR_BITS:0]     fifo_rd_count,
  input  logic [31:0]            fifo_rd_data,
  output logic                   fifo_rd_en,
  output logic                   busy,

  input  logic [CREDIT_BITS-1:0] credit_gray,
  input  logic                   credit_clear,
  input  logic                   credit_stop,

  output logic [15:0]            fabric_tx_data,
  output logic                   fabric_tx_soc,
  output logic                   fabric_tx_valid,
  output logic                   fabric_tx_parity
);

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  logic [CREDIT_BITS-1:0] credit_gray_seen;
  logic [CREDIT_BITS-1:0] credits_received;
  logic [CREDIT_BITS-1:0] credits_used;
  logic                   credit_held;

  sync_cell #(.WIDTH(CREDIT_BITS)) credit_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (credit_gray),
    .data_out (credit_gray_seen)
  );

  always_comb begin
    credits_received[CREDIT_BITS-1] = credit_gray_seen[CREDIT_BITS-1];
    for (int i = CREDIT_BITS - 2; i >= 0; i--) begin
      credits_received[i] = credits_received[i+1] ^ credit_gray_seen[i];
    end
  end

  assign credit_held = ~credit_stop & (credits_received != credits_used);

  // ---------------------------------------------------------------------------
  // Cell sequencing
  // ---------------------------------------------------------------------------
  // A cell starts only when all five of its entries are published, so it
  // always goes out in 9 consecutive cycles. Entry k holds words 2k and
  // 2k+1 and is popped after its second word, or after word 8 alone.
  logic       start;
  logic       sending;
  logic [3:0] word_index;
  logic       last_word;

  assign start      = ~sending & credit_held & (fifo_rd_count >= (ADDR_BITS + 1)'(CELL_ENTRIES));
  assign last_word  = word_index == 4'(CELL_WORDS - 1);
  assign fifo_rd_en = sending & (word_index[0] | last_word);
  assign busy       = sending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending      <= 1'b0;
      word_index   <= '0;
      credits_used <= '0;
    end else begin
      if (credit_clear) begin
        credits_used <= '0;
      end else if (start) begin
        credits_used <= credits_used + 1'b1;
      end

      if (start) begin
        sending    <= 1'b1;
        word_index <= 4'd1;
      end else if (sending) begin
        sending    <= ~last_word;
        word_index <= word_index + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  // These flops sit at the pads with nothing after them. The bus rests at
  // zero between cells, with parity 1.
  logic [15:0] next_word;

  assign next_word = (sending && word_index[0]) ? fifo_rd_data[15:0] : fifo_rd_data[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fabric_tx_data   <= '0;
      fabric_tx_soc    <= 1'b0;
      fabric_tx_valid  <= 1'b0;
      fabric_tx_parity <= 1'b1;
    end else if (start || sending) begin
      fabric_tx_data   <= next_word;
      fabric_tx_soc    <= start;
      fabric_tx_valid  <= 1'b1;
      fabric_tx_parity <= ~^next_word;
    end else begin
      fabric_tx_data   <= '0;
      fabric_tx_soc    <= 1'b0;
      fabric_tx_valid  <= 1'b0;
      fabric_tx_parity <= 1'b1;
    end
  end

endmodule
