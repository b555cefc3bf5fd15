// -----------------------------------------------------------------------------
// demapper.sv : STS-1 SPE position and VT path decode
// -----------------------------------------------------------------------------
module demapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        fifo_rd_empty,
  input  logic [10:0] fifo_rd_data,
  output logic        fifo_rd_en,

  input  logic [11:0] sts_mode,

  output logic        vt_valid,
  output logic [8:0]  vt_path,
  output logic [7:0]  vt_slot,
  output logic [3:0]  vt_sfcount,
  output logic        vt_vc12,
  output logic [7:0]  vt_data,
  output logic        vt_phase_valid,

  output logic        parity_error_event
);

  // ---------------------------------------------------------------------------
  // FIFO entry
  // ---------------------------------------------------------------------------
  // The FIFO is drained whenever it holds a byte, so it never backs up.
  logic        entry_valid;
  logic        sts_valid;
  logic        column_valid;
  logic        decode_valid;
  logic        entry_parity_error;
  logic        entry_c1j1;
  logic        entry_spe;
  logic [7:0]  entry_data;

  assign fifo_rd_en = ~fifo_rd_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= ~fifo_rd_empty;
    end
  end

  // Stage registers load only behind a valid byte
  logic entry_clk;
  logic sts_clk;
  logic column_clk;
  logic decode_clk;
  logic output_clk;

  clock_gate entry_gate (
    .clk         (clk),
    .enable      (~fifo_rd_empty),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  clock_gate sts_gate (
    .clk         (clk),
    .enable      (entry_valid),
    .test_enable (test_enable),
    .gated_clk   (sts_clk)
  );

  clock_gate column_gate (
    .clk         (clk),
    .enable      (sts_valid),
    .test_enable (test_enable),
    .gated_clk   (column_clk)
  );

  clock_gate decode_gate (
    .clk         (clk),
    .enable      (column_valid),
    .test_enable (test_enable),
    .gated_clk   (decode_clk)
  );

  clock_gate output_gate (
    .clk         (clk),
    .enable      (decode_valid),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge entry_clk) begin
    {entry_parity_error, entry_c1j1, entry_spe, entry_data} <= fifo_rd_data;
  end

  // ---------------------------------------------------------------------------
  // STS-1 interleave
  // ---------------------------------------------------------------------------
  logic        frame_start;
  logic [3:0]  sts_now;
  logic [3:0]  sts_next;
  logic [3:0]  sts_index;
  logic        sts_spe;
  logic        sts_j1;
  logic [7:0]  sts_data;

  assign frame_start = entry_c1j1 & ~entry_spe;
  assign sts_now     = frame_start ? 4'd0 : sts_next;

  // A frame start that does not follow the last one by exactly 9720 bytes
  // shows that bytes were lost, as in a line reset. Every STS-1 then waits
  // for its next J1 and two H4 values again, so that no byte is counted into
  // the wrong SPE column. Bytes ahead of the first frame start are not used.
  localparam logic [13:0] FRAME_LAST = 14'd9719;

  logic [13:0] frame_count;
  logic        framed;
  logic        sts_realign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 14'd0;
      framed      <= 1'b0;
      sts_realign <= 1'b0;
    end else begin
      if (entry_valid && frame_start) begin
        frame_count <= 14'd0;
      end else if (entry_valid && frame_count != 14'h3FFF) begin
        frame_count <= frame_count + 14'd1;
      end
      framed      <= framed | (entry_valid & frame_start);
      sts_realign <= entry_valid & frame_start & (frame_count != FRAME_LAST);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_next           <= 4'd0;
      sts_valid          <= 1'b0;
      parity_error_event <= 1'b0;
    end else begin
      if (entry_valid) begin
        sts_next <= (sts_now == 4'd11) ? 4'd0 : sts_now + 4'd1;
      end
      sts_valid          <= entry_valid & (framed | frame_start);
      parity_error_event <= entry_valid & entry_parity_error;
    end
  end

  always_ff @(posedge sts_clk) begin
    sts_index <= sts_now;
    sts_spe   <= entry_spe;
    sts_j1    <= entry_c1j1 & entry_spe;
    sts_data  <= entry_data;
  end

  // ---------------------------------------------------------------------------
  // SPE position per STS-1
  // ---------------------------------------------------------------------------
  // Each STS-1 keeps the SPE column and row of its next byte, counted from
  // J1, and its H4 superframe phase. Bytes of one STS-1 are 12 bus bytes
  // apart, so this single-cycle read-modify-write needs no forwarding.
  typedef struct packed {
    logic       started;
    logic [6:0] column;
    logic [3:0] row;
    logic [1:0] last_h4;
    logic       h4_seen;
    logic       h4_seen_before;
    logic       h4_in_order;
    logic [1:0] phase;
    logic       phase_valid;
    logic [3:0] sfcount;
  } sts_state_t;

  sts_state_t sts_state [12];
  sts_state_t current;
  sts_state_t updated;
  logic       sts_write;
  logic [6:0] byte_column;
  logic [3:0] byte_row;
  logic [1:0] byte_phase;
  logic       byte_phase_valid;
  logic [3:0] byte_sfcount;
  logic       byte_known;
  logic       h4_byte;

  assign current   = sts_state[sts_index];
  assign sts_write = sts_valid & sts_spe;

  // J1 restarts the count and takes the phase announced by the last H4
  assign byte_known       = sts_j1 | current.started;
  assign byte_column      = sts_j1 ? 7'd0 : current.column;
  assign byte_row         = sts_j1 ? 4'd0 : current.row;
  assign byte_phase       = sts_j1 ? current.last_h4 : current.phase;
  assign byte_phase_valid = sts_j1 ? current.h4_seen & current.h4_in_order : current.phase_valid;
  assign byte_sfcount     = (sts_j1 && byte_phase_valid && byte_phase == 2'd0) ? current.sfcount + 4'd1
                                                                                 : current.sfcount;
  assign h4_byte          = byte_known && byte_column == 7'd0 && byte_row == 4'd5;

  always_comb begin
    updated             = current;
    updated.started     = byte_known;
    updated.phase       = byte_phase;
    updated.phase_valid = byte_phase_valid;
    updated.sfcount     = byte_sfcount;

    if (byte_column == 7'd86) begin
      updated.column = 7'd0;
      updated.row    = (byte_row == 4'd8) ? 4'd0 : byte_row + 4'd1;
    end else begin
      updated.column = byte_column + 7'd1;
      updated.row    = byte_row;
    end

    if (sts_j1) begin
      updated.h4_seen        = 1'b0;
      updated.h4_seen_before = current.h4_seen;
    end

    // The H4 of two consecutive SPEs must count up before the phase is trusted
    if (h4_byte) begin
      updated.last_h4     = sts_data[1:0];
      updated.h4_seen     = 1'b1;
      updated.h4_in_order = current.h4_seen_before && sts_data[1:0] == current.last_h4 + 2'd1;
    end
  end

  for (genvar sts = 0; sts < 12; sts++) begin : gen_sts
    logic state_clk;

    clock_gate state_gate (
      .clk         (clk),
      .enable      ((sts_write && sts_index == 4'(sts)) || sts_realign),
      .test_enable (test_enable),
      .gated_clk   (state_clk)
    );

    sts_state_t state;
    sts_state_t cleared;

    // The superframe count runs on, as it is cleared only by a core reset
    always_comb begin
      cleared         = '0;
      cleared.sfcount = state.sfcount;
    end

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= '0;
      end else if (sts_realign) begin
        state <= cleared;
      end else begin
        state <= updated;
      end
    end

    assign sts_state[sts] = state;
  end

  logic [3:0]  column_sts;
  logic [6:0]  column_index;
  logic [3:0]  column_row;
  logic [1:0]  column_phase;
  logic        column_phase_valid;
  logic [3:0]  column_sfcount;
  logic        column_vc12;
  logic [7:0]  column_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= sts_write & byte_known;
    end
  end

  always_ff @(posedge column_clk) begin
    column_sts         <= sts_index;
    column_index       <= byte_column;
    column_row         <= byte_row;
    column_phase       <= byte_phase;
    column_phase_valid <= byte_phase_valid;
    column_sfcount     <= byte_sfcount;
    column_vc12        <= sts_mode[sts_index];
    column_data        <= sts_data;
  end

  // ---------------------------------------------------------------------------
  // Column decode
  // ---------------------------------------------------------------------------
  // SPE column 0 is the path overhead and columns 29 and 58 are fixed stuff.
  // The 84 VT columns repeat the tributaries every 28 (VT1.5) or 21 (VC-12)
  // columns, which gives the index of the byte within its row.
  logic        vt_column;
  logic [1:0]  row_index;
  logic [6:0]  column_base;
  logic [4:0]  tributary;

  assign vt_column = column_index != 7'd0 && column_index != 7'd29 && column_index != 7'd58;

  always_comb begin
    if (column_vc12) begin
      if (column_index >= 7'd66) begin
        row_index   = 2'd3;
        column_base = 7'd66;
      end else if (column_index >= 7'd59) begin
        row_index   = 2'd2;
        column_base = 7'd45;
      end else if (column_index >= 7'd44) begin
        row_index   = 2'd2;
        column_base = 7'd44;
      end else if (column_index >= 7'd30) begin
        row_index   = 2'd1;
        column_base = 7'd23;
      end else if (column_index >= 7'd22) begin
        row_index   = 2'd1;
        column_base = 7'd22;
      end else begin
        row_index   = 2'd0;
        column_base = 7'd1;
      end
    end else begin
      if (column_index >= 7'd59) begin
        row_index   = 2'd2;
        column_base = 7'd59;
      end else if (column_index >= 7'd30) begin
        row_index   = 2'd1;
        column_base = 7'd30;
      end else begin
        row_index   = 2'd0;
        column_base = 7'd1;
      end
    end
  end

  assign tributary = 5'(column_index - column_base);

  logic [3:0]  decode_sts;
  logic [4:0]  decode_tributary;
  logic [1:0]  decode_row_index;
  logic [3:0]  decode_row;
  logic [1:0]  decode_phase;
  logic        decode_phase_valid;
  logic [3:0]  decode_sfcount;
  logic        decode_vc12;
  logic [7:0]  decode_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= column_valid & vt_column;
    end
  end

  always_ff @(posedge decode_clk) begin
    decode_sts         <= column_sts;
    decode_tributary   <= tributary;
    decode_row_index   <= row_index;
    decode_row         <= column_row;
    decode_phase       <= column_phase;
    decode_phase_valid <= column_phase_valid;
    decode_sfcount     <= column_sfcount;
    decode_vc12        <= column_vc12;
    decode_data        <= column_data;
  end

  // ---------------------------------------------------------------------------
  // Path and slot
  // ---------------------------------------------------------------------------
  // slot = phase * S + row * K + index, with S = 27 and K = 3 for VT1.5 and
  // S = 36 and K = 4 for VC-12
  logic [8:0]  path;
  logic [7:0]  phase_base;
  logic [5:0]  row_base;
  logic [7:0]  slot;

  assign path       = 9'(decode_sts) * 9'd28 + 9'(decode_tributary);
  assign phase_base = 8'(decode_phase) * (decode_vc12 ? 8'd36 : 8'd27);
  assign row_base   = decode_vc12 ? {decode_row, 2'b00} : 6'(decode_row) + {decode_row, 1'b0};
  assign slot       = phase_base + 8'(row_base) + 8'(decode_row_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vt_valid <= 1'b0;
    end else begin
      vt_valid <= decode_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    vt_path        <= path;
    vt_slot        <= slot;
    vt_sfcount     <= decode_sfcount;
    vt_vc12        <= decode_vc12;
    vt_data        <= decode_data;
    vt_phase_valid <= decode_phase_valid;
  end

endmodule
