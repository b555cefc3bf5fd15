// -----------------------------------------------------------------------------
// egress_context.sv : egress context pipeline and elastic stores
// -----------------------------------------------------------------------------
module egress_context
  import vtsar_pkg::*;
  import egress_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  // Cell operations from the decellizer
  output logic          context_ready,
  input  logic          cell_op_valid,
  input  logic          cell_op_write,
  input  logic [8:0]    cell_op_path,
  input  cell_group_t   cell_op_fields,
  output logic          cell_result_valid,
  output context_word_t cell_result_word,

  // Elastic store writes from the decellizer
  output logic          store_ready,
  input  logic          store_write,
  input  logic [1:0]    store_bank,
  input  logic [6:0]    store_row,
  input  logic [4:0]    store_start,
  input  logic [4:0]    store_count,
  input  logic [127:0]  store_payload,

  // Byte operations from the pointer generator
  output logic          byte_op_ready,
  input  logic          byte_op_valid,
  input  logic [8:0]    byte_op_path,
  input  logic [1:0]    byte_op_bank,
  input  logic [6:0]    byte_op_row,
  output context_word_t byte_data_word,
  input  line_group_t   byte_result_fields,
  input  logic          byte_result_write,
  input  logic          byte_store_read,
  input  logic [4:0]    byte_store_address,
  output logic [7:0]    store_byte,

  // Memory BIST
  input  bist_req_t     bist_req_egress_context_0,
  input  bist_req_t     bist_req_egress_context_1,
  input  bist_req_t     bist_req_egress_context_2,
  input  bist_req_t     bist_req_elastic_store_0,
  input  bist_req_t     bist_req_elastic_store_1,
  input  bist_req_t     bist_req_elastic_store_2,
  output bist_rsp_t     bist_rsp_egress_context_0,
  output bist_rsp_t     bist_rsp_egress_context_1,
  output bist_rsp_t     bist_rsp_egress_context_2,
  output bist_rsp_t     bist_rsp_elastic_store_0,
  output bist_rsp_t     bist_rsp_elastic_store_1,
  output bist_rsp_t     bist_rsp_elastic_store_2
);

  // ---------------------------------------------------------------------------
  // Initialisation
  // ---------------------------------------------------------------------------
  // The macros have no reset and BIST leaves its patterns in them, so every
  // context word is cleared after reset and again after each BIST run. The
  // sweep leaves each path in AIS-V, because a BIST run can stop the frame
  // between V1 and V2, and V2 must then complete an AIS-V V1.
  logic       bist_active;
  logic       init_active;
  logic [8:0] init_address;

  assign bist_active = bist_req_egress_context_0.hold
                     | bist_req_egress_context_1.hold
                     | bist_req_egress_context_2.hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active  <= 1'b1;
      init_address <= 9'd0;
    end else if (bist_active) begin
      init_active  <= 1'b1;
      init_address <= 9'd0;
    end else if (init_active) begin
      init_address <= init_address + 1'b1;
      if (init_address == 9'd511)
        init_active <= 1'b0;
    end
  end

  context_word_t swept_word;

  always_comb begin
    swept_word                         = '0;
    swept_word.line_fields.pointer_ais = 1'b1;
    swept_word.line_fields.payload_ais = 1'b1;
  end

  // Sweep writes wait for the end of the hold. Operations issued before the
  // hold then leave the pipeline with their own results, so none forwards a
  // swept word, and BIST overwrites their writes.
  logic sweep_write;

  assign sweep_write = init_active & ~bist_active;

  // Cell operations win the issue slot
  assign context_ready = ~init_active;
  assign byte_op_ready = ~init_active & ~cell_op_valid;

  // ---------------------------------------------------------------------------
  // Issue stage (drives port A)
  // ---------------------------------------------------------------------------
  logic       issue_valid;
  logic       issue_cell;
  logic       issue_write;
  logic [8:0] issue_path;
  logic [1:0] issue_bank;
  logic [6:0] issue_row;
  logic       issue_enable;

  assign issue_enable = context_ready & (cell_op_valid | byte_op_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_cell  <= 1'b0;
      issue_write <= 1'b0;
    end else begin
      issue_valid <= issue_enable;
      issue_cell  <= cell_op_valid;
      issue_write <= cell_op_valid & cell_op_write;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_enable) begin
      issue_path <= cell_op_valid ? cell_op_path : byte_op_path;
      issue_bank <= byte_op_bank;
      issue_row  <= byte_op_row;
    end
  end

  // Cell writes come at least three cycles apart, so one register holds the
  // new cell fields until the write reaches the data stage.
  logic        cell_fields_clk;
  cell_group_t cell_write_fields;

  clock_gate cell_fields_gate (
    .clk         (clk),
    .enable      (issue_enable & cell_op_valid & cell_op_write),
    .test_enable (test_enable),
    .gated_clk   (cell_fields_clk)
  );

  always_ff @(posedge cell_fields_clk) begin
    cell_write_fields <= cell_op_fields;
  end

  // ---------------------------------------------------------------------------
  // Access stage (macro read in progress)
  // ---------------------------------------------------------------------------
  logic       access_valid;
  logic       access_cell;
  logic       access_write;
  logic [8:0] access_path;
  logic [1:0] access_bank;
  logic [6:0] access_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_cell  <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_valid <= issue_valid;
      access_cell  <= issue_cell;
      access_write <= issue_write;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      access_path <= issue_path;
      access_bank <= issue_bank;
      access_row  <= issue_row;
    end
  end

  // ---------------------------------------------------------------------------
  // Data stage (read data registered, forwarding, new fields)
  // ---------------------------------------------------------------------------
  logic          data_valid;
  logic          data_cell;
  logic          data_write;
  logic [8:0]    data_path;
  logic [1:0]    data_bank;
  logic [6:0]    data_row;
  logic          data_from_result;
  logic          data_from_history_0;
  logic          data_from_history_1;
  logic [31:0]   context_rd_data_0;
  logic [31:0]   context_rd_data_1;
  logic [31:0]   context_rd_data_2;
  context_word_t read_word;
  context_word_t data_word;
  context_word_t result_next;

  logic          result_valid;
  logic [8:0]    result_path;
  context_word_t result_word;
  logic          history_0_valid;
  logic [8:0]    history_0_path;
  context_word_t history_0_word;
  context_word_t history_1_word;

  // A younger operation on the same path one to three cycles behind an older
  // one has read a stale word, or at three cycles a word that the older write
  // met on the same edge. It takes the newest older result instead. The
  // compares and their priority are settled one cycle early, so that the
  // data stage only needs an AND-OR of one-hot selects.
  logic          newer_result;
  logic          newer_history_0;
  logic          newer_history_1;
  logic          data_from_read;

  assign newer_result    = data_valid & (data_path == access_path);
  assign newer_history_0 = result_valid & (result_path == access_path);
  assign newer_history_1 = history_0_valid & (history_0_path == access_path);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid          <= 1'b0;
      data_cell           <= 1'b0;
      data_write          <= 1'b0;
      data_from_result    <= 1'b0;
      data_from_history_0 <= 1'b0;
      data_from_history_1 <= 1'b0;
      data_from_read      <= 1'b1;
    end else begin
      data_valid          <= access_valid;
      data_cell           <= access_cell;
      data_write          <= access_write;
      data_from_result    <= newer_result;
      data_from_history_0 <= ~newer_result & newer_history_0;
      data_from_history_1 <= ~newer_result & ~newer_history_0 & newer_history_1;
      data_from_read      <= ~newer_result & ~newer_history_0 & ~newer_history_1;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      data_path <= access_path;
      data_bank <= access_bank;
      data_row  <= access_row;
    end
  end

  assign read_word = {context_rd_data_2, context_rd_data_1, context_rd_data_0};

  assign data_word = ({96{data_from_result}}    & result_word)
                   | ({96{data_from_history_0}} & history_0_word)
                   | ({96{data_from_history_1}} & history_1_word)
                   | ({96{data_from_read}}      & read_word);

  assign byte_data_word = data_word;

  // Each kind replaces only its own group
  always_comb begin
    result_next = data_word;
    if (data_write)
      result_next.cell_fields = cell_write_fields;
    if (~data_cell & byte_result_write)
      result_next.line_fields = byte_result_fields;
    result_next.cell_fields.spare = '0;
  end

  // ---------------------------------------------------------------------------
  // Result stage (drives port B)
  // ---------------------------------------------------------------------------
  logic result_cell_read;
  logic result_cell_write;
  logic result_line_write;
  logic result_enable;
  logic result_clk;

  assign result_enable = sweep_write | data_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid      <= 1'b0;
      result_cell_read  <= 1'b0;
      result_cell_write <= 1'b0;
      result_line_write <= 1'b0;
    end else begin
      result_valid      <= data_valid & ~sweep_write;
      result_cell_read  <= data_valid & data_cell & ~data_write;
      result_cell_write <= sweep_write | (data_valid & data_write);
      result_line_write <= sweep_write | (data_valid & ~data_cell & byte_result_write);
    end
  end

  clock_gate result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_path <= sweep_write ? init_address : data_path;
    result_word <= sweep_write ? swept_word : result_next;
  end

  assign cell_result_valid = result_cell_read;
  assign cell_result_word  = result_word;

  // ---------------------------------------------------------------------------
  // Written results, two deep
  // ---------------------------------------------------------------------------
  logic history_0_clk;
  logic history_1_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      history_0_valid <= 1'b0;
    else
      history_0_valid <= result_valid;
  end

  clock_gate history_0_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (test_enable),
    .gated_clk   (history_0_clk)
  );

  clock_gate history_1_gate (
    .clk         (clk),
    .enable      (history_0_valid),
    .test_enable (test_enable),
    .gated_clk   (history_1_clk)
  );

  always_ff @(posedge history_0_clk) begin
    history_0_path <= result_path;
    history_0_word <= result_word;
  end

  always_ff @(posedge history_1_clk) begin
    history_1_word <= history_0_word;
  end

  // ---------------------------------------------------------------------------
  // Context macros
  // ---------------------------------------------------------------------------
  sram_2p_512x32 egress_context_0 (
    .clk      (clk),
    .rd_en    (issue_valid),
    .rd_addr  (issue_path),
    .rd_data  (context_rd_data_0),
    .wr_en    (result_cell_write),
    .wr_addr  (result_path),
    .wr_data  (result_word[31:0]),
    .wr_mask  ({32{1'b1}}),
    .bist_req (bist_req_egress_context_0),
    .bist_rsp (bist_rsp_egress_context_0)
  );

  sram_2p_512x32 egress_context_1 (
    .clk      (clk),
    .rd_en    (issue_valid),
    .rd_addr  (issue_path),
    .rd_data  (context_rd_data_1),
    .wr_en    (result_cell_write),
    .wr_addr  (result_path),
    .wr_data  (result_word[63:32]),
    .wr_mask  ({32{1'b1}}),
    .bist_req (bist_req_egress_context_1),
    .bist_rsp (bist_rsp_egress_context_1)
  );

  sram_2p_512x32 egress_context_2 (
    .clk      (clk),
    .rd_en    (issue_valid),
    .rd_addr  (issue_path),
    .rd_data  (context_rd_data_2),
    .wr_en    (result_line_write),
    .wr_addr  (result_path),
    .wr_data  (result_word[95:64]),
    .wr_mask  ({32{1'b1}}),
    .bist_req (bist_req_egress_context_2),
    .bist_rsp (bist_rsp_egress_context_2)
  );

  // ---------------------------------------------------------------------------
  // Pending cell write
  // ---------------------------------------------------------------------------
  // A cell's bytes are rotated into a window of three store words at the
  // offset of its first byte. The words drain into the bank in cycles that no
  // byte read claims, and byte reads search the words not yet written.
  logic [127:0] payload_lanes;
  logic [15:0]  count_lanes;
  logic [191:0] window_next;
  logic [23:0]  lanes_next;
  logic         pending_clk;
  logic [191:0] pending_window;
  logic [23:0]  pending_lanes;
  logic [2:0]   pending_words;
  logic [1:0]   pending_bank;
  logic [6:0]   pending_row;
  logic [1:0]   pending_base;

  // Payload byte 0 arrives in the top bits, store lane 0 is the low byte
  always_comb begin
    for (int i = 0; i < 16; i++)
      payload_lanes[8*i +: 8] = store_payload[127 - 8*i -: 8];
  end

  assign count_lanes = 16'((17'd1 << store_count) - 17'd1);
  assign window_next = {64'd0, payload_lanes} << {store_start[2:0], 3'b000};
  assign lanes_next  = {8'd0, count_lanes} << store_start[2:0];

  assign store_ready = ~|pending_words;

  clock_gate pending_gate (
    .clk         (clk),
    .enable      (store_write),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_window <= window_next;
    pending_lanes  <= lanes_next;
    pending_bank   <= store_bank;
    pending_row    <= store_row;
    pending_base   <= store_start[4:3];
  end

  // ---------------------------------------------------------------------------
  // Store port arbitration
  // ---------------------------------------------------------------------------
  // The byte operation in the data stage claims its bank whether or not it
  // reads, which keeps the grant and the address select off the pointer
  // generator's logic. Only the enable waits for its decision.
  logic        byte_in_data;
  logic        read_request;
  logic        write_grant;
  logic [1:0]  write_word;
  logic [2:0]  bank_claim;
  logic [2:0]  bank_write;
  logic [2:0]  store_en;
  logic [2:0]  store_we;
  logic [8:0]  store_addr [3];
  logic        store_data_clk;
  logic [63:0] store_din;
  logic [7:0]  store_lane_mask;
  logic [63:0] store_bit_mask;

  // The byte reads issued in the three cycles ahead of a cell operation do
  // not count its bytes in their depth, but a cell that overflows the store
  // overwrites bytes that they still read. They reach the search in the
  // three cycles after the store write and skip its words there, and the
  // first word waits one cycle, so that it lands in the bank after the last
  // of their reads.
  logic [2:0] pending_fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending_fresh <= 3'd0;
    else
      pending_fresh <= {pending_fresh[1:0], store_write};
  end

  assign byte_in_data = data_valid & ~data_cell;
  assign read_request = byte_in_data & byte_store_read;
  assign write_grant  = (|pending_words) & ~pending_fresh[0] & ~(byte_in_data & (data_bank == pending_bank));

  always_comb begin
    if (pending_words[0])
      write_word = 2'd0;
    else if (pending_words[1])
      write_word = 2'd1;
    else
      write_word = 2'd2;
  end

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      bank_claim[b] = byte_in_data & (data_bank == 2'(b));
      bank_write[b] = write_grant & (pending_bank == 2'(b));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_words <= 3'd0;
      store_en      <= 3'd0;
      store_we      <= 3'd0;
    end else begin
      if (store_write)
        pending_words <= {|lanes_next[23:16], |lanes_next[15:8], |lanes_next[7:0]};
      else if (write_grant)
        pending_words[write_word] <= 1'b0;
      store_en <= (bank_claim & {3{byte_store_read}}) | bank_write;
      store_we <= bank_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      if (bank_claim[b])
        store_addr[b] <= {data_row, byte_store_address[4:3]};
      else if (bank_write[b])
        store_addr[b] <= {pending_row, pending_base + write_word};
    end
  end

  // Write data and lane mask are shared, since one bank writes at a time
  clock_gate store_data_gate (
    .clk         (clk),
    .enable      (write_grant),
    .test_enable (test_enable),
    .gated_clk   (store_data_clk)
  );

  always_ff @(posedge store_data_clk) begin
    store_din       <= pending_window[64*write_word +: 64];
    store_lane_mask <= pending_lanes[8*write_word +: 8];
  end

  always_comb begin
    for (int i = 0; i < 64; i++)
      store_bit_mask[i] = store_lane_mask[i/8];
  end

  // ---------------------------------------------------------------------------
  // Elastic store macros
  // ---------------------------------------------------------------------------
  logic [63:0] store_rd_data [3];

  sram_1p_512x64 elastic_store_0 (
    .clk      (clk),
    .en       (store_en[0]),
    .wr_en    (store_we[0]),
    .addr     (store_addr[0]),
    .wr_data  (store_din),
    .wr_mask  (store_bit_mask),
    .rd_data  (store_rd_data[0]),
    .bist_req (bist_req_elastic_store_0),
    .bist_rsp (bist_rsp_elastic_store_0)
  );

  sram_1p_512x64 elastic_store_1 (
    .clk      (clk),
    .en       (store_en[1]),
    .wr_en    (store_we[1]),
    .addr     (store_addr[1]),
    .wr_data  (store_din),
    .wr_mask  (store_bit_mask),
    .rd_data  (store_rd_data[1]),
    .bist_req (bist_req_elastic_store_1),
    .bist_rsp (bist_rsp_elastic_store_1)
  );

  sram_1p_512x64 elastic_store_2 (
    .clk      (clk),
    .en       (store_en[2]),
    .wr_en    (store_we[2]),
    .addr     (store_addr[2]),
    .wr_data  (store_din),
    .wr_mask  (store_bit_mask),
    .rd_data  (store_rd_data[2]),
    .bist_req (bist_req_elastic_store_2),
    .bist_rsp (bist_rsp_elastic_store_2)
  );

  // ---------------------------------------------------------------------------
  // Byte read return
  // ---------------------------------------------------------------------------
  // The search runs in the cycle when the read reaches the macro. A word still
  // pending then lands after the read, so its byte is taken from the window.
  logic       lookup_valid;
  logic [1:0] lookup_bank;
  logic [6:0] lookup_row;
  logic [4:0] lookup_address;
  logic [1:0] lookup_word;
  logic [4:0] lookup_index;
  logic       lookup_hit;
  logic       forward_hit;
  logic [7:0] forward_byte;
  logic [1:0] forward_bank;
  logic [2:0] forward_lane;
  logic       return_hit;
  logic [7:0] return_byte;
  logic [1:0] return_bank;
  logic [2:0] return_lane;
  logic [63:0] return_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= read_request;
  end

  always_ff @(posedge clk) begin
    if (byte_in_data) begin
      lookup_bank    <= data_bank;
      lookup_row     <= data_row;
      lookup_address <= byte_store_address;
    end
  end

  assign lookup_word  = lookup_address[4:3] - pending_base;
  assign lookup_index = {lookup_word, lookup_address[2:0]};
  assign lookup_hit   = lookup_valid
                      & ~|pending_fresh
                      & (lookup_word != 2'd3)
                      & pending_words[lookup_word]
                      & pending_lanes[lookup_index]
                      & (pending_bank == lookup_bank)
                      & (pending_row == lookup_row);

  always_ff @(posedge clk) begin
    forward_hit  <= lookup_hit;
    forward_byte <= pending_window[8*lookup_index +: 8];
    forward_bank <= lookup_bank;
    forward_lane <= lookup_address[2:0];
    return_hit   <= forward_hit;
    return_byte  <= forward_byte;
    return_bank  <= forward_bank;
    return_lane  <= forward_lane;
  end

  assign return_word = store_rd_data[return_bank];
  assign store_byte  = return_hit ? return_byte : return_word[8*return_lane +: 8];

  // ---------------------------------------------------------------------------
  // Checks on the decellizer
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n && issue_enable && cell_op_valid && cell_op_write)
      cell_write_spacing: assert (!(issue_valid && issue_write) && !(access_valid && access_write));
    if (rst_n && store_write)
      store_write_when_ready: assert (store_ready);
  end

endmodule
