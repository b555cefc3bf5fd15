// -----------------------------------------------------------------------------
// memory_bist.sv : March C- and masked-write test of all macros
// -----------------------------------------------------------------------------
module memory_bist
  import vtsar_pkg::*;
(
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */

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
  logic [2:0] drain;
  logic [1:0] settle;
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

  // The last read reaches fail_mask in drain cycle 6 and the result is
  // loaded after it. Running is held for one more cycle so that a new start
  // cannot reload bist_done and bist_fail on the next edge.
  localparam logic [2:0] RESULT_DRAIN = 3'd6;
  localparam logic [2:0] LAST_DRAIN   = 3'd7;

  // A start holds the units at once, but the first element steps only
  // SETTLE_CYCLES later, so that operations issued before the hold have left
  // the macros when the test multiplexers turn. The egress context sets the
  // figure, since its last store read reaches the macro five cycles after
  // the hold.
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      stepping  <= 1'b0;
      drain     <= '0;
      settle    <= '0;
      element   <= '0;
      address   <= '0;
      second_op <= 1'b0;
    end else if (start) begin
      running   <= 1'b1;
      stepping  <= 1'b0;
      drain     <= '0;
      settle    <= SETTLE_CYCLES;
      element   <= '0;
      address   <= '0;
      second_op <= 1'b0;
    end else if (settle != 2'd0) begin
      settle   <= settle - 2'd1;
      stepping <= settle == 2'd1;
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
      drain   <= drain + 3'd1;
      running <= drain != LAST_DRAIN;
    end
  end

  // ---------------------------------------------------------------------------
  // Request registers
  // ---------------------------------------------------------------------------
  // Port B of the two-port macros is used in elements 6 to 11 and for the
  // masked writes, and the single-port macros rest in elements 6 to 11.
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
      request_en       <= running & (settle == 2'd0);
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

  // ---------------------------------------------------------------------------
  // Launch registers
  // ---------------------------------------------------------------------------
  // Macros are numbered as the bits of fail_mask: ingress contexts 0 to 2,
  // cell assemblies 0 and 1, egress contexts 0 to 2, elastic stores 0 to 2.
  localparam int                MACROS   = 11;
  localparam logic [MACROS-1:0] TWO_PORT = 11'b000_1110_0111;

  logic [8:0] launch_address;
  logic       launch_a_write;
  logic       launch_a_read;
  logic       launch_b_write;
  logic       launch_b_read;
  logic       launch_one_write;
  logic       launch_one_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_address   <= '0;
      launch_a_write   <= 1'b0;
      launch_a_read    <= 1'b0;
      launch_b_write   <= 1'b0;
      launch_b_read    <= 1'b0;
      launch_one_write <= 1'b0;
      launch_one_read  <= 1'b0;
    end else begin
      launch_address   <= request_address;
      launch_a_write   <= two_port_a_write;
      launch_a_read    <= two_port_a_read;
      launch_b_write   <= two_port_b_write;
      launch_b_read    <= two_port_b_read;
      launch_one_write <= one_port_write;
      launch_one_read  <= one_port_read;
    end
  end

  bist_req_t request  [MACROS];
  bist_rsp_t response [MACROS];

  // The test enable (about 150 multiplexer selects per macro) and the data
  // and mask patterns (32 pins per bit per macro) get their own register at
  // every macro. The copies are identical, so they carry keep to stop
  // synthesis from merging them back into one set that drives all 11 macros.
  for (genvar m = 0; m < MACROS; m++) begin : gen_launch
    logic       enable;
    logic [1:0] pattern;
    logic [1:0] mask;
    bist_req_t  launch_request;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
      end else begin
        enable <= request_en;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      pattern <= request_pattern;
      mask    <= request_mask;
    end

    logic a_write;
    logic a_read;
    logic b_write;
    logic b_read;

    if (TWO_PORT[m]) begin : gen_two_port
      assign a_write = launch_a_write;
      assign a_read  = launch_a_read;
      assign b_write = launch_b_write;
      assign b_read  = launch_b_read;
    end else begin : gen_one_port
      assign a_write = launch_one_write;
      assign a_read  = launch_one_read;
      assign b_write = 1'b0;
      assign b_read  = 1'b0;
    end

    always_comb begin
      launch_request.hold   = running | enable;
      launch_request.en     = enable;
      launch_request.a_men  = a_write | a_read;
      launch_request.a_wen  = a_write;
      launch_request.a_ren  = a_read;
      launch_request.a_addr = launch_address;
      launch_request.a_din  = {32{pattern}};
      launch_request.a_mask = {32{mask}};
      launch_request.b_men  = b_write | b_read;
      launch_request.b_wen  = b_write;
      launch_request.b_ren  = b_read;
      launch_request.b_addr = launch_address;
      launch_request.b_din  = {32{pattern}};
      launch_request.b_mask = {32{mask}};
    end

    assign request[m] = launch_request;
  end

  assign bist_req_ingress_context_0 = request[0];
  assign bist_req_ingress_context_1 = request[1];
  assign bist_req_ingress_context_2 = request[2];
  assign bist_req_cell_assembly_0   = request[3];
  assign bist_req_cell_assembly_1   = request[4];
  assign bist_req_egress_context_0  = request[5];
  assign bist_req_egress_context_1  = request[6];
  assign bist_req_egress_context_2  = request[7];
  assign bist_req_elastic_store_0   = request[8];
  assign bist_req_elastic_store_1   = request[9];
  assign bist_req_elastic_store_2   = request[10];

  assign response[0]  = bist_rsp_ingress_context_0;
  assign response[1]  = bist_rsp_ingress_context_1;
  assign response[2]  = bist_rsp_ingress_context_2;
  assign response[3]  = bist_rsp_cell_assembly_0;
  assign response[4]  = bist_rsp_cell_assembly_1;
  assign response[5]  = bist_rsp_egress_context_0;
  assign response[6]  = bist_rsp_egress_context_1;
  assign response[7]  = bist_rsp_egress_context_2;
  assign response[8]  = bist_rsp_elastic_store_0;
  assign response[9]  = bist_rsp_elastic_store_1;
  assign response[10] = bist_rsp_elastic_store_2;

  // ---------------------------------------------------------------------------
  // Read tracking
  // ---------------------------------------------------------------------------
  // A read leaves the request registers, the launch registers, the macro and
  // the wrapper output register, and is summarized one edge later, so the
  // read flags and the expected pattern follow in four-stage delays.
  logic [3:0]      check_a;
  logic [3:0]      check_b;
  logic [3:0]      check_one;
  logic [3:0][1:0] expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_a   <= '0;
      check_b   <= '0;
      check_one <= '0;
      expected  <= '0;
    end else begin
      check_a   <= {check_a[2:0], two_port_a_read};
      check_b   <= {check_b[2:0], two_port_b_read};
      check_one <= {check_one[2:0], one_port_read};
      expected  <= {expected[2:0], request_pattern};
    end
  end

  // ---------------------------------------------------------------------------
  // Read data summary
  // ---------------------------------------------------------------------------
  // The expected word repeats a two-bit pattern, so a read is judged from
  // the AND and the OR of its even and of its odd bits. These are registered
  // per macro and port before the pattern is applied, which keeps the
  // expected pattern off the wide data fanout.
  typedef struct packed {
    logic odd_all;
    logic odd_any;
    logic even_all;
    logic even_any;
  } summary_t;

  function automatic logic summary_differs(input summary_t summary, input logic [1:0] pattern);
    logic even_wrong;
    logic odd_wrong;
    even_wrong = pattern[0] ? ~summary.even_all : summary.even_any;
    odd_wrong  = pattern[1] ? ~summary.odd_all : summary.odd_any;
    return even_wrong | odd_wrong;
  endfunction

  logic [MACROS-1:0] read_wrong;

  for (genvar m = 0; m < MACROS; m++) begin : gen_check
    localparam int HALF = TWO_PORT[m] ? 16 : 32;

    /* verilator lint_off UNUSEDSIGNAL */
    bist_rsp_t       macro_response;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [HALF-1:0] a_even;
    logic [HALF-1:0] a_odd;
    summary_t        a_summary;

    assign macro_response = response[m];

    for (genvar i = 0; i < HALF; i++) begin : gen_a_bits
      assign a_even[i] = macro_response.a_dout[2 * i];
      assign a_odd[i]  = macro_response.a_dout[2 * i + 1];
    end

    always_ff @(posedge clk) begin
      a_summary <= {&a_odd, |a_odd, &a_even, |a_even};
    end

    if (TWO_PORT[m]) begin : gen_two_port
      logic [HALF-1:0] b_even;
      logic [HALF-1:0] b_odd;
      summary_t        b_summary;

      for (genvar i = 0; i < HALF; i++) begin : gen_b_bits
        assign b_even[i] = macro_response.b_dout[2 * i];
        assign b_odd[i]  = macro_response.b_dout[2 * i + 1];
      end

      always_ff @(posedge clk) begin
        b_summary <= {&b_odd, |b_odd, &b_even, |b_even};
      end

      assign read_wrong[m] = (check_a[3] & summary_differs(a_summary, expected[3]))
                           | (check_b[3] & summary_differs(b_summary, expected[3]));
    end else begin : gen_one_port
      assign read_wrong[m] = check_one[3] & summary_differs(a_summary, expected[3]);
    end
  end

  // The summaries sit at the macros and fail_mask at the center, so the
  // verdict of each macro is registered between the two long wires.
  logic [MACROS-1:0] mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      mismatch <= read_wrong;
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  // Done and fail hold until the next start.
  logic finishing;

  assign finishing = running & ~stepping & (drain == RESULT_DRAIN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_mask <= '0;
    end else if (start) begin
      fail_mask <= '0;
    end else begin
      fail_mask <= fail_mask | mismatch;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if (start) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if (finishing) begin
      bist_done <= 1'b1;
      bist_fail <= |fail_mask;
    end
  end

  // Both pad paths are timed over two core cycles, which holds only while
  // start and finishing are at least two cycles apart.
  bist_done_held: assert property (@(posedge clk) disable iff (!rst_n)
    !(bist_done != $past(bist_done) && $past(bist_done) != $past(bist_done, 2)));

  bist_fail_held: assert property (@(posedge clk) disable iff (!rst_n)
    !(bist_fail != $past(bist_fail) && $past(bist_fail) != $past(bist_fail, 2)));

endmodule
