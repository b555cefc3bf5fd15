// -----------------------------------------------------------------------------
// pointer_interpreter.sv : VT pointer state and payload windows
// -----------------------------------------------------------------------------
module pointer_interpreter
  import vtsar_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        ingress_enable,
  input  logic        struct_defer,
  input  logic        payload_queued,
  input  logic        queue_full_next,
  input  logic        transmit_flush,
  output logic [8:0]  drop_query_path,

  input  logic        vt_valid,
  input  logic [8:0]  vt_path,
  input  logic [7:0]  vt_slot,
  input  logic [3:0]  vt_sfcount,
  input  logic        vt_vc12,
  input  logic [7:0]  vt_data,
  input  logic        vt_phase_valid,

  output logic        asm_write_valid,
  output logic [8:0]  asm_write_path,
  output logic [3:0]  asm_write_lane,
  output logic [7:0]  asm_write_data,

  output logic        cell_done_valid,
  output logic [8:0]  cell_done_path,
  output logic [2:0]  cell_done_sequence,
  output logic [4:0]  cell_done_count,

  output logic        struct_req_valid,
  output logic [8:0]  struct_req_path,
  output logic [31:0] struct_req_info,

  output logic        pointer_event,

  input  bist_req_t   bist_req_ingress_context_0,
  input  bist_req_t   bist_req_ingress_context_1,
  input  bist_req_t   bist_req_ingress_context_2,
  output bist_rsp_t   bist_rsp_ingress_context_0,
  output bist_rsp_t   bist_rsp_ingress_context_1,
  output bist_rsp_t   bist_rsp_ingress_context_2
);

  // ---------------------------------------------------------------------------
  // Path context
  // ---------------------------------------------------------------------------
  // One 96-bit word per path, at word = path in the three macros. The
  // all-zero word is a path in LOP with no structure, which is what the
  // sweep after reset and after BIST writes. Resync marks a path whose far
  // end may hold a stale description, after a dropped payload or a flush of
  // the transmit FIFO.
  localparam logic [1:0] LOP  = 2'd0;
  localparam logic [1:0] NORM = 2'd1;
  localparam logic [1:0] AIS  = 2'd2;

  localparam logic [1:0] JUSTIFY_NONE     = 2'd0;
  localparam logic [1:0] JUSTIFY_POSITIVE = 2'd1;
  localparam logic [1:0] JUSTIFY_NEGATIVE = 2'd2;

  typedef struct packed {
    logic [12:0] spare;
    logic        sequence_named;
    logic        resync;
    logic        struct_sent;
    logic        alarm_pending;
    logic        v5_again;
    logic        struct_relocation;
    logic        struct_v5;
    logic        struct_pending;
    logic        relocated;
    logic [3:0]  v5_index;
    logic        v5_in_window;
    logic [1:0]  window_justification;
    logic [7:0]  window_first;
    logic [2:0]  cell_sequence;
    logic [4:0]  count;
    logic        sending;
    logic        v5_armed;
    logic [7:0]  v5_slot;
    logic [1:0]  justification;
    logic [7:0]  v1;
    logic [1:0]  spacing;
    logic [2:0]  invalid_count;
    logic [1:0]  ais_count;
    logic [1:0]  candidate_count;
    logic [9:0]  candidate;
    logic [9:0]  pointer;
    logic [1:0]  state;
  } context_t;

  typedef struct packed {
    logic [8:0] path;
    logic [7:0] slot;
    logic [3:0] sfcount;
    logic       vc12;
    logic [7:0] data;
    logic       phase_valid;
  } byte_t;

  // ---------------------------------------------------------------------------
  // Context sweep
  // ---------------------------------------------------------------------------
  // Every word is cleared after reset and again after BIST, which leaves
  // its own patterns in the macros. Bytes are dropped until the sweep ends.
  logic       bist_hold;
  logic       sweep_active;
  logic [8:0] sweep_address;

  assign bist_hold = bist_req_ingress_context_0.hold | bist_req_ingress_context_1.hold
                   | bist_req_ingress_context_2.hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active  <= 1'b1;
      sweep_address <= 9'd0;
    end else if (bist_hold) begin
      sweep_active  <= 1'b1;
      sweep_address <= 9'd0;
    end else if (sweep_active) begin
      sweep_active  <= sweep_address != 9'd511;
      sweep_address <= sweep_address + 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue and fetch
  // ---------------------------------------------------------------------------
  logic  issue_valid;
  logic  evaluate_valid;
  logic  pack_valid;
  byte_t issue_byte;
  logic  fetch_valid;
  byte_t fetch_byte;
  logic  decode_valid;
  byte_t decode_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid  <= 1'b0;
      fetch_valid  <= 1'b0;
      decode_valid <= 1'b0;
    end else begin
      issue_valid  <= vt_valid & ~sweep_active & ~bist_hold;
      fetch_valid  <= issue_valid;
      decode_valid <= fetch_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Flush sweep
  // ---------------------------------------------------------------------------
  // After a flush of the transmit FIFO the resync bit is set in every word,
  // one masked write in each cycle that the byte pipeline leaves port B
  // free. A word that the next issue reads is skipped for a cycle, because
  // a read and a write of one word on the same edge give no defined data.
  // Bytes already in the pipeline would write their old word back over the
  // bit, so every byte packed while the sweep runs, and for the length of
  // the pipeline after it, marks itself.
  localparam int RESYNC_BIT = 81;

  logic       flush_active;
  logic [8:0] flush_address;
  logic       flush_write;
  logic       flush_blocked;
  logic [2:0] flush_tail;
  logic       flush_recent;

  assign flush_blocked = vt_valid && vt_path == flush_address;
  assign flush_write   = flush_active && !pack_valid && !sweep_active && !bist_hold && !flush_blocked;
  assign flush_recent  = flush_active || flush_tail != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_active  <= 1'b0;
      flush_address <= 9'd0;
      flush_tail    <= 3'd0;
    end else begin
      if (transmit_flush) begin
        flush_active  <= 1'b1;
        flush_address <= 9'd0;
      end else if (flush_write) begin
        flush_active  <= flush_address != 9'd511;
        flush_address <= flush_address + 9'd1;
      end

      if (flush_active) begin
        flush_tail <= 3'd7;
      end else if (flush_tail != 3'd0) begin
        flush_tail <= flush_tail - 3'd1;
      end
    end
  end

  // Stage registers load only behind a valid byte
  logic issue_clk;
  logic fetch_clk;
  logic decode_clk;
  logic evaluate_clk;
  logic pack_clk;
  logic write_clk;

  clock_gate issue_gate (
    .clk         (clk),
    .enable      (vt_valid),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  clock_gate fetch_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  clock_gate decode_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (test_enable),
    .gated_clk   (decode_clk)
  );

  clock_gate evaluate_gate (
    .clk         (clk),
    .enable      (decode_valid),
    .test_enable (test_enable),
    .gated_clk   (evaluate_clk)
  );

  clock_gate pack_gate (
    .clk         (clk),
    .enable      (evaluate_valid),
    .test_enable (test_enable),
    .gated_clk   (pack_clk)
  );

  clock_gate write_gate (
    .clk         (clk),
    .enable      (pack_valid | sweep_active | flush_write),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_byte <= {vt_path, vt_slot, vt_sfcount, vt_vc12, vt_data, vt_phase_valid};
  end

  always_ff @(posedge fetch_clk) begin
    fetch_byte <= issue_byte;
  end

  always_ff @(posedge decode_clk) begin
    decode_byte <= fetch_byte;
  end

  logic [31:0] read_data [3];
  logic        write_enable;
  logic        write_resync_only;
  logic [8:0]  write_address;
  logic [95:0] write_data;
  logic [31:0] write_mask;

  sram_2p_512x32 ingress_context_0 (
    .clk      (clk),
    .rd_en    (issue_valid),
    .rd_addr  (issue_byte.path),
    .rd_data  (read_data[0]),
    .wr_en    (write_enable & ~write_resync_only),
    .wr_addr  (write_address),
    .wr_data  (write_data[31:0]),
    .wr_mask  ('1),
    .bist_req (bist_req_ingress_context_0),
    .bist_rsp (bist_rsp_ingress_context_0)
  );

  sram_2p_512x32 ingress_context_1 (
    .clk      (clk),
    .rd_en    (issue_valid),
    .rd_addr  (issue_byte.path),
    .rd_data  (read_data[1]),
    .wr_en    (write_enable & ~write_resync_only),
    .wr_addr  (write_address),
    .wr_data  (write_data[63:32]),
    .wr_mask  ('1),
    .bist_req (bist_req_ingress_context_1),
    .bist_rsp (bist_rsp_ingress_context_1)
  );

  sram_2p_512x32 ingress_context_2 (
    .clk      (clk),
    .rd_en    (issue_valid),
    .rd_addr  (issue_byte.path),
    .rd_data  (read_data[2]),
    .wr_en    (write_enable),
    .wr_addr  (write_address),
    .wr_data  (write_data[95:64]),
    .wr_mask  (write_mask),
    .bist_req (bist_req_ingress_context_2),
    .bist_rsp (bist_rsp_ingress_context_2)
  );

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  context_t    fetched;
  byte_t       b;
  logic [7:0]  span;
  logic [15:0] pointer_word;
  logic [9:0]  value;
  logic [9:0]  flips;
  logic [2:0]  increment_votes;
  logic [2:0]  decrement_votes;
  logic [3:0]  window_position;
  logic [3:0]  superframe_offset;

  assign fetched      = context_t'({read_data[2], read_data[1], read_data[0]});
  assign b            = decode_byte;
  assign span         = b.vc12 ? 8'd36 : 8'd27;
  assign pointer_word = {fetched.v1, b.data};
  assign value        = pointer_word[9:0];
  assign flips        = value ^ fetched.pointer;

  assign increment_votes = 3'(flips[9]) + 3'(flips[7]) + 3'(flips[5]) + 3'(flips[3]) + 3'(flips[1]);
  assign decrement_votes = 3'(flips[8]) + 3'(flips[6]) + 3'(flips[4]) + 3'(flips[2]) + 3'(flips[0]);

  // A superframe of VT1.5 is 108 slots, 12 modulo 16, so the window phase
  // needs the superframe count. VC-12 superframes are 144 slots, 0 modulo 16.
  assign superframe_offset = b.vc12 ? 4'd0 : {2'(b.sfcount[1:0] * 2'd3), 2'b00};
  assign window_position   = superframe_offset + b.slot[3:0] + b.path[3:0];

  // Slot of the byte at a pointer offset, for the received and the current
  // pointer. Offsets skip the V3 and V4 slots, and the last quarter of them
  // falls in slots 1 to S - 1 of the next superframe.
  logic [9:0] v5_offset   [2];
  logic [7:0] v5_slot_for [2];

  assign v5_offset[0] = value;
  assign v5_offset[1] = fetched.pointer;

  for (genvar which = 0; which < 2; which++) begin : gen_v5_slot
    logic [9:0] offset;
    logic [1:0] quarter;

    assign offset = v5_offset[which];

    always_comb begin
      if (b.vc12) begin
        quarter = (offset < 10'd35) ? 2'd0 : (offset < 10'd70) ? 2'd1 : (offset < 10'd105) ? 2'd2 : 2'd3;
      end else begin
        quarter = (offset < 10'd26) ? 2'd0 : (offset < 10'd52) ? 2'd1 : (offset < 10'd78) ? 2'd2 : 2'd3;
      end
    end

    assign v5_slot_for[which] = (quarter == 2'd3) ? offset[7:0] - (b.vc12 ? 8'd104 : 8'd77)
                                                  : offset[7:0] + (b.vc12 ? 8'd37 : 8'd28) + 8'(quarter);
  end

  typedef struct packed {
    logic       v1_slot;
    logic       v2_slot;
    logic       data_byte;
    logic       v5_byte;
    logic       justification_event;
    logic       window_start;
    logic       window_end;
    logic       ais_pointer;
    logic       ndf_enabled;
    logic       normal;
    logic       increment;
    logic       decrement;
    logic       value_is_pointer;
    logic       value_is_candidate;
    logic       below_first;
    logic       at_first;
    logic       at_second;
    logic       at_third;
    logic       before_second;
    logic       before_third;
    logic       at_last;
    logic [9:0] value;
    logic [7:0] v5_for_value;
    logic [7:0] v5_for_pointer;
    logic       v5_ahead;
    logic [3:0] v5_distance;
    logic       v5_gap_special;
  } decode_t;

  decode_t decoded;

  always_comb begin
    logic v3_slot;
    logic stuff_slot;
    logic v4_slot;
    logic [2:0] enabled_match;
    logic [2:0] normal_match;
    logic size_ok;
    logic [9:0] first;
    logic [9:0] second;
    logic [9:0] third;
    logic [9:0] length;
    logic [7:0] slots;
    logic [7:0] v5_distance;
    logic [8:0] v5_end;

    first  = b.vc12 ? 10'd35  : 10'd26;
    second = b.vc12 ? 10'd70  : 10'd52;
    third  = b.vc12 ? 10'd105 : 10'd78;
    length = b.vc12 ? 10'd140 : 10'd104;
    slots  = b.vc12 ? 8'd144  : 8'd108;

    v3_slot    = b.slot == 8'(span * 2);
    stuff_slot = b.slot == 8'(span * 2 + 1);
    v4_slot    = b.slot == 8'(span * 3);

    decoded.v1_slot = b.slot == 8'd0;
    decoded.v2_slot = b.slot == span;

    // V3 carries data only on a negative justification, and the stuff
    // slot is empty only on a positive one
    decoded.data_byte = !decoded.v1_slot && !decoded.v2_slot && !v4_slot
                     && !(v3_slot && fetched.justification != JUSTIFY_NEGATIVE)
                     && !(stuff_slot && fetched.justification == JUSTIFY_POSITIVE);
    decoded.justification_event = (v3_slot && fetched.justification == JUSTIFY_NEGATIVE)
                               || (stuff_slot && fetched.justification == JUSTIFY_POSITIVE);
    decoded.v5_byte      = fetched.v5_armed && b.slot == fetched.v5_slot;
    decoded.window_start = window_position == 4'd0;
    decoded.window_end   = window_position == 4'd15;

    // V5 ahead in this window, its distance in slots and whether V1, V2, V3
    // or V4 lies before it. Outside the V2 slot the context holds the V5 slot
    // that the pointer has fixed.
    v5_distance = (fetched.v5_slot >= b.slot) ? fetched.v5_slot - b.slot
                                              : fetched.v5_slot + slots - b.slot;
    v5_end      = {1'b0, b.slot} + {1'b0, v5_distance};
    decoded.v5_ahead       = fetched.v5_armed && !decoded.v2_slot
                          && v5_distance <= {4'd0, 4'd15 - window_position};
    decoded.v5_distance    = v5_distance[3:0];
    decoded.v5_gap_special = (b.slot == 8'd0 && v5_distance != 8'd0) || v5_end > {1'b0, slots}
                          || (b.slot <= span && 9'(span) < v5_end)
                          || (b.slot <= 8'(span * 2) && 9'(span * 2) < v5_end)
                          || (b.slot <= 8'(span * 3) && 9'(span * 3) < v5_end);

    // New data flag decided by three of four bits
    enabled_match = 3'(pointer_word[15]) + 3'(!pointer_word[14]) + 3'(!pointer_word[13]) + 3'(pointer_word[12]);
    normal_match  = 3'(!pointer_word[15]) + 3'(pointer_word[14]) + 3'(pointer_word[13]) + 3'(!pointer_word[12]);
    size_ok       = pointer_word[11:10] == (b.vc12 ? 2'b10 : 2'b11);

    decoded.ais_pointer = pointer_word == 16'hFFFF;
    decoded.ndf_enabled = enabled_match >= 3'd3 && size_ok && value < length;
    decoded.normal      = normal_match >= 3'd3 && size_ok && value < length;
    decoded.increment   = normal_match >= 3'd3 && size_ok && increment_votes >= 3'd3 && decrement_votes <= 3'd1;
    decoded.decrement   = normal_match >= 3'd3 && size_ok && decrement_votes >= 3'd3 && increment_votes <= 3'd1;

    decoded.value_is_pointer   = value == fetched.pointer;
    decoded.value_is_candidate = value == fetched.candidate;

    decoded.below_first   = fetched.pointer < first;
    decoded.at_first      = fetched.pointer == first;
    decoded.at_second     = fetched.pointer == second;
    decoded.at_third      = fetched.pointer == third;
    decoded.before_second = fetched.pointer == second - 10'd1;
    decoded.before_third  = fetched.pointer == third - 10'd1;
    decoded.at_last       = fetched.pointer == length - 10'd1;

    decoded.value          = value;
    decoded.v5_for_value   = v5_slot_for[0];
    decoded.v5_for_pointer = v5_slot_for[1];
  end

  byte_t    evaluate_byte;
  context_t evaluate_context;
  decode_t  evaluate_decoded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evaluate_valid <= 1'b0;
    end else begin
      evaluate_valid <= decode_valid;
    end
  end

  always_ff @(posedge evaluate_clk) begin
    evaluate_byte    <= decode_byte;
    evaluate_context <= fetched;
    evaluate_decoded <= decoded;
  end

  // ---------------------------------------------------------------------------
  // Pointer state machine
  // ---------------------------------------------------------------------------
  // Runs at the V2 slot. A new pointer without NDF also counts as an invalid
  // pointer until it has been seen three times.
  context_t interpreted;
  logic     alarm_change;
  logic     alarm_rotation;
  logic     adjusted;

  always_comb begin
    context_t current;
    decode_t  d;
    byte_t    e;
    logic [7:0] span_e;
    logic [9:0] last;
    logic [1:0] run;
    logic accept;
    logic increment;
    logic decrement;

    current = evaluate_context;
    d       = evaluate_decoded;
    e       = evaluate_byte;
    span_e  = e.vc12 ? 8'd36 : 8'd27;
    last    = e.vc12 ? 10'd139 : 10'd103;
    run     = (d.value_is_candidate && current.candidate_count != 2'd0) ? current.candidate_count + 2'd1 : 2'd1;

    interpreted = current;
    accept      = 1'b0;
    increment   = 1'b0;
    decrement   = 1'b0;

    // A decrement from offset 0 puts a second V5 in slot S - 1 of the next
    // superframe, ahead of the V2 that would arm it
    if (d.v5_byte) begin
      interpreted.v5_armed = current.v5_again;
      interpreted.v5_slot  = span_e - 8'd1;
      interpreted.v5_again = 1'b0;
    end

    if (!e.phase_valid) begin
      interpreted.state           = LOP;
      interpreted.candidate_count = 2'd0;
      interpreted.ais_count       = 2'd0;
      interpreted.invalid_count   = 3'd0;
      interpreted.v5_armed        = 1'b0;
      interpreted.v5_again        = 1'b0;
      interpreted.justification   = JUSTIFY_NONE;
    end else if (d.v1_slot) begin
      interpreted.v1 = e.data;
    end else if (d.v2_slot) begin
      interpreted.spacing       = (current.spacing == 2'd3) ? 2'd3 : current.spacing + 2'd1;
      interpreted.justification = JUSTIFY_NONE;

      if (d.ais_pointer) begin
        interpreted.ais_count       = (current.ais_count == 2'd3) ? 2'd3 : current.ais_count + 2'd1;
        interpreted.invalid_count   = 3'd0;
        interpreted.candidate_count = 2'd0;
        if (current.ais_count >= 2'd2) begin
          interpreted.state = AIS;
        end
      end else if (d.ndf_enabled) begin
        accept = 1'b1;
      end else if (current.state == NORM && d.increment && current.spacing >= 2'd2) begin
        increment = 1'b1;
      end else if (current.state == NORM && d.decrement && current.spacing >= 2'd2) begin
        decrement = 1'b1;
      end else if (current.state == NORM && d.normal && d.value_is_pointer) begin
        interpreted.invalid_count   = 3'd0;
        interpreted.ais_count       = 2'd0;
        interpreted.candidate_count = 2'd0;
      end else if (d.normal && run == 2'd3) begin
        accept = 1'b1;
      end else begin
        interpreted.invalid_count   = (current.invalid_count == 3'd7) ? 3'd7 : current.invalid_count + 3'd1;
        interpreted.ais_count       = 2'd0;
        interpreted.candidate       = d.value;
        interpreted.candidate_count = d.normal ? run : 2'd0;
        if (current.invalid_count == 3'd7) begin
          interpreted.state = LOP;
        end
      end

      if (accept || increment || decrement) begin
        interpreted.invalid_count   = 3'd0;
        interpreted.ais_count       = 2'd0;
        interpreted.candidate_count = 2'd0;
        interpreted.spacing         = 2'd0;
      end

      if (accept) begin
        interpreted.state     = NORM;
        interpreted.pointer   = d.value;
        interpreted.relocated = 1'b1;
      end else if (increment) begin
        interpreted.pointer       = (current.pointer == last) ? 10'd0 : current.pointer + 10'd1;
        interpreted.justification = JUSTIFY_POSITIVE;
      end else if (decrement) begin
        interpreted.pointer       = (current.pointer == 10'd0) ? last : current.pointer - 10'd1;
        interpreted.justification = JUSTIFY_NEGATIVE;
      end

      // V5 of this superframe. After the justification slot the bytes move
      // one slot later (positive) or earlier (negative), so V5 keeps its
      // distance of one VT SPE from the last V5.
      interpreted.v5_armed = interpreted.state == NORM;
      interpreted.v5_again = decrement && current.pointer == 10'd0;
      if (accept) begin
        interpreted.v5_slot = d.v5_for_value;
      end else if (increment && !d.below_first) begin
        if (d.at_last) begin
          interpreted.v5_armed = 1'b0;
        end else if (d.before_third) begin
          interpreted.v5_slot = 8'd1;
        end else if (d.before_second) begin
          interpreted.v5_slot = d.v5_for_pointer + 8'd2;
        end else begin
          interpreted.v5_slot = d.v5_for_pointer + 8'd1;
        end
      end else if (decrement && !d.below_first) begin
        if (d.at_first) begin
          interpreted.v5_slot = 8'(span_e * 2);
        end else if (d.at_second) begin
          interpreted.v5_slot = d.v5_for_pointer - 8'd2;
        end else if (d.at_third) begin
          interpreted.v5_slot = 8'(span_e * 4 - 1);
        end else begin
          interpreted.v5_slot = d.v5_for_pointer - 8'd1;
        end
      end else begin
        interpreted.v5_slot = d.v5_for_pointer;
      end
    end

    adjusted       = (accept && d.ndf_enabled) || increment || decrement;
    // A path in NORM is described by its next V5 structure cell instead
    alarm_change   = interpreted.state != current.state;
    alarm_rotation = e.phase_valid && d.v2_slot && e.sfcount == e.path[3:0];
    if (interpreted.state == NORM) begin
      interpreted.alarm_pending = 1'b0;
    end else if (alarm_change || alarm_rotation) begin
      interpreted.alarm_pending = 1'b1;
    end
  end

  byte_t    pack_byte;
  context_t pack_context;
  decode_t  pack_decoded;
  logic     pack_adjusted;

  assign drop_query_path = pack_byte.path;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
    end else begin
      pack_valid <= evaluate_valid;
    end
  end

  always_ff @(posedge pack_clk) begin
    pack_byte     <= evaluate_byte;
    pack_context  <= interpreted;
    pack_decoded  <= evaluate_decoded;
    pack_adjusted <= adjusted;
  end

  // ---------------------------------------------------------------------------
  // Payload windows
  // ---------------------------------------------------------------------------
  // A path joins at the start of a window, so every data cell covers a whole
  // window. The structure cell for a window goes out with its data cell, and
  // an alarm goes out at the next byte of the path. While the cell queue is
  // backed up, an alarm waits, a relocation waits and a rotation is skipped,
  // because when every path starts in one superframe their structure cells
  // would push data cells past their deadline. A justification is always
  // sent, since the far end needs it to count the bytes of the window.
  //
  // A relocation is described from the first byte of the window with V5 at
  // which the queue has room, once the pointer has fixed V5, and that cell is
  // queued alone ahead of the data cell. Paths that start together would
  // otherwise all ask at the window ends that hold V5, 16 rounds of 42 cells
  // against about 39 that the fabric takes, and many would wait a superframe.
  // In a superframe with a justification the relocation waits for the window
  // end, where the window is described anyway.
  context_t    packed_context;
  logic        byte_write;
  logic [3:0]  write_lane;
  logic        window_done;
  logic        window_structure;
  logic        early_structure;
  logic [3:0]  early_index;
  logic        alarm_structure;
  logic [31:0] window_info;
  logic [31:0] alarm_info;

  always_comb begin
    context_t current;
    decode_t  d;
    byte_t    p;
    logic active;
    logic sending;

    current = pack_context;
    d       = pack_decoded;
    p       = pack_byte;
    active  = ingress_enable && p.phase_valid && current.state == NORM;
    sending = active && (d.window_start || current.sending);

    packed_context         = current;
    packed_context.spare   = '0;
    packed_context.sending = sending;
    packed_context.resync  = current.resync | flush_recent;
    byte_write             = 1'b0;
    window_done            = 1'b0;
    window_structure       = 1'b0;

    // A disabled path has to describe itself again when it comes back
    if (!ingress_enable) begin
      packed_context.relocated = 1'b1;
    end

    if (sending && d.window_start) begin
      packed_context.count                = 5'd0;
      packed_context.window_first         = p.slot;
      packed_context.window_justification = JUSTIFY_NONE;
      packed_context.v5_in_window         = 1'b0;
      packed_context.struct_pending       = 1'b0;
      packed_context.struct_v5            = 1'b0;
      packed_context.struct_relocation    = 1'b0;
      packed_context.struct_sent          = 1'b0;
      packed_context.sequence_named       = 1'b0;
    end

    if (sending && d.v5_byte) begin
      packed_context.v5_in_window = 1'b1;
      packed_context.v5_index     = packed_context.count[3:0];
      packed_context.struct_v5         = current.relocated || p.sfcount == p.path[3:0];
      packed_context.struct_relocation = current.relocated;
      packed_context.relocated         = 1'b0;
    end

    if (sending && d.justification_event) begin
      packed_context.window_justification = current.justification;
      packed_context.struct_pending       = 1'b1;
    end

    // Early relocation. A relocation that follows an early description in
    // the same window leaves that description stale, so the window is
    // described again, early or at its end.
    if (current.relocated && packed_context.struct_sent) begin
      packed_context.struct_sent = 1'b0;
    end

    early_structure = sending && d.v5_ahead && !d.window_end && current.relocated
                   && current.justification == JUSTIFY_NONE && !packed_context.struct_sent && !struct_defer;
    early_index     = packed_context.count[3:0] + d.v5_distance - 4'(d.v5_gap_special);
    if (early_structure) begin
      packed_context.relocated         = 1'b0;
      packed_context.struct_sent       = 1'b1;
      packed_context.sequence_named    = 1'b1;
      packed_context.struct_v5         = 1'b0;
      packed_context.struct_relocation = 1'b0;
      packed_context.v5_index          = early_index;
    end

    write_lane = packed_context.count[3:0];
    if (sending && d.data_byte) begin
      byte_write           = 1'b1;
      packed_context.count = packed_context.count + 5'd1;
    end

    // The first byte of a window drops the last payload if it is still
    // queued. The cellizer may start reading it in this very cycle, and the
    // path then describes itself once more than needed.
    if (byte_write && write_lane == 4'd0 && payload_queued) begin
      packed_context.resync = 1'b1;
    end

    // A window after a drop or a flush is always described. A window that
    // finds the queue full is dropped with its structure cell, so the next
    // one is described instead.
    if (sending && d.window_end) begin
      window_done                   = 1'b1;
      window_structure              = packed_context.struct_pending || packed_context.resync
                                   || (packed_context.struct_v5 && !packed_context.struct_sent && !struct_defer);
      if (packed_context.struct_relocation && !window_structure) begin
        packed_context.relocated = 1'b1;
      end
      packed_context.resync         = queue_full_next;
      packed_context.cell_sequence  = (current.cell_sequence == 3'd6) ? 3'd0 : current.cell_sequence + 3'd1;
      packed_context.struct_sent    = 1'b0;
      packed_context.sequence_named = 1'b0;
    end

    // A window described early and then left without a cell gives up its
    // sequence number, so that the far end takes it as a lost cell and does
    // not apply the description to the next window.
    if (current.sending && !sending && current.sequence_named) begin
      packed_context.cell_sequence  = (current.cell_sequence == 3'd6) ? 3'd0 : current.cell_sequence + 3'd1;
      packed_context.struct_sent    = 1'b0;
      packed_context.sequence_named = 1'b0;
    end

    // A path in alarm has no window to describe, so a resync goes out as
    // its alarm at the next byte
    if (packed_context.resync && current.state != NORM) begin
      packed_context.resync        = 1'b0;
      packed_context.alarm_pending = 1'b1;
    end

    alarm_structure = ingress_enable && current.alarm_pending && !struct_defer;
    if (alarm_structure) begin
      packed_context.alarm_pending = 1'b0;
    end

    window_info = {1'b0, p.vc12, 2'b00, packed_context.v5_in_window | early_structure, current.cell_sequence,
                   packed_context.window_first,
                   4'd0, packed_context.v5_index,
                   6'd0, packed_context.window_justification};
    alarm_info  = {1'b0, p.vc12, current.state == LOP, current.state == AIS, 1'b0, packed_context.cell_sequence,
                   24'd0};
  end

  // ---------------------------------------------------------------------------
  // Write-back and outputs
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable     <= 1'b0;
      asm_write_valid  <= 1'b0;
      cell_done_valid  <= 1'b0;
      struct_req_valid <= 1'b0;
      pointer_event    <= 1'b0;
    end else begin
      write_enable     <= sweep_active | pack_valid | flush_write;
      asm_write_valid  <= pack_valid & byte_write;
      cell_done_valid  <= pack_valid & window_done;
      struct_req_valid <= pack_valid & (window_structure | early_structure | alarm_structure);
      pointer_event    <= pack_valid & pack_adjusted;
    end
  end

  always_ff @(posedge write_clk) begin
    write_resync_only  <= !sweep_active && !pack_valid;
    write_address      <= sweep_active ? sweep_address : pack_valid ? pack_byte.path : flush_address;
    write_data         <= sweep_active ? 96'd0 : pack_valid ? 96'(packed_context) : 96'(1) << RESYNC_BIT;
    write_mask         <= (sweep_active || pack_valid) ? 32'hFFFF_FFFF : 32'(1) << (RESYNC_BIT - 64);
    asm_write_path     <= pack_byte.path;
    asm_write_lane     <= write_lane;
    asm_write_data     <= pack_byte.data;
    cell_done_path     <= pack_byte.path;
    cell_done_sequence <= pack_context.cell_sequence;
    cell_done_count    <= packed_context.count;
    struct_req_path    <= pack_byte.path;
    struct_req_info    <= alarm_structure ? alarm_info : window_info;
  end

  // ---------------------------------------------------------------------------
  // Context loop
  // ---------------------------------------------------------------------------
  // Two bytes of one path are at least 252 line bytes apart, against six
  // cycles from the context read to its write-back, so the loop has no
  // forwarding. A byte that finds its path still in the loop would read a
  // stale context.
  context_loop_one_path: assert property (@(posedge clk) disable iff (!rst_n)
    !(issue_valid && ((fetch_valid    && fetch_byte.path    == issue_byte.path)
                   || (decode_valid   && decode_byte.path   == issue_byte.path)
                   || (evaluate_valid && evaluate_byte.path == issue_byte.path)
                   || (pack_valid     && pack_byte.path     == issue_byte.path)
                   || (write_enable   && write_address      == issue_byte.path))));

  // An early description must name the byte that the V5 slot later finds
  early_index_kept: assert property (@(posedge clk) disable iff (!rst_n)
    (pack_valid && pack_context.sending && pack_context.struct_sent && pack_decoded.v5_byte
     && !pack_decoded.window_start) |-> pack_context.v5_index == pack_context.count[3:0]);

endmodule
