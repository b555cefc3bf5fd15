// -----------------------------------------------------------------------------
// fabric_rx_port.sv : fabric receive capture, framing and credit count
// -----------------------------------------------------------------------------
module fabric_rx_port
  import vtsar_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [15:0]            fabric_rx_data,
  input  logic                   fabric_rx_soc,
  input  logic                   fabric_rx_valid,
  input  logic                   fabric_rx_parity,
  input  logic                   fabric_rx_credit,

  output logic                   fifo_wr_en,
  output logic [32:0]            fifo_wr_data,
  output logic                   fifo_wr_commit,
  output logic                   fifo_wr_abort,
  input  logic                   fifo_wr_ready,
  input  logic                   fifo_wr_full,
  input  logic                   fifo_wr_zero,

  input  logic                   credit_clear,
  input  logic                   credit_zero,
  output logic [CREDIT_BITS-1:0] credit_gray,

  output logic                   error_toggle
);

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic [15:0] data_in;
  logic        soc_in;
  logic        valid_in;
  logic        parity_in;
  logic        credit_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_in   <= '0;
      soc_in    <= 1'b0;
      valid_in  <= 1'b0;
      parity_in <= 1'b0;
      credit_in <= 1'b0;
    end else begin
      data_in   <= fabric_rx_data;
      soc_in    <= fabric_rx_soc;
      valid_in  <= fabric_rx_valid;
      parity_in <= fabric_rx_parity;
      credit_in <= fabric_rx_credit;
    end
  end

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------
  // Words pair into entries {first, word_a, word_b}. Words 0 and 1 make the
  // first entry and word 8 is alone in the fifth.
  logic       word_good;
  logic       cell_start;
  logic       cell_word;
  logic       cell_cut;
  logic       in_cell;
  logic       cell_bad;
  logic       cell_open;
  logic [3:0] word_index;
  logic [15:0] word_a;
  logic       last_word;
  logic       next_bad;

  assign word_good  = ^{data_in, parity_in};
  assign cell_start = valid_in & soc_in;
  assign cell_word  = valid_in & ~soc_in & in_cell;
  assign cell_cut   = in_cell & (cell_start | ~valid_in);
  assign last_word  = cell_word & (word_index == 4'(CELL_WORDS - 1));
  assign next_bad   = cell_bad | ~word_good | (fifo_wr_en & fifo_wr_full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_cell    <= 1'b0;
      cell_bad   <= 1'b0;
      cell_open  <= 1'b0;
      word_index <= '0;
      word_a     <= '0;
    end else begin
      if (cell_start) begin
        in_cell    <= 1'b1;
        cell_bad   <= ~word_good;
        cell_open  <= fifo_wr_ready;
        word_index <= 4'd1;
        word_a     <= data_in;
      end else if (cell_word) begin
        in_cell    <= ~last_word;
        cell_bad   <= next_bad;
        word_index <= word_index + 4'd1;
        if (!word_index[0]) begin
          word_a <= data_in;
        end
      end else if (!valid_in) begin
        in_cell <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO writes
  // ---------------------------------------------------------------------------
  // A cell that turns bad, is cut short or loses a write to a full FIFO is
  // aborted. Its entries already written are then never published. The
  // FIFO takes entries as long as it has a free one, because a check for
  // five free entries at the start of a cell cannot keep up at depth 8.
  logic lost_commit;
  logic cell_dropped;

  assign lost_commit  = fifo_wr_en & fifo_wr_full & fifo_wr_commit;
  assign cell_dropped = cell_cut | (last_word & next_bad) | lost_commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr_en     <= 1'b0;
      fifo_wr_commit <= 1'b0;
      fifo_wr_abort  <= 1'b0;
      fifo_wr_data   <= '0;
    end else begin
      fifo_wr_en     <= cell_word & ~next_bad & (word_index[0] | last_word);
      fifo_wr_commit <= last_word & ~next_bad;
      fifo_wr_abort  <= cell_dropped;
      fifo_wr_data   <= last_word ? {1'b0, data_in, 16'd0}
                                  : {word_index == 4'd1, word_a, data_in};
    end
  end

  // Error events cross to the core as toggles. The toggle has no reset and
  // is zeroed with the FIFO's published pointer, while the core side of the
  // FIFO is clear, so a reset never shows the core a false event. Cells
  // that meet a closed core side are not errors.
  logic counted_error;

  assign counted_error = cell_dropped & cell_open & fifo_wr_ready;

  always_ff @(posedge clk) begin
    if (fifo_wr_zero) begin
      error_toggle <= 1'b0;
    end else if (counted_error) begin
      error_toggle <= ~error_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Credit count
  // ---------------------------------------------------------------------------
  // Gray count of credit pulses, read by the transmit port through a
  // synchronizer. Like a FIFO pointer it has no asynchronous reset and is
  // zeroed only while the line side of the count is clear.
  logic [CREDIT_BITS-1:0] credit_count;

  // Credit blanking
  // Pulses are not counted during a reset of either side nor in the 16
  // fabric cycles after its release, when the fabric may still be returning
  // credits of the old pool. After a fabric reset the blank runs from the
  // local release, so that it does not depend on the handshake round trip.
  // A clear still raised once that round trip is surely over comes from the
  // line side, and the blank then runs from its end. The open flag is
  // registered with the input flop, so the pulse of the last closed cycle is
  // never counted.
  localparam logic [4:0] OWN_BLANK   = 5'd15;
  localparam logic [4:0] OWN_SETTLED = 5'd10;
  localparam logic [3:0] LINE_BLANK  = 4'd9;

  logic [4:0] own_count;
  logic [3:0] line_count;
  logic       credit_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_count   <= 5'd0;
      line_count  <= LINE_BLANK;
      credit_open <= 1'b0;
    end else begin
      if (own_count != OWN_BLANK) begin
        own_count <= own_count + 5'd1;
      end

      if (credit_clear && own_count >= OWN_SETTLED) begin
        line_count <= 4'd0;
      end else if (line_count != LINE_BLANK) begin
        line_count <= line_count + 4'd1;
      end

      credit_open <= ~credit_clear & (own_count == OWN_BLANK) & (line_count == LINE_BLANK);
    end
  end

  always_ff @(posedge clk) begin
    if (credit_zero) begin
      credit_count <= '0;
      credit_gray  <= '0;
    end else if (credit_in && credit_open && !credit_clear) begin
      credit_count <= credit_count + 1'b1;
      credit_gray  <= (credit_count + 1'b1) ^ ((credit_count + 1'b1) >> 1);
    end
  end

endmodule
