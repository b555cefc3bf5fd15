// -----------------------------------------------------------------------------
// decellizer.sv : fabric cells into egress contexts and stores
// -----------------------------------------------------------------------------
module decellizer
  import vtsar_pkg::*;
  import egress_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic [11:0]   sts_mode,

  // Fabric receive FIFO, first word fall-through
  input  logic          fifo_rd_valid,
  input  logic [32:0]   fifo_rd_data,
  output logic          fifo_rd_en,
  input  logic          fifo_rd_clear,

  // Control unit
  input  logic          ctl_ready,
  output logic          ctl_valid,
  output logic [127:0]  ctl_payload,
  output logic          header_crc_error_event,
  output logic          sequence_error_event,

  // Cell operations on the egress context
  input  logic          context_ready,
  output logic          cell_op_valid,
  output logic          cell_op_write,
  output logic [8:0]    cell_op_path,
  output cell_group_t   cell_op_fields,
  input  logic          cell_result_valid,
  input  context_word_t cell_result_word,

  // Elastic store writes
  input  logic          store_ready,
  output logic          store_write,
  output logic [1:0]    store_bank,
  output logic [6:0]    store_row,
  output logic [4:0]    store_start,
  output logic [4:0]    store_count,
  output logic [127:0]  store_payload
);

  // ---------------------------------------------------------------------------
  // Cell collector
  // ---------------------------------------------------------------------------
  // A cell is five FIFO entries: {first, W0, W1}, {W2, W3} .. {W8, unused}.
  logic [2:0]   entry_count;
  logic [15:0]  header;
  logic [127:0] payload;
  logic         collector_clk;
  logic         release_cell;
  logic         cell_complete;
  logic         header_ready;

  assign fifo_rd_en    = fifo_rd_valid & (entry_count != 3'd5);
  assign cell_complete = entry_count == 3'd5;
  assign header_ready  = entry_count >= 3'd2;

  // A cell starts on a first entry. A first entry inside a cell means the
  // FIFO was cleared by a fabric reset after part of a cell had been read, so
  // the part is dropped and the new cell taken in its place. The cell number
  // tells the controller that its cell has gone.
  logic cell_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count <= 3'd0;
      cell_number <= 1'b0;
    end else if (release_cell)
      entry_count <= 3'd0;
    else if (fifo_rd_en) begin
      if (fifo_rd_data[32]) begin
        entry_count <= 3'd1;
        cell_number <= ~cell_number;
      end else if (entry_count != 3'd0)
        entry_count <= entry_count + 1'b1;
    end
  end

  clock_gate collector_gate (
    .clk         (clk),
    .enable      (fifo_rd_en),
    .test_enable (test_enable),
    .gated_clk   (collector_clk)
  );

  always_ff @(posedge collector_clk) begin
    if (fifo_rd_data[32]) begin
      header           <= fifo_rd_data[31:16];
      payload[127:112] <= fifo_rd_data[15:0];
    end else begin
      case (entry_count)
        3'd1: payload[111:80] <= fifo_rd_data[31:0];
        3'd2: payload[79:48]  <= fifo_rd_data[31:0];
        3'd3: payload[47:16]  <= fifo_rd_data[31:0];
        3'd4: payload[15:0]   <= fifo_rd_data[31:16];
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Header
  // ---------------------------------------------------------------------------
  logic [8:0]  cell_path;
  logic [2:0]  cell_sequence;
  logic        crc_good;
  logic        is_structure;
  logic [11:0] sts_match;
  logic        path_vc12;

  assign cell_path     = header[15:7];
  assign cell_sequence = header[6:4];
  assign crc_good      = header_crc4(header[15:4]) == header[3:0];
  assign is_structure  = cell_sequence == STRUCT_SEQ;

  always_comb begin
    for (int i = 0; i < 12; i++)
      sts_match[i] = (cell_path >= 9'(28 * i)) & (cell_path < 9'(28 * i + 28));
  end

  assign path_vc12 = |(sts_match & sts_mode);

  // Bank and row of the path's store words. The residue comes from the bit
  // weights 1, 2, 1, 2 .. and the quotient from the inverse of 3 modulo 512.
  logic [3:0] residue_sum;
  logic [1:0] path_bank;
  logic [6:0] quotient_product;
  logic [6:0] path_row;

  assign residue_sum = 4'(cell_path[0]) + 4'(cell_path[2]) + 4'(cell_path[4])
                     + 4'(cell_path[6]) + 4'(cell_path[8])
                     + {3'd0, cell_path[1]} * 4'd2 + {3'd0, cell_path[3]} * 4'd2
                     + {3'd0, cell_path[5]} * 4'd2 + {3'd0, cell_path[7]} * 4'd2;

  always_ff @(posedge clk) begin
    case (residue_sum)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12: path_bank <= 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13: path_bank <= 2'd1;
      default: path_bank <= 2'd2;
    endcase
  end

  assign quotient_product = 7'((cell_path - {7'd0, path_bank}) * 9'd171);

  always_ff @(posedge clk) begin
    path_row <= quotient_product;
  end

  // ---------------------------------------------------------------------------
  // Structure cell fields
  // ---------------------------------------------------------------------------
  logic [7:0] structure_kind;
  logic [6:0] structure_flags;
  logic [7:0] structure_phase;
  logic [3:0] structure_v5_index;
  logic [1:0] structure_justification;

  assign structure_kind          = payload[127:120];
  assign structure_flags         = payload[118:112];
  assign structure_phase         = payload[111:104];
  assign structure_v5_index      = payload[99:96];
  assign structure_justification = payload[89:88];

  // ---------------------------------------------------------------------------
  // Processing state
  // ---------------------------------------------------------------------------
  typedef enum logic [3:0] {
    IDLE,
    READ,
    LATCH,
    SPAN_END,
    SPAN_INDEX,
    SPAN_COUNT,
    WINDOW_COUNT,
    WINDOW_UPDATE,
    FINISH,
    APPLY,
    COMMIT,
    DISCARD,
    CONTROL
  } state_t;

  state_t      state;
  logic        processing_number;
  logic        cell_lost;
  logic        vc12;
  logic [7:0]  vt_bytes;
  logic [7:0]  superframe_slots;
  logic [7:0]  restart_offset;

  cell_group_t fields;
  logic [5:0]  seen_read_pointer;
  logic        seen_running;
  logic        seen_restart_ack;
  logic        seen_ndf_ack;
  logic [2:0]  lost_pulses;
  logic        lost_any;
  logic        restart_pending;

  logic [7:0]  flags_phase;
  logic        window_has_v;
  logic        window_has_v3;
  logic        window_has_stuff;
  logic [7:0]  window_next_phase;
  logic [4:0]  window_bytes;
  logic [8:0]  v5_sum;
  logic [7:0]  v5_new;
  logic        v5_shown;
  logic [8:0]  count_sum;
  logic [7:0]  count_new;
  logic [8:0]  restart_sum;
  logic [6:0]  depth_after;
  logic        overflow;
  logic        want_restart;
  logic        commit_ready;

  context_word_t result;
  logic [2:0]  target_sequence;
  logic [3:0]  sequence_difference;
  logic        structure_good;
  logic        alarm_new;

  assign vt_bytes         = vt_size(vc12);
  assign superframe_slots = vc12 ? 8'd144 : 8'd108;
  // S - 25, so that a restart 24 bytes behind the write pointer keeps the
  // read count aligned with the pointer offsets
  assign restart_offset   = vc12 ? 8'd11 : 8'd2;
  assign result           = cell_result_word;

  // ---------------------------------------------------------------------------
  // Window byte count
  // ---------------------------------------------------------------------------
  // A window is 16 slots from its first slot phase. It loses one byte for a
  // V1..V4 slot inside it, gains V3 on a negative justification and loses the
  // stuff slot on a positive one.
  logic [7:0] span_end;
  logic       phase_has_v;
  logic       phase_has_v3;
  logic       phase_has_stuff;

  assign flags_phase = (state == LATCH) ? result.cell_fields.window_phase : span_end;

  always_comb begin
    if (vc12) begin
      phase_has_v     = (flags_phase == 8'd0)
                      | ((flags_phase >= 8'd21)  & (flags_phase <= 8'd36))
                      | ((flags_phase >= 8'd57)  & (flags_phase <= 8'd72))
                      | ((flags_phase >= 8'd93)  & (flags_phase <= 8'd108))
                      | (flags_phase >= 8'd129);
      phase_has_v3    = (flags_phase >= 8'd57) & (flags_phase <= 8'd72);
      phase_has_stuff = (flags_phase >= 8'd58) & (flags_phase <= 8'd73);
    end else begin
      phase_has_v     = (flags_phase == 8'd0)
                      | ((flags_phase >= 8'd12)  & (flags_phase <= 8'd27))
                      | ((flags_phase >= 8'd39)  & (flags_phase <= 8'd54))
                      | ((flags_phase >= 8'd66)  & (flags_phase <= 8'd81))
                      | (flags_phase >= 8'd93);
      phase_has_v3    = (flags_phase >= 8'd39) & (flags_phase <= 8'd54);
      phase_has_stuff = (flags_phase >= 8'd40) & (flags_phase <= 8'd55);
    end
  end

  always_ff @(posedge clk) begin
    if ((state == LATCH && cell_result_valid) || state == SPAN_INDEX) begin
      window_has_v     <= phase_has_v;
      window_has_v3    <= phase_has_v3;
      window_has_stuff <= phase_has_stuff;
      if (flags_phase + 8'd16 >= superframe_slots)
        window_next_phase <= flags_phase + 8'd16 - superframe_slots;
      else
        window_next_phase <= flags_phase + 8'd16;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WINDOW_COUNT)
      window_bytes <= 5'd16
                    - {4'd0, window_has_v}
                    + {4'd0, (fields.window_justification == JUSTIFY_NEGATIVE) & window_has_v3}
                    - {4'd0, (fields.window_justification == JUSTIFY_POSITIVE) & window_has_stuff};
  end

  assign count_sum = {1'b0, fields.write_count} + {4'd0, window_bytes};
  assign count_new = (count_sum >= {1'b0, vt_bytes}) ? 8'(count_sum - {1'b0, vt_bytes}) : count_sum[7:0];

  // A described V5 is placed when its structure cell is applied, from the
  // count of the window's first byte, so that a V1 sent before the data cell
  // lands already carries it
  assign v5_sum   = {1'b0, fields.write_count} + {5'd0, structure_v5_index};
  assign v5_new   = (v5_sum >= {1'b0, vt_bytes}) ? 8'(v5_sum - {1'b0, vt_bytes}) : v5_sum[7:0];
  assign v5_shown = structure_flags[3] & ~alarm_new;

  // ---------------------------------------------------------------------------
  // Latched context checks
  // ---------------------------------------------------------------------------
  logic [2:0] sequence_gap;
  logic       phase_moved;
  logic       window_lost;

  assign target_sequence     = is_structure ? structure_flags[2:0] : cell_sequence;
  assign sequence_difference = {1'b0, target_sequence} - {1'b0, result.cell_fields.expected_sequence};
  assign sequence_gap        = sequence_difference[3] ? 3'(sequence_difference + 4'd7) : sequence_difference[2:0];

  // Seven or more lost cells can wrap the sequence, so a structure cell
  // without an alarm also shows lost windows by its first slot
  assign phase_moved = is_structure & ~alarm_new & (structure_phase != result.cell_fields.window_phase);
  assign window_lost = (sequence_gap != 3'd0) | phase_moved;

  // The phase must lie in the superframe, because the window count steps it
  // by 16 with a single wrap
  assign structure_good = (structure_kind == STRUCT_KIND) & (structure_phase < superframe_slots);

  assign alarm_new = structure_flags[4] | structure_flags[5] | (structure_flags[6] != vc12);

  // ---------------------------------------------------------------------------
  // Lost windows
  // ---------------------------------------------------------------------------
  // The lost windows run from the expected first slot to the first slot of
  // the next window, which the structure cell gives or the sequence gap
  // steps by 16 slots each. Their bytes are the SPE slots between the two,
  // the difference of two SPE indices modulo the VT size, so one pass covers
  // any number of windows. Only the first lost window was described, so its
  // justification moves the start index by one.
  logic [2:0] v_slots;
  logic       index_down;
  logic       index_up;
  logic [7:0] phase_index;
  logic [7:0] start_index;
  logic [7:0] end_index;
  logic [2:0] lost_cells;
  logic [8:0] stepped_sum;
  logic [7:0] stepped_phase;
  logic [8:0] base_difference;
  logic [7:0] span_base;
  logic [8:0] span_sum;

  always_comb begin
    if (vc12)
      v_slots = 3'(flags_phase != 8'd0) + 3'(flags_phase > 8'd36) + 3'(flags_phase > 8'd72) + 3'(flags_phase > 8'd108);
    else
      v_slots = 3'(flags_phase != 8'd0) + 3'(flags_phase > 8'd27) + 3'(flags_phase > 8'd54) + 3'(flags_phase > 8'd81);
  end

  assign index_down  = (state == LATCH) & (result.cell_fields.window_justification == JUSTIFY_NEGATIVE) & phase_has_v3;
  assign index_up    = (state == LATCH) & (result.cell_fields.window_justification == JUSTIFY_POSITIVE) & phase_has_stuff;
  assign phase_index = flags_phase - {5'd0, v_slots} - {7'd0, index_down} + {7'd0, index_up};

  assign stepped_sum     = {1'b0, fields.window_phase} + {2'd0, lost_cells, 4'd0};
  assign stepped_phase   = (stepped_sum >= {1'b0, superframe_slots}) ? 8'(stepped_sum - {1'b0, superframe_slots})
                                                                       : stepped_sum[7:0];
  assign base_difference = {1'b0, fields.write_count} - {1'b0, start_index};
  assign span_sum        = {1'b0, span_base} + {1'b0, end_index};

  always_ff @(posedge clk) begin
    case (state)
      LATCH: if (cell_result_valid) begin
        start_index <= phase_index;
        lost_cells  <= sequence_gap;
      end

      SPAN_END: begin
        span_end  <= (is_structure & ~alarm_new) ? structure_phase : stepped_phase;
        span_base <= base_difference[8] ? 8'(base_difference + {1'b0, vt_bytes}) : base_difference[7:0];
      end

      SPAN_INDEX: end_index <= phase_index;

      default: ;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Restart and overflow
  // ---------------------------------------------------------------------------
  assign restart_sum  = {1'b0, fields.write_count} + {1'b0, restart_offset};
  assign depth_after  = {1'b0, fields.write_pointer - seen_read_pointer} + {2'd0, window_bytes};
  assign overflow     = seen_running & (depth_after > 7'(STORE_BYTES));
  assign restart_pending = fields.restart_request != seen_restart_ack;
  assign want_restart = (lost_any & seen_running)
                      | fields.restart_due
                      | overflow
                      | (~seen_running & fields.phase_valid & fields.v5_valid & ~fields.alarm);

  assign cell_lost    = processing_number != cell_number;
  assign commit_ready = cell_complete & ~cell_lost & context_ready & (is_structure | store_ready);

  // ---------------------------------------------------------------------------
  // Receive flush
  // ---------------------------------------------------------------------------
  // A fabric reset clears the receive FIFO, which can take a structure cell
  // with it. The cell group of every path is then cleared by blind writes, so
  // each path sends AIS-V until its next structure cell. The sweep starts
  // when the clear has ended, and one write every third cycle leaves the byte
  // operations enough issue slots. Cells that arrive meanwhile are discarded,
  // except control cells, so that the FIFO keeps draining. A clear during
  // the context initialisation needs no sweep. A sweep can restart on top of
  // a running one, so its first write also waits three cycles.
  logic       sweep_pending;
  logic       sweep_start;
  logic       sweep_active;
  logic [8:0] sweep_path;
  logic [1:0] sweep_wait;
  logic       sweep_issue;
  logic       sweep_last;

  assign sweep_start = (state == IDLE) & sweep_pending & ~fifo_rd_clear;
  assign sweep_issue = sweep_active & (sweep_wait == 2'd0) & context_ready;
  assign sweep_last  = sweep_path == 9'(PATH_LIMIT - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_pending <= 1'b0;
      sweep_active  <= 1'b0;
    end else begin
      if (fifo_rd_clear & context_ready)
        sweep_pending <= 1'b1;
      else if (sweep_start)
        sweep_pending <= 1'b0;

      if (sweep_start)
        sweep_active <= 1'b1;
      else if (sweep_issue & sweep_last)
        sweep_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweep_path <= 9'd0;
      sweep_wait <= 2'd2;
    end else if (sweep_issue) begin
      sweep_path <= sweep_path + 1'b1;
      sweep_wait <= 2'd2;
    end else if (sweep_wait != 2'd0)
      sweep_wait <= sweep_wait - 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Controller
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state                  <= IDLE;
      header_crc_error_event <= 1'b0;
      sequence_error_event   <= 1'b0;
      ctl_valid              <= 1'b0;
      processing_number      <= 1'b0;
      lost_pulses            <= 3'd0;
      lost_any               <= 1'b0;
      vc12                   <= 1'b0;
    end else begin
      header_crc_error_event <= 1'b0;
      sequence_error_event   <= lost_pulses != 3'd0;
      ctl_valid              <= 1'b0;

      // One counter pulse per cell lost by sequence
      if (state == LATCH && cell_result_valid && result.cell_fields.phase_valid
          && !(is_structure && !structure_good) && window_lost)
        lost_pulses <= sequence_gap;
      else if (lost_pulses != 3'd0)
        lost_pulses <= lost_pulses - 1'b1;

      if (state != IDLE && cell_lost)
        state <= IDLE;
      else case (state)
        // The second entry holds the structure fields up to byte 5
        IDLE: begin
          if (header_ready && !sweep_start) begin
            processing_number <= cell_number;
            vc12 <= path_vc12;
            header_crc_error_event <= ~crc_good;
            if (crc_good && cell_path == CTRL_PATH && cell_sequence == 3'd0)
              state <= CONTROL;
            else if (crc_good && cell_path < 9'(PATH_LIMIT) && !sweep_active)
              state <= READ;
            else
              state <= DISCARD;
          end
        end

        READ: begin
          if (context_ready)
            state <= LATCH;
        end

        // Data cells wait for a structure cell. Lost windows are counted
        // before the cell's own window.
        LATCH: begin
          lost_any <= 1'b0;
          if (!cell_result_valid)
            state <= LATCH;
          else if (!result.cell_fields.phase_valid) begin
            if (is_structure && structure_good)
              state <= APPLY;
            else
              state <= DISCARD;
          end else if (is_structure && !structure_good)
            state <= DISCARD;
          else if (window_lost)
            state <= SPAN_END;
          else
            state <= WINDOW_COUNT;
        end

        SPAN_END: state <= SPAN_INDEX;

        SPAN_INDEX: state <= SPAN_COUNT;

        SPAN_COUNT: begin
          lost_any <= 1'b1;
          if (is_structure)
            state <= APPLY;
          else
            state <= WINDOW_COUNT;
        end

        WINDOW_COUNT: state <= WINDOW_UPDATE;

        WINDOW_UPDATE: begin
          if (is_structure)
            state <= APPLY;
          else
            state <= FINISH;
        end

        FINISH: state <= COMMIT;

        APPLY: state <= COMMIT;

        // A BIST hold since the read sends the cell back to IDLE, so that it
        // is read again after the context sweep
        COMMIT: begin
          if (commit_ready || !context_ready)
            state <= IDLE;
        end

        DISCARD: begin
          if (cell_complete)
            state <= IDLE;
        end

        // The cell stays in the collector, and the FIFO unread, until the
        // control unit has answered the previous one
        CONTROL: begin
          if (cell_complete && ctl_ready) begin
            ctl_valid <= 1'b1;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Context fields
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    case (state)
      LATCH: if (cell_result_valid) begin
        fields            <= result.cell_fields;
        seen_read_pointer <= result.line_fields.read_pointer;
        seen_running      <= result.line_fields.running;
        seen_restart_ack  <= result.line_fields.restart_ack;
        seen_ndf_ack      <= result.line_fields.ndf_ack;
      end

      SPAN_INDEX: fields.window_justification <= JUSTIFY_NONE;

      SPAN_COUNT: begin
        fields.write_count  <= (span_sum >= {1'b0, vt_bytes}) ? 8'(span_sum - {1'b0, vt_bytes}) : span_sum[7:0];
        fields.window_phase <= span_end;
      end

      // Account the cell's own window
      WINDOW_UPDATE: begin
        if (!is_structure) begin
          fields.write_count          <= count_new;
          fields.window_phase         <= window_next_phase;
          fields.window_justification <= JUSTIFY_NONE;
        end
      end

      FINISH: begin
        fields.write_pointer     <= fields.write_pointer + {1'b0, window_bytes};
        fields.expected_sequence <= (cell_sequence == 3'd6) ? 3'd0 : cell_sequence + 1'b1;
        fields.restart_count     <= (restart_sum >= {1'b0, vt_bytes}) ? 8'(restart_sum - {1'b0, vt_bytes})
                                                                      : restart_sum[7:0];
        fields.restart_due <= 1'b0;
        if (want_restart)
          fields.restart_request <= ~seen_restart_ack;
        fields.mean_depth <= (depth_after < 7'd8) ? 6'd0 : 6'(depth_after - 7'd8);
        store_start <= fields.write_pointer[4:0];
        store_count <= window_bytes;
      end

      APPLY: begin
        fields.expected_sequence    <= structure_flags[2:0];
        fields.window_phase         <= structure_phase;
        fields.window_justification <= structure_justification;
        fields.alarm                <= alarm_new;
        fields.phase_valid          <= 1'b1;
        if (alarm_new)
          fields.v5_valid <= 1'b0;
        if (v5_shown) begin
          fields.v5_position <= v5_new;
          fields.v5_valid    <= 1'b1;
          if (fields.v5_valid && v5_new != fields.v5_position)
            fields.ndf_request <= ~seen_ndf_ack;
        end

        // A restart asked for by a data cell but not yet taken leaves the
        // path stopped, and must still be repeated behind the next data cell
        if (lost_any && (seen_running || restart_pending))
          fields.restart_due <= 1'b1;
      end

      default: ;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign release_cell = ((state == COMMIT) & commit_ready)
                      | ((state == DISCARD) & cell_complete & ~cell_lost)
                      | ((state == CONTROL) & cell_complete & ctl_ready & ~cell_lost);

  assign cell_op_valid  = ((state == READ) & context_ready & ~cell_lost)
                        | ((state == COMMIT) & commit_ready)
                        | sweep_issue;
  assign cell_op_write  = (state == COMMIT) | sweep_active;
  assign cell_op_path   = sweep_active ? sweep_path : cell_path;
  assign cell_op_fields = sweep_active ? '0 : fields;

  assign store_write    = (state == COMMIT) & commit_ready & ~is_structure;
  assign store_bank     = path_bank;
  assign store_row      = path_row;
  assign store_payload  = payload;

  assign ctl_payload    = payload;

endmodule
