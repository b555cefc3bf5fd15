// -----------------------------------------------------------------------------
// memory_bist.sv : March C- and masked-write test of all macros
// -----------------------------------------------------------------------------
module memory_bist
  import vtsar_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bist_start,
  input  logic        start_request,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [10:0] fail_mask,

  output bist_req_t   bist_req_ingress_context_0,
  output bist_req_t   bist_req_ingress_context_1,
  output bist_req_t   bist_req_ingress_context_2,
  output bist_req_t   bist_req_cell_assembly_0,
  output bist_req_t   bist_req_cell_assembly_1,
  output bist_req_t   bist_req_egress_context_0,
  output bist_req_t   bist_req_egress_context_1,
  output bist_req_t   bist_req_egress_context_2,
  output bist_req_t   bist_req_elastic_store_0,
  output bist_req_t   bist_req_elastic_store_1,
  output bist_req_t   bist_req_elastic_store_2,

  /* verilator lint_off UNUSEDSIGNAL */
  input  bist_rsp_t   bist_rsp_ingress_context_0,
  input  bist_rsp_t   bist_rsp_ingress_context_1,
  input  bist_rsp_t   bist_rsp_ingress_context_2,
  input  bist_rsp_t   bist_rsp_cell_assembly_0,
  input  bist_rsp_t   bist_rsp_cell_assembly_1,
  input  bist_rsp_t   bist_rsp_egress_context_0,
  input  bist_rsp_t   bist_rsp_egress_context_1,
  input  bist_rsp_t   bist_rsp_egress_context_2,
  input  bist_rsp_t   bist_rsp_elastic_store_0,
  input  bist_rsp_t   bist_rsp_elastic_store_1,
  input  bist_rsp_t   bist_rsp_elastic_store_2
  /* verilator lint_on UNUSEDSIGNAL */
);

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------
  logic pin_seen;
  logic pin_last;
  logic start;
  logic running;

  sync_cell #(.WIDTH(1)) start_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (bist_start),
    .data_out (pin_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_last <= 1'b0;
    end else begin
      pin_last <= pin_seen;
    end
  end

  assign start = ~running & ((pin_seen & ~pin_last) | start_request);

  // ---------------------------------------------------------------------------
  // Element table
  // ---------------------------------------------------------------------------
  // Elements 0 to 5 run March C- through port A of every macro, 6 to 11
  // repeat it through port B of the two-port macros, and 12 to 17 are the
  // masked-write pass. Data, expected data and masks are two-bit patterns
  // {odd bits, even bits}, so 2'b01 is 0x5555.
  localparam int LAST_ELEMENT = 17;

  typedef struct packed {
    logic       two_ops;
    logic       first_write;
    logic [1:0] first_pattern;
    logic [1:0] first_mask;
    logic       second_write;
    logic [1:0] second_pattern;
  } element_t;

  function automatic logic element_down(input logic [4:0] element);
    return element == 5'd3 || element == 5'd4 || element == 5'd9 || element == 5'd10;
  endfunction

  function automatic element_t element_table(input logic [4:0] element);
    element_t entry;
    entry = '0;
    // {two ops, first write, first pattern, first mask, second write, second pattern}
    case (element)
      5'd0,  5'd6:  entry = {1'b0, 1'b1, 2'b00, 2'b11, 1'b0, 2'b00};
      5'd1,  5'd7:  entry = {1'b1, 1'b0, 2'b00, 2'b11, 1'b1, 2'b11};
      5'd2,  5'd8:  entry = {1'b1, 1'b0, 2'b11, 2'b11, 1'b1, 2'b00};
      5'd3,  5'd9:  entry = {1'b1, 1'b0, 2'b00, 2'b11, 1'b1, 2'b11};
      5'd4,  5'd10: entry = {1'b1, 1'b0, 2'b11, 2'b11, 1'b1, 2'b00};
      5'd5,  5'd11: entry = {1'b0, 1'b0, 2'b00, 2'b11, 1'b0, 2'b00};
      5'd12, 5'd15: entry = {1'b0, 1'b1, 2'b00, 2'b11, 1'b0, 2'b00};
      5'd13:        entry = {1'b0, 1'b1, 2'b11, 2'b01, 1'b0, 2'b00};
      5'd14:        entry = {1'b0, 1'b0, 2'b01, 2'b11, 1'b0, 2'b00};
      5'd16:        entry = {1'b0, 1'b1, 2'b11, 2'b10, 1'b0, 2'b00};
      5'd17:        entry = {1'b0, 1'b0, 2'b10, 2'b11, 1'b0, 2'b00};
      default:      entry = '0;
    endcase
    return entry;
  endfunction

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  logic [4:0] element;
  logic [8:0] address;
  logic       second_op;
  logic       stepping;
  logic [1:0] drain;
  element_t   current;
  logic       down;
  logic       element_end;
  logic       op_write;
  logic [1:0] op_pattern;
  logic [1:0] op_mask;

  assign current     = element_table(element);
  assign down        = element_down(element);
  assign element_end = (current.two_ops ? second_op : 1'b1) & (address == (down ? 9'd0 : 9'd511));
  assign op_write    = second_op ? current.second_write : current.first_write;
  assign op_pattern  = second_op ? current.second_pattern : current.first_pattern;
  assign op_mask     = second_op ? 2'b11 : current.first_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      stepping  <= 1'b0;
      drain     <= '0;
      element   <= '0;
      address   <= '0;
      second_op <= 1'b0;
    end else if (start) begin
      running   <= 1'b1;
      stepping  <= 1'b1;
      drain     <= '0;
      element   <= '0;
      address   <= '0;
      second_op <= 1'b0;
    end else if (stepping) begin
      if (current.two_ops && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (element_end) begin
          element  <= element + 5'd1;
          address  <= element_down(element + 5'd1) ? 9'd511 : 9'd0;
          stepping <= element != 5'(LAST_ELEMENT);
        end else begin
          address <= down ? address - 9'd1 : address + 9'd1;
        end
      end
    end else if (running) begin
      drain   <= drain + 2'd1;
      running <= drain != 2'd3;
    end
  end

  // ---------------------------------------------------------------------------
  // Request registers
  // ---------------------------------------------------------------------------
  // One set of registers drives every wrapper. Port B of the two-port macros
  // is used in elements 6 to 11 and for the masked writes, and the
  // single-port macros rest in elements 6 to 11.
  logic       port_b_pass;
  logic       masked_pass;
  logic       two_port_on_b;
  logic       one_port_active;

  assign port_b_pass     = element >= 5'd6 && element <= 5'd11;
  assign masked_pass     = element >= 5'd12;
  assign two_port_on_b   = port_b_pass | (masked_pass & op_write);
  assign one_port_active = ~port_b_pass;

  logic       request_en;
  logic [8:0] request_address;
  logic [1:0] request_pattern;
  logic [1:0] request_mask;
  logic       two_port_a_write;
  logic       two_port_a_read;
  logic       two_port_b_write;
  logic       two_port_b_read;
  logic       one_port_write;
  logic       one_port_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_en       <= 1'b0;
      request_address  <= '0;
      request_pattern  <= '0;
      request_mask     <= '0;
      two_port_a_write <= 1'b0;
      two_port_a_read  <= 1'b0;
      two_port_b_write <= 1'b0;
      two_port_b_read  <= 1'b0;
      one_port_write   <= 1'b0;
      one_port_read    <= 1'b0;
    end else begin
      request_en       <= running;
      request_address  <= address;
      request_pattern  <= op_pattern;
      request_mask     <= op_mask;
      two_port_a_write <= stepping & ~two_port_on_b & op_write;
      two_port_a_read  <= stepping & ~two_port_on_b & ~op_write;
      two_port_b_write <= stepping & two_port_on_b & op_write;
      two_port_b_read  <= stepping & two_port_on_b & ~op_write;
      one_port_write   <= stepping & one_port_active & op_write;
      one_port_read    <= stepping & one_port_active & ~op_write;
    end
  end

  bist_req_t two_port_request;
  bist_req_t one_port_request;

  always_comb begin
    two_port_request.en     = request_en;
    two_port_request.a_men  = two_port_a_write | two_port_a_read;
    two_port_request.a_wen  = two_port_a_write;
    two_port_request.a_ren  = two_port_a_read;
    two_port_request.a_addr = request_address;
    two_port_request.a_din  = {32{request_pattern}};
    two_port_request.a_mask = {32{request_mask}};
    two_port_request.b_men  = two_port_b_write | two_port_b_read;
    two_port_request.b_wen  = two_port_b_write;
    two_port_request.b_ren  = two_port_b_read;
    two_port_request.b_addr = request_address;
    two_port_request.b_din  = {32{request_pattern}};
    two_port_request.b_mask = {32{request_mask}};

    one_port_request        = two_port_request;
    one_port_request.a_men  = one_port_write | one_port_read;
    one_port_request.a_wen  = one_port_write;
    one_port_request.a_ren  = one_port_read;
    one_port_request.b_men  = 1'b0;
    one_port_request.b_wen  = 1'b0;
    one_port_request.b_ren  = 1'b0;
  end

  assign bist_req_ingress_context_0 = two_port_request;
  assign bist_req_ingress_context_1 = two_port_request;
  assign bist_req_ingress_context_2 = two_port_request;
  assign bist_req_egress_context_0  = two_port_request;
  assign bist_req_egress_context_1  = two_port_request;
  assign bist_req_egress_context_2  = two_port_request;
  assign bist_req_cell_assembly_0   = one_port_request;
  assign bist_req_cell_assembly_1   = one_port_request;
  assign bist_req_elastic_store_0   = one_port_request;
  assign bist_req_elastic_store_1   = one_port_request;
  assign bist_req_elastic_store_2   = one_port_request;

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------
  // Read data leaves the wrapper's output register two cycles after the
  // request registers, so the expected pattern follows in a two-stage delay.
  logic [1:0] check_a;
  logic [1:0] check_b;
  logic [1:0] check_one;
  logic [1:0] expect_first;
  logic [1:0] expect_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_a       <= '0;
      check_b       <= '0;
      check_one     <= '0;
      expect_first  <= '0;
      expect_second <= '0;
    end else begin
      check_a       <= {check_a[0], two_port_a_read};
      check_b       <= {check_b[0], two_port_b_read};
      check_one     <= {check_one[0], one_port_read};
      expect_first  <= request_pattern;
      expect_second <= expect_first;
    end
  end

  logic [31:0] two_port_data [6];
  logic [63:0] one_port_data [5];
  logic [10:0] mismatch;

  assign two_port_data[0] = check_b[1] ? bist_rsp_ingress_context_0.b_dout[31:0] : bist_rsp_ingress_context_0.a_dout[31:0];
  assign two_port_data[1] = check_b[1] ? bist_rsp_ingress_context_1.b_dout[31:0] : bist_rsp_ingress_context_1.a_dout[31:0];
  assign two_port_data[2] = check_b[1] ? bist_rsp_ingress_context_2.b_dout[31:0] : bist_rsp_ingress_context_2.a_dout[31:0];
  assign two_port_data[3] = check_b[1] ? bist_rsp_egress_context_0.b_dout[31:0]  : bist_rsp_egress_context_0.a_dout[31:0];
  assign two_port_data[4] = check_b[1] ? bist_rsp_egress_context_1.b_dout[31:0]  : bist_rsp_egress_context_1.a_dout[31:0];
  assign two_port_data[5] = check_b[1] ? bist_rsp_egress_context_2.b_dout[31:0]  : bist_rsp_egress_context_2.a_dout[31:0];

  assign one_port_data[0] = bist_rsp_cell_assembly_0.a_dout;
  assign one_port_data[1] = bist_rsp_cell_assembly_1.a_dout;
  assign one_port_data[2] = bist_rsp_elastic_store_0.a_dout;
  assign one_port_data[3] = bist_rsp_elastic_store_1.a_dout;
  assign one_port_data[4] = bist_rsp_elastic_store_2.a_dout;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      mismatch[i]     = (check_a[1] | check_b[1]) & (two_port_data[i] != {16{expect_second}});
      mismatch[i + 5] = (check_a[1] | check_b[1]) & (two_port_data[i + 3] != {16{expect_second}});
    end
    for (int i = 0; i < 2; i++) begin
      mismatch[i + 3] = check_one[1] & (one_port_data[i] != {32{expect_second}});
    end
    for (int i = 0; i < 3; i++) begin
      mismatch[i + 8] = check_one[1] & (one_port_data[i + 2] != {32{expect_second}});
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  // Done and fail hold until the next start.
  logic finishing;

  assign finishing = running & ~stepping & (drain == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_mask <= '0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if (start) begin
      fail_mask <= '0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      fail_mask <= fail_mask | mismatch;
      if (finishing) begin
        bist_done <= 1'b1;
        bist_fail <= |(fail_mask | mismatch);
      end
    end
  end

endmodule
