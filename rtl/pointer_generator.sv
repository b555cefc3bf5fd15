// -----------------------------------------------------------------------------
// pointer_generator.sv : egress frame, V1/V2 and byte operations
// -----------------------------------------------------------------------------
module pointer_generator
  import vtsar_pkg::*;
  import egress_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic [11:0]   sts_mode,
  input  logic          egress_enable,

  // Byte operations on the egress context
  input  logic          byte_op_ready,
  output logic          byte_op_valid,
  output logic [8:0]    byte_op_path,
  output logic [1:0]    byte_op_bank,
  output logic [6:0]    byte_op_row,
  input  context_word_t byte_data_word,
  output line_group_t   byte_result_fields,
  output logic          byte_result_write,
  output logic          byte_store_read,
  output logic [4:0]    byte_store_address,
  input  logic [7:0]    store_byte,

  // Egress FIFO write side
  input  logic          egress_fifo_wr_full,
  output logic          egress_fifo_wr_en,
  output logic [9:0]    egress_fifo_wr_data,

  output logic          egress_underflow_event
);

  // ---------------------------------------------------------------------------
  // Egress frame position
  // ---------------------------------------------------------------------------
  // Bytes go out row by row, column by column, and STS-1 by STS-1 within a
  // column. The SPE is fixed with J1 in column 3 of row 0, so every STS-1
  // shares the same column layout.
  logic [3:0] sts;
  logic [6:0] column;
  logic [3:0] row;
  logic [1:0] phase;
  logic       advance;
  logic       last_sts;
  logic       last_column;
  logic       last_row;

  // Tributary of the current VT column for both sizes, with its own share of
  // the store row and bank
  logic [4:0] tributary_28;
  logic [1:0] group_28;
  logic [3:0] tributary_28_row;
  logic [1:0] tributary_28_bank;
  logic [4:0] tributary_21;
  logic [1:0] group_21;
  logic [2:0] tributary_21_row;
  logic [1:0] tributary_21_bank;

  // STS-1 share of the path number, store row and bank
  logic [8:0] sts_path;
  logic [6:0] sts_row;
  logic [1:0] sts_bank;

  logic       overhead_column;
  logic       poh_column;
  logic       stuff_column;
  logic       vt_column;

  assign last_sts    = sts == 4'd11;
  assign last_column = column == 7'd89;
  assign last_row    = row == 4'd8;

  assign overhead_column = column < 7'd3;
  assign poh_column      = column == 7'd3;
  assign stuff_column    = (column == 7'd32) | (column == 7'd61);
  assign vt_column       = ~overhead_column & ~poh_column & ~stuff_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts               <= 4'd0;
      column            <= 7'd0;
      row               <= 4'd0;
      phase             <= 2'd0;
      sts_path          <= 9'd0;
      sts_row           <= 7'd0;
      sts_bank          <= 2'd0;
      tributary_28      <= 5'd0;
      group_28          <= 2'd0;
      tributary_28_row  <= 4'd0;
      tributary_28_bank <= 2'd0;
      tributary_21      <= 5'd0;
      group_21          <= 2'd0;
      tributary_21_row  <= 3'd0;
      tributary_21_bank <= 2'd0;
    end else if (advance) begin
      if (!last_sts) begin
        sts      <= sts + 1'b1;
        sts_path <= sts_path + 9'd28;
        if (sts_bank == 2'd2) begin
          sts_row  <= sts_row + 7'd10;
          sts_bank <= 2'd0;
        end else begin
          sts_row  <= sts_row + 7'd9;
          sts_bank <= sts_bank + 1'b1;
        end
      end else begin
        sts      <= 4'd0;
        sts_path <= 9'd0;
        sts_row  <= 7'd0;
        sts_bank <= 2'd0;
        column   <= last_column ? 7'd0 : column + 1'b1;

        // Next VT column, or the first one of the next row
        if (last_column) begin
          tributary_28      <= 5'd0;
          group_28          <= 2'd0;
          tributary_28_row  <= 4'd0;
          tributary_28_bank <= 2'd0;
          tributary_21      <= 5'd0;
          group_21          <= 2'd0;
          tributary_21_row  <= 3'd0;
          tributary_21_bank <= 2'd0;
        end else if (vt_column) begin
          if (tributary_28 == 5'd27) begin
            tributary_28      <= 5'd0;
            group_28          <= group_28 + 1'b1;
            tributary_28_row  <= 4'd0;
            tributary_28_bank <= 2'd0;
          end else begin
            tributary_28 <= tributary_28 + 1'b1;
            if (tributary_28_bank == 2'd2) begin
              tributary_28_row  <= tributary_28_row + 1'b1;
              tributary_28_bank <= 2'd0;
            end else
              tributary_28_bank <= tributary_28_bank + 1'b1;
          end
          if (tributary_21 == 5'd20) begin
            tributary_21      <= 5'd0;
            group_21          <= group_21 + 1'b1;
            tributary_21_row  <= 3'd0;
            tributary_21_bank <= 2'd0;
          end else begin
            tributary_21 <= tributary_21 + 1'b1;
            if (tributary_21_bank == 2'd2) begin
              tributary_21_row  <= tributary_21_row + 1'b1;
              tributary_21_bank <= 2'd0;
            end else
              tributary_21_bank <= tributary_21_bank + 1'b1;
          end
        end

        if (last_column) begin
          row <= last_row ? 4'd0 : row + 1'b1;
          if (last_row)
            phase <= phase + 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Byte of the current position
  // ---------------------------------------------------------------------------
  logic       vc12;
  logic [4:0] tributary;
  logic [1:0] group;
  logic [3:0] tributary_row;
  logic [1:0] tributary_bank;
  logic [2:0] bank_sum;
  slot_kind_t kind;
  logic [9:0] fixed_byte;
  logic [3:0] credits;
  logic       credit_available;
  logic       issue_vt;

  // The mode of the current STS-1 is looked up one byte ahead, which keeps
  // the 12-way select off the path, bank and row sums. A write to sts_mode
  // therefore takes effect one byte later.
  logic [3:0] sts_following;

  assign sts_following = last_sts ? 4'd0 : sts + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      vc12 <= 1'b0;
    else if (advance)
      vc12 <= sts_mode[sts_following];
    else
      vc12 <= sts_mode[sts];
  end

  assign tributary      = vc12 ? tributary_21 : tributary_28;
  assign group          = vc12 ? group_21 : group_28;
  assign tributary_row  = vc12 ? {1'b0, tributary_21_row} : tributary_28_row;
  assign tributary_bank = vc12 ? tributary_21_bank : tributary_28_bank;
  assign bank_sum       = {1'b0, sts_bank} + {1'b0, tributary_bank};

  assign byte_op_path = sts_path + {4'd0, tributary};
  assign byte_op_bank = (bank_sum >= 3'd3) ? 2'(bank_sum - 3'd3) : bank_sum[1:0];
  assign byte_op_row  = sts_row + {3'd0, tributary_row} + {6'd0, bank_sum >= 3'd3};

  // Slot = phase * S + row * K + group, so the V bytes are row 0, group 0 and
  // the positive stuff opportunity (slot 2S + 1) is row 0, group 1, phase 2.
  always_comb begin
    if (row == 4'd0 && group == 2'd0) begin
      case (phase)
        2'd0:    kind = SLOT_V1;
        2'd1:    kind = SLOT_V2;
        2'd2:    kind = SLOT_V3;
        default: kind = SLOT_V4;
      endcase
    end else if (row == 4'd0 && group == 2'd1 && phase == 2'd2)
      kind = SLOT_STUFF;
    else
      kind = SLOT_DATA;
  end

  // Overhead, POH and fixed stuff, as {c1j1, spe, data}. H4 carries the
  // superframe phase of the next frame.
  always_comb begin
    if (overhead_column)
      fixed_byte = {row == 4'd0 && column == 7'd0 && sts == 4'd0, 1'b0, 8'd0};
    else if (poh_column && row == 4'd0)
      fixed_byte = {1'b1, 1'b1, 8'd0};
    else if (poh_column && row == 4'd5)
      fixed_byte = {1'b0, 1'b1, 6'd0, phase + 2'd1};
    else
      fixed_byte = {1'b0, 1'b1, 8'd0};
  end

  // The frame starts once the egress context has been cleared, so that the
  // bus never stalls in its first row.
  logic started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      started <= 1'b0;
    else if (byte_op_ready)
      started <= 1'b1;
  end

  // One credit per skid buffer entry, held from issue until the entry leaves
  assign credit_available = started & (credits != 4'd0);
  assign byte_op_valid    = vt_column & credit_available;
  assign issue_vt         = byte_op_valid & byte_op_ready;
  assign advance          = credit_available & (~vt_column | byte_op_ready);

  // ---------------------------------------------------------------------------
  // Byte pipeline, in step with the egress context stages
  // ---------------------------------------------------------------------------
  logic       issue_valid;
  logic       issue_context;
  slot_kind_t issue_kind;
  logic       issue_vc12;
  logic [9:0] issue_byte;
  logic       access_valid;
  logic       access_context;
  slot_kind_t access_kind;
  logic       access_vc12;
  logic [9:0] access_byte;
  logic       data_valid;
  logic       data_context;
  slot_kind_t data_kind;
  logic       data_v1;
  logic       data_plain;
  logic       data_v3;
  logic       data_stuff;
  logic       data_vc12;
  logic [9:0] data_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid    <= 1'b0;
      issue_context  <= 1'b0;
      access_valid   <= 1'b0;
      access_context <= 1'b0;
      data_valid     <= 1'b0;
      data_context   <= 1'b0;
    end else begin
      issue_valid    <= advance;
      issue_context  <= issue_vt;
      access_valid   <= issue_valid;
      access_context <= issue_context;
      data_valid     <= access_valid;
      data_context   <= access_context;
    end
  end

  always_ff @(posedge clk) begin
    issue_kind  <= kind;
    issue_vc12  <= vc12;
    issue_byte  <= fixed_byte;
    access_kind <= issue_kind;
    access_vc12 <= issue_vc12;
    access_byte <= issue_byte;
    data_kind   <= access_kind;
    data_v1     <= access_kind == SLOT_V1;
    data_plain  <= access_kind == SLOT_DATA;
    data_v3     <= access_kind == SLOT_V3;
    data_stuff  <= access_kind == SLOT_STUFF;
    data_vc12   <= access_vc12;
    data_byte   <= access_byte;
  end

  // ---------------------------------------------------------------------------
  // Byte operation
  // ---------------------------------------------------------------------------
  cell_group_t cell_fields;
  line_group_t line_fields;
  line_group_t next_fields;
  logic        enable;
  logic        counts_fit;
  logic        path_ok;
  logic        restart;
  logic [5:0]  read_pointer;
  logic [7:0]  read_count;
  logic        running;
  logic        store_empty;
  logic [7:0]  vt_bytes;
  logic [8:0]  pointer_plain;
  logic [7:0]  pointer_wrap;
  logic [7:0]  pointer_value;
  logic        new_data;
  logic        adjust_allowed;
  logic [1:0]  size_bits;
  logic [7:0]  pointer_inversion;
  logic        data_slot;
  logic        hidden_byte;
  logic        read_byte;
  logic        underflow;
  logic        stopped;
  logic [7:0]  out_data;
  logic [5:0]  restart_pointer;
  logic [5:0]  restart_pointer_next;
  logic [5:0]  line_pointer_next;
  logic [5:0]  read_pointer_next;
  logic [7:0]  restart_count_next;
  logic [7:0]  line_count_next;
  logic [7:0]  read_count_next;
  logic        restart_count_fits;
  logic        line_count_fits;
  logic        v5_fits;
  logic        restart_count_last;
  logic        line_count_last;
  logic        slot_open;
  logic [7:0]  count_inverse;
  logic [7:0]  wrap_sum;
  logic [7:0]  wrap_carry;

  assign cell_fields = byte_data_word.cell_fields;
  assign line_fields = byte_data_word.line_fields;
  assign vt_bytes    = vt_size(data_vc12);
  assign size_bits   = data_vc12 ? 2'b10 : 2'b11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      enable <= 1'b0;
    else
      enable <= egress_enable;
  end

  // A restart asked for by a cell operation puts the read pointer 24 bytes
  // behind the write pointer. The cell that asked for it has just landed, so
  // the store then swings around a mean depth of 16 between cells. It waits
  // one slot at V1, whose pointer needs the old read count.
  assign restart      = (cell_fields.restart_request != line_fields.restart_ack) & ~data_v1;
  assign read_pointer = restart ? restart_pointer : line_fields.read_pointer;
  assign read_count   = restart ? cell_fields.restart_count : line_fields.read_count;
  assign store_empty  = ~restart & (cell_fields.write_pointer == line_fields.read_pointer);

  // Both the restart and the stored pointer and count are stepped and
  // checked side by side, and restart only selects the result. This keeps
  // the count compare and increment off the restart decision.
  assign restart_pointer      = cell_fields.write_pointer - 6'(RESTART_DEPTH);
  assign restart_pointer_next = cell_fields.write_pointer - 6'(RESTART_DEPTH - 1);
  assign line_pointer_next    = line_fields.read_pointer + 1'b1;
  assign read_pointer_next    = restart ? restart_pointer_next : line_pointer_next;

  assign restart_count_last = data_vc12 ? (cell_fields.restart_count == 8'd139) : (cell_fields.restart_count == 8'd103);
  assign line_count_last    = data_vc12 ? (line_fields.read_count == 8'd139) : (line_fields.read_count == 8'd103);
  assign restart_count_next = restart_count_last ? 8'd0 : cell_fields.restart_count + 1'b1;
  assign line_count_next    = line_count_last ? 8'd0 : line_fields.read_count + 1'b1;
  assign read_count_next    = restart ? restart_count_next : line_count_next;

  assign restart_count_fits = data_vc12 ? (cell_fields.restart_count < 8'd140) : (cell_fields.restart_count < 8'd104);
  assign line_count_fits    = data_vc12 ? (line_fields.read_count < 8'd140) : (line_fields.read_count < 8'd104);
  assign v5_fits            = data_vc12 ? (cell_fields.v5_position < 8'd140) : (cell_fields.v5_position < 8'd104);

  // Counts kept under the other VT size (after an sts_mode write) stop the
  // path, so that every pointer sent lies inside the superframe.
  assign counts_fit = v5_fits & (restart ? restart_count_fits : line_count_fits);
  assign path_ok    = cell_fields.phase_valid & cell_fields.v5_valid & ~cell_fields.alarm & enable & counts_fit;
  assign running    = path_ok & (restart | line_fields.running);

  // Offset of V5 from the slot after V2. The read count runs S - 1 bytes
  // ahead, for the bytes read between V1 and V2. No restart is taken at V1,
  // so the stored count is used directly. The wrapped offset (V5 + size -
  // count) goes through one carry-save step, and the 1 shifted into the
  // carry is the +1 of the two's complement. The borrow of the plain
  // difference selects between them.
  assign count_inverse = ~line_fields.read_count;
  assign wrap_sum      = cell_fields.v5_position ^ count_inverse ^ vt_bytes;
  assign wrap_carry    = (cell_fields.v5_position & count_inverse)
                       | (cell_fields.v5_position & vt_bytes)
                       | (count_inverse & vt_bytes);

  assign pointer_plain = {1'b0, cell_fields.v5_position} - {1'b0, line_fields.read_count};
  assign pointer_wrap  = wrap_sum + {wrap_carry[6:0], 1'b1};
  assign pointer_value = pointer_plain[8] ? pointer_wrap : pointer_plain[7:0];

  assign new_data       = line_fields.ndf_pending | line_fields.payload_ais
                        | (cell_fields.ndf_request != line_fields.ndf_ack);
  assign adjust_allowed = line_fields.spacing == 2'd3;

  always_comb begin
    case (line_fields.justification)
      JUSTIFY_POSITIVE: pointer_inversion = 8'hAA;
      JUSTIFY_NEGATIVE: pointer_inversion = 8'h55;
      default:          pointer_inversion = 8'h00;
    endcase
  end

  assign slot_open = data_plain
                   | (data_v3 & (line_fields.justification == JUSTIFY_NEGATIVE))
                   | (data_stuff & (line_fields.justification != JUSTIFY_POSITIVE));

  always_comb begin
    next_fields              = line_fields;
    next_fields.read_pointer = read_pointer;
    next_fields.read_count   = read_count;
    next_fields.running      = running;
    if (restart) begin
      next_fields.restart_ack = cell_fields.restart_request;
      next_fields.ndf_pending = 1'b1;
    end
    read_byte = 1'b0;
    underflow = 1'b0;
    out_data  = 8'hFF;

    case (data_kind)
      SLOT_V1: begin
        if (running) begin
          next_fields.pointer_ais = 1'b0;
          next_fields.payload_ais = 1'b0;
          next_fields.ndf_pending = 1'b0;
          next_fields.ndf_ack     = cell_fields.ndf_request;
          if (new_data) begin
            next_fields.justification = JUSTIFY_NONE;
            next_fields.spacing       = 2'd0;
            out_data = {4'b1001, size_bits, 2'b00};
          end else if (adjust_allowed && cell_fields.mean_depth > 6'(DEPTH_HIGH)) begin
            next_fields.justification = JUSTIFY_NEGATIVE;
            next_fields.spacing       = 2'd0;
            out_data = {4'b0110, size_bits, 2'b01};
          end else if (adjust_allowed && cell_fields.mean_depth < 6'(DEPTH_LOW)) begin
            next_fields.justification = JUSTIFY_POSITIVE;
            next_fields.spacing       = 2'd0;
            out_data = {4'b0110, size_bits, 2'b10};
          end else begin
            next_fields.justification = JUSTIFY_NONE;
            if (!adjust_allowed)
              next_fields.spacing = line_fields.spacing + 1'b1;
            out_data = {4'b0110, size_bits, 2'b00};
          end
        end else begin
          next_fields.pointer_ais   = 1'b1;
          next_fields.payload_ais   = 1'b1;
          next_fields.justification = JUSTIFY_NONE;
        end
      end

      // V2 completes the word that V1 began, even if the path stopped since
      SLOT_V2: begin
        if (!line_fields.pointer_ais)
          out_data = line_fields.pointer ^ pointer_inversion;
      end

      SLOT_V3: begin
        if (line_fields.justification != JUSTIFY_NEGATIVE)
          out_data = 8'h00;
      end

      SLOT_V4: out_data = 8'h00;

      SLOT_STUFF: begin
        if (line_fields.justification == JUSTIFY_POSITIVE)
          out_data = 8'h00;
      end

      default: ;
    endcase

    // Slot decode registered a stage early, so only the justification and
    // the running decision remain in this stage
    data_slot = running & slot_open;

    // The pointer is written even when the path does not run, because
    // pointer_ais then blanks V2. This keeps it off the running decision.
    if (data_v1)
      next_fields.pointer = pointer_value;

    // An empty store at a data slot stops the path until a cell restarts it
    if (data_slot && store_empty) begin
      underflow           = 1'b1;
      next_fields.running = 1'b0;
    end else if (data_slot)
      read_byte = 1'b1;

    // A path that stops inside a superframe sends all ones up to the next
    // V1, even when a cell restarts it meanwhile. It keeps reading, so that
    // the NDF pointer at that V1 is right. A restart of a running path moves
    // the read pointer away from the pointer already sent, so it is treated
    // the same way from the restart slot on.
    stopped = ~data_v1 & (~running | underflow | restart);
    if (stopped)
      next_fields.payload_ais = 1'b1;
    if (data_kind != SLOT_V1 && data_kind != SLOT_V2 && (line_fields.payload_ais || restart || !running))
      out_data = 8'hFF;
    hidden_byte = read_byte & (line_fields.payload_ais | restart);

    if (read_byte) begin
      next_fields.read_pointer = read_pointer_next;
      next_fields.read_count   = read_count_next;
    end
  end

  assign byte_result_fields = next_fields;
  assign byte_result_write  = data_context;
  assign byte_store_read    = data_context & read_byte;
  assign byte_store_address = read_pointer[4:0];

  // ---------------------------------------------------------------------------
  // Store read stages
  // ---------------------------------------------------------------------------
  logic       result_valid;
  logic       result_from_store;
  logic [9:0] result_byte;
  logic       store_valid;
  logic       store_from_store;
  logic [9:0] store_stage_byte;
  logic       return_valid;
  logic       return_from_store;
  logic [9:0] return_byte;
  logic [9:0] push_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid           <= 1'b0;
      store_valid            <= 1'b0;
      return_valid           <= 1'b0;
      egress_underflow_event <= 1'b0;
    end else begin
      result_valid           <= data_valid;
      store_valid            <= result_valid;
      return_valid           <= store_valid;
      egress_underflow_event <= data_context & underflow;
    end
  end

  always_ff @(posedge clk) begin
    result_from_store <= data_context & read_byte & ~hidden_byte;
    result_byte       <= data_context ? {2'b01, out_data} : data_byte;
    store_from_store  <= result_from_store;
    store_stage_byte  <= result_byte;
    return_from_store <= store_from_store;
    return_byte       <= store_stage_byte;
  end

  assign push_data = return_from_store ? {2'b01, store_byte} : return_byte;

  // ---------------------------------------------------------------------------
  // Skid buffer and egress FIFO
  // ---------------------------------------------------------------------------
  logic skid_pop_valid;

  egress_skid_buffer #(
    .WIDTH      (10),
    .INDEX_BITS (3)
  ) skid_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push_valid  (return_valid),
    .push_data   (push_data),
    .pop_ready   (~egress_fifo_wr_full),
    .pop_valid   (skid_pop_valid),
    .pop_data    (egress_fifo_wr_data)
  );

  assign egress_fifo_wr_en = skid_pop_valid & ~egress_fifo_wr_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      credits <= 4'd8;
    else
      credits <= credits - {3'd0, advance} + {3'd0, egress_fifo_wr_en};
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n && data_context && data_kind == SLOT_V1 && !next_fields.pointer_ais)
      pointer_in_range: assert (next_fields.pointer < vt_bytes);
  end

endmodule
