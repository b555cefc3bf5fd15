// -----------------------------------------------------------------------------
// cellizer.sv : payload assembly, cell queue and cell builder
// -----------------------------------------------------------------------------
module cellizer
  import vtsar_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         asm_write_valid,
  input  logic [8:0]   asm_write_path,
  input  logic [3:0]   asm_write_lane,
  input  logic [7:0]   asm_write_data,

  input  logic         cell_done_valid,
  input  logic [8:0]   cell_done_path,
  input  logic [2:0]   cell_done_sequence,
  input  logic [4:0]   cell_done_count,

  input  logic         struct_req_valid,
  input  logic [8:0]   struct_req_path,
  input  logic [31:0]  struct_req_info,

  input  logic         resp_valid,
  output logic         resp_ready,
  input  logic [127:0] resp_payload,

  output logic         fifo_wr_en,
  output logic [32:0]  fifo_wr_data,
  output logic         fifo_wr_commit,
  input  logic         fifo_wr_full,
  input  logic         fifo_wr_ready,

  output logic         dropped_event,
  output logic         queue_busy,
  input  logic [8:0]   drop_query_path,
  output logic         payload_queued,
  output logic         queue_full_next,
  output logic         transmit_flush,

  input  bist_req_t    bist_req_cell_assembly_0,
  input  bist_req_t    bist_req_cell_assembly_1,
  output bist_rsp_t    bist_rsp_cell_assembly_0,
  output bist_rsp_t    bist_rsp_cell_assembly_1
);

  logic bist_hold;

  assign bist_hold = bist_req_cell_assembly_0.hold | bist_req_cell_assembly_1.hold;

  // ---------------------------------------------------------------------------
  // Transmit flush
  // ---------------------------------------------------------------------------
  // The FIFO stops taking entries while a line reset clears it. The stop
  // that follows a core reset is not a flush, since the paths restart then.
  logic ready_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen     <= 1'b0;
      transmit_flush <= 1'b0;
    end else begin
      ready_seen     <= ready_seen | fifo_wr_ready;
      transmit_flush <= ready_seen & ~fifo_wr_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Cell queue
  // ---------------------------------------------------------------------------
  // An entry holds a data cell, a structure cell or both for one window of
  // a path. The structure cell describes that window, so it leaves first.
  // Sixteen entries hold the worst burst of window closes, one per STS-1
  // within twelve line bytes. Optional structure cells are held back while
  // the queue is half full (queue_busy).
  localparam int QUEUE_DEPTH = 16;

  typedef struct packed {
    logic [8:0] path;
    logic [2:0] cell_sequence;
    logic [4:0] count;
    logic       vc12;
    logic       lop;
    logic       ais;
    logic       v5_present;
    logic [7:0] window_first;
    logic [3:0] v5_index;
    logic [1:0] justification;
  } entry_t;

  entry_t                 queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] data_pending;
  logic [QUEUE_DEPTH-1:0] struct_pending;
  logic [4:0]             head;
  logic [4:0]             tail;
  logic [3:0]             head_index;
  logic [3:0]             tail_index;
  logic                   queue_full;
  logic                   head_valid;
  logic                   head_data;
  logic                   head_struct;
  entry_t                 head_entry;
  entry_t                 new_entry;
  logic                   enqueue;
  logic                   start_read;
  logic                   start_struct;

  assign head_index  = head[3:0];
  assign tail_index  = tail[3:0];
  assign queue_full  = (tail - head) == 5'(QUEUE_DEPTH);
  assign head_valid  = head != tail;
  assign head_entry  = queue[head_index];
  assign head_data   = head_valid & data_pending[head_index];
  assign head_struct = head_valid & struct_pending[head_index];
  assign enqueue     = (cell_done_valid | struct_req_valid) & ~queue_full & ~bist_hold;

  // Both requests of one window name the same path and sequence
  assign new_entry.path          = cell_done_valid ? cell_done_path : struct_req_path;
  assign new_entry.cell_sequence = cell_done_valid ? cell_done_sequence : struct_req_info[26:24];
  assign new_entry.count         = cell_done_count;
  assign new_entry.vc12          = struct_req_info[30];
  assign new_entry.lop           = struct_req_info[29];
  assign new_entry.ais           = struct_req_info[28];
  assign new_entry.v5_present    = struct_req_info[27];
  assign new_entry.window_first  = struct_req_info[23:16];
  assign new_entry.v5_index      = struct_req_info[11:8];
  assign new_entry.justification = struct_req_info[1:0];

  // A payload still queued when its path writes the first byte of the next
  // window has been overwritten in the RAM, so it is dropped here.
  logic                   first_byte;
  logic [QUEUE_DEPTH-1:0] overwritten;
  logic [QUEUE_DEPTH-1:0] queued_for_query;

  assign first_byte = asm_write_valid & (asm_write_lane == 4'd0);

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : gen_queue
    logic   entry_clk;
    logic   written;
    entry_t stored;

    assign written           = enqueue && tail_index == 4'(slot);
    assign overwritten[slot] = first_byte && data_pending[slot] && stored.path == asm_write_path;
    assign queued_for_query[slot] = data_pending[slot] && stored.path == drop_query_path;

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (written),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= new_entry;
    end

    assign queue[slot] = stored;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        data_pending[slot]   <= 1'b0;
        struct_pending[slot] <= 1'b0;
      end else if (bist_hold) begin
        data_pending[slot]   <= 1'b0;
        struct_pending[slot] <= 1'b0;
      end else if (written) begin
        data_pending[slot]   <= cell_done_valid;
        struct_pending[slot] <= struct_req_valid;
      end else begin
        if (overwritten[slot] || (start_read && head_index == 4'(slot))) begin
          data_pending[slot] <= 1'b0;
        end

        // A structure cell sent ahead of this data cell may have been
        // flushed, so it is sent again
        if (start_struct && head_index == 4'(slot)) begin
          struct_pending[slot] <= 1'b0;
        end else if (transmit_flush && data_pending[slot] && !overwritten[slot]) begin
          struct_pending[slot] <= 1'b1;
        end
      end
    end
  end

  // Queue state that the pointer interpreter needs for the byte it packs in
  // this cycle, whose assembly write or window close follows in the next
  logic       head_leaves;
  logic [4:0] tail_next;
  logic [4:0] head_next;

  assign head_leaves     = head_valid & ~data_pending[head_index] & ~struct_pending[head_index];
  assign tail_next       = tail + 5'(enqueue);
  assign head_next       = head + 5'(head_leaves);
  assign payload_queued  = |queued_for_query;
  assign queue_full_next = ~bist_hold & ((tail_next - head_next) == 5'(QUEUE_DEPTH));

  // The head leaves once both of its cells have started or been dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 5'd0;
      tail <= 5'd0;
    end else if (bist_hold) begin
      head <= tail;
    end else begin
      if (enqueue) begin
        tail <= tail + 5'd1;
      end
      if (head_leaves) begin
        head <= head + 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_event <= 1'b0;
      queue_busy    <= 1'b0;
    end else begin
      dropped_event <= (|overwritten) | (cell_done_valid & queue_full & ~bist_hold);
      queue_busy    <= (tail - head) >= 5'(QUEUE_DEPTH / 2);
    end
  end

  // ---------------------------------------------------------------------------
  // Cell assembly RAM
  // ---------------------------------------------------------------------------
  // Payload byte b of a path is at word = path, in macro b[3], bits
  // 63 - 8 * b[2:0] down. Byte writes take the port whenever they come, and
  // a payload read waits for a cycle without one.
  logic       ram_enable [2];
  logic       ram_write;
  logic [8:0] ram_address;
  logic [7:0] ram_byte;
  logic [7:0] ram_byte_enable;
  logic [63:0] ram_mask;
  logic [63:0] read_data [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable[0] <= 1'b0;
      ram_enable[1] <= 1'b0;
      ram_write     <= 1'b0;
    end else begin
      ram_enable[0] <= asm_write_valid ? ~asm_write_lane[3] : start_read;
      ram_enable[1] <= asm_write_valid ? asm_write_lane[3] : start_read;
      ram_write     <= asm_write_valid;
    end
  end

  logic ram_clk;

  clock_gate ram_gate (
    .clk         (clk),
    .enable      (asm_write_valid | start_read),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  always_ff @(posedge ram_clk) begin
    ram_address     <= asm_write_valid ? asm_write_path : head_entry.path;
    ram_byte        <= asm_write_data;
    ram_byte_enable <= 8'h80 >> asm_write_lane[2:0];
  end

  for (genvar lane = 0; lane < 8; lane++) begin : gen_mask
    assign ram_mask[lane*8 +: 8] = {8{ram_byte_enable[lane]}};
  end

  sram_1p_512x64 cell_assembly_0 (
    .clk      (clk),
    .en       (ram_enable[0]),
    .wr_en    (ram_write),
    .addr     (ram_address),
    .wr_data  ({8{ram_byte}}),
    .wr_mask  (ram_mask),
    .rd_data  (read_data[0]),
    .bist_req (bist_req_cell_assembly_0),
    .bist_rsp (bist_rsp_cell_assembly_0)
  );

  sram_1p_512x64 cell_assembly_1 (
    .clk      (clk),
    .en       (ram_enable[1]),
    .wr_en    (ram_write),
    .addr     (ram_address),
    .wr_data  ({8{ram_byte}}),
    .wr_mask  (ram_mask),
    .rd_data  (read_data[1]),
    .bist_req (bist_req_cell_assembly_1),
    .bist_rsp (bist_rsp_cell_assembly_1)
  );

  // ---------------------------------------------------------------------------
  // Cell builder
  // ---------------------------------------------------------------------------
  // Responses and queued cells take turns when both wait. A cell is written
  // to the FIFO as five entries of two words, and only the fifth commits.
  typedef enum logic [2:0] {
    IDLE,
    READ_ADDRESS,
    READ_MACRO,
    READ_DATA,
    STRUCT,
    SEND
  } builder_state_t;

  builder_state_t state;
  logic           queue_turn_taken;
  logic           start_response;
  logic [2:0]     entry_count;
  logic [143:0]   cell_words;
  logic           load_cell;
  logic [143:0]   next_cell;

  assign start_response = state == IDLE && resp_valid && !transmit_flush
                       && (!(head_data || head_struct) || queue_turn_taken);
  assign start_struct   = state == IDLE && !start_response && head_struct && !bist_hold && !transmit_flush;
  assign start_read     = state == IDLE && !start_response && !head_struct && head_data
                       && !asm_write_valid && !bist_hold && !transmit_flush;
  assign resp_ready     = start_response;

  assign fifo_wr_en     = state == SEND && !fifo_wr_full && !transmit_flush;
  assign fifo_wr_data   = {entry_count == 3'd0, cell_words[143:112]};
  assign fifo_wr_commit = fifo_wr_en && entry_count == 3'd4;

  // A data cell that has not reached the FIFO when a flush starts is
  // dropped, because the structure cell ahead of it may have been flushed.
  // Its path describes itself again at its next window. A cell with
  // entries in the FIFO is finished, and the FIFO discards its rest.
  logic building_data;
  logic abandon;

  assign abandon = transmit_flush && building_data && state != IDLE && entry_count == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      building_data <= 1'b0;
    end else if (start_read) begin
      building_data <= 1'b1;
    end else if (start_struct || start_response || abandon) begin
      building_data <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      queue_turn_taken <= 1'b0;
      entry_count      <= 3'd0;
    end else if (abandon) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_response) begin
            state            <= SEND;
            queue_turn_taken <= 1'b0;
          end else if (start_struct) begin
            state            <= STRUCT;
            queue_turn_taken <= 1'b1;
          end else if (start_read) begin
            state            <= READ_ADDRESS;
            queue_turn_taken <= 1'b1;
          end
        end
        READ_ADDRESS: state <= READ_MACRO;
        READ_MACRO:   state <= READ_DATA;
        READ_DATA:    state <= SEND;
        STRUCT:       state <= SEND;
        default: begin
          if (fifo_wr_en) begin
            entry_count <= (entry_count == 3'd4) ? 3'd0 : entry_count + 3'd1;
            if (entry_count == 3'd4) begin
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // The head entry is copied before the cell is built, which keeps the
  // queue multiplexer and the header CRC in separate cycles.
  logic   selected_clk;
  entry_t selected;

  clock_gate selected_gate (
    .clk         (clk),
    .enable      (start_read | start_struct),
    .test_enable (test_enable),
    .gated_clk   (selected_clk)
  );

  always_ff @(posedge selected_clk) begin
    selected <= head_entry;
  end

  // Header and payload of the next cell
  logic [8:0]   cell_path;
  logic [2:0]   cell_sequence;
  logic [127:0] payload;
  logic [127:0] read_payload;
  logic [127:0] struct_payload;

  assign read_payload = {read_data[0], read_data[1]};

  assign struct_payload = {STRUCT_KIND,
                           1'b0, selected.vc12, selected.lop, selected.ais,
                           selected.v5_present, selected.cell_sequence,
                           selected.window_first,
                           4'd0, selected.v5_index,
                           6'd0, selected.justification,
                           88'd0};

  // Bytes past the valid count of a data cell are sent as zero
  always_comb begin
    if (state == READ_DATA) begin
      cell_path     = selected.path;
      cell_sequence = selected.cell_sequence;
      for (int index = 0; index < 16; index++) begin
        payload[127 - index*8 -: 8] = (5'(index) < selected.count) ? read_payload[127 - index*8 -: 8] : 8'd0;
      end
    end else if (state == STRUCT) begin
      cell_path     = selected.path;
      cell_sequence = STRUCT_SEQ;
      payload       = struct_payload;
    end else begin
      cell_path     = CTRL_PATH;
      cell_sequence = 3'd0;
      payload       = resp_payload;
    end
  end

  assign next_cell = {cell_path, cell_sequence, header_crc4({cell_path, cell_sequence}), payload};
  assign load_cell = state == READ_DATA || state == STRUCT || start_response;

  logic cell_clk;

  clock_gate cell_gate (
    .clk         (clk),
    .enable      (load_cell | fifo_wr_en),
    .test_enable (test_enable),
    .gated_clk   (cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    if (load_cell) begin
      cell_words <= next_cell;
    end else begin
      cell_words <= {cell_words[111:0], 32'd0};
    end
  end

endmodule
