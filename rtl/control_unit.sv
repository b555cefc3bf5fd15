// -----------------------------------------------------------------------------
// control_unit.sv : control cells, registers and event counters
// -----------------------------------------------------------------------------
module control_unit (
  input  logic         clk,
  input  logic         rst_n,

  output logic         ctl_ready,
  input  logic         ctl_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] ctl_payload,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         resp_valid,
  input  logic         resp_ready,
  output logic [127:0] resp_payload,

  output logic [11:0]  sts_mode,
  output logic         ingress_enable,
  output logic         egress_enable,

  output logic         bist_start_request,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic [10:0]  bist_fail_mask,

  input  logic         parity_error_event,
  input  logic         header_crc_error_event,
  input  logic         sequence_error_event,
  input  logic         dropped_event,
  input  logic         egress_underflow_event,
  input  logic         pointer_event,

  input  logic         fabric_error_toggle,
  input  logic         fabric_side_ready
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [7:0]  ADDR_ID           = 8'h00;
  localparam logic [7:0]  ADDR_STS_MODE     = 8'h01;
  localparam logic [7:0]  ADDR_ENABLE       = 8'h02;
  localparam logic [7:0]  ADDR_BIST_CONTROL = 8'h03;
  localparam logic [7:0]  ADDR_FIRST_COUNT  = 8'h04;
  localparam logic [7:0]  ADDR_LAST_COUNT   = 8'h0A;

  localparam logic [7:0]  OPCODE_WRITE = 8'h01;
  localparam logic [7:0]  OPCODE_READ  = 8'h02;

  localparam logic [31:0] CHIP_ID = 32'h5654_5352;

  localparam int COUNTERS = 7;

  // ---------------------------------------------------------------------------
  // Fabric error events
  // ---------------------------------------------------------------------------
  // The toggle comes from the fabric domain. Its edges are not counted while
  // the core side of the fabric receive FIFO is clear, which is when the
  // fabric side zeroes the toggle.
  logic fabric_toggle_seen;
  logic fabric_toggle_last;
  logic fabric_error_event;

  sync_cell #(.WIDTH(1)) fabric_error_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (fabric_error_toggle),
    .data_out (fabric_toggle_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fabric_toggle_last <= 1'b0;
      fabric_error_event <= 1'b0;
    end else begin
      fabric_toggle_last <= fabric_toggle_seen;
      fabric_error_event <= fabric_side_ready & (fabric_toggle_seen ^ fabric_toggle_last);
    end
  end

  // ---------------------------------------------------------------------------
  // Request stage
  // ---------------------------------------------------------------------------
  // One control cell is taken at a time. The decellizer holds the next one
  // until its response has gone to the cellizer, so every cell is answered.
  logic        request_valid;
  logic [7:0]  request_opcode;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic [7:0]  request_tag;

  assign ctl_ready = ~ctl_valid & ~request_valid & ~resp_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid   <= 1'b0;
      request_opcode  <= '0;
      request_address <= '0;
      request_data    <= '0;
      request_tag     <= '0;
    end else begin
      request_valid <= ctl_valid;
      if (ctl_valid) begin
        request_opcode  <= ctl_payload[127:120];
        request_address <= ctl_payload[119:112];
        request_data    <= ctl_payload[111:80];
        request_tag     <= ctl_payload[79:72];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  logic       is_write;
  logic       is_read;
  logic       address_known;
  logic       do_write;
  logic       do_read;
  logic [2:0] count_index;
  logic       count_address;

  assign is_write      = request_opcode == OPCODE_WRITE;
  assign is_read       = request_opcode == OPCODE_READ;
  assign count_address = request_address >= ADDR_FIRST_COUNT && request_address <= ADDR_LAST_COUNT;
  assign address_known = request_address <= ADDR_LAST_COUNT;
  assign count_index   = 3'(request_address - ADDR_FIRST_COUNT);
  assign do_write      = request_valid & is_write & address_known;
  assign do_read       = request_valid & is_read & address_known;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_mode           <= '0;
      ingress_enable     <= 1'b1;
      egress_enable      <= 1'b1;
      bist_start_request <= 1'b0;
    end else begin
      if (do_write && request_address == ADDR_STS_MODE) begin
        sts_mode <= request_data[11:0];
      end
      if (do_write && request_address == ADDR_ENABLE) begin
        ingress_enable <= request_data[0];
        egress_enable  <= request_data[1];
      end
      bist_start_request <= do_write & (request_address == ADDR_BIST_CONTROL) & request_data[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------
  // Counters saturate. An event in the cycle of the read that clears the
  // counter is kept, so the counter restarts at 1.
  logic [COUNTERS-1:0] events;
  logic [31:0]         counters [COUNTERS];

  assign events = {pointer_event,
                   egress_underflow_event,
                   dropped_event,
                   sequence_error_event,
                   header_crc_error_event,
                   fabric_error_event,
                   parity_error_event};

  for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter
    logic cleared;

    assign cleared = do_read & count_address & (count_index == 3'(index));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counters[index] <= '0;
      end else if (cleared) begin
        counters[index] <= 32'(events[index]);
      end else if (events[index] && counters[index] != '1) begin
        counters[index] <= counters[index] + 32'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------
  logic [31:0] read_value;
  logic [31:0] response_data;
  logic [7:0]  response_status;

  always_comb begin
    read_value = '0;
    case (request_address)
      ADDR_ID:           read_value = CHIP_ID;
      ADDR_STS_MODE:     read_value = {20'd0, sts_mode};
      ADDR_ENABLE:       read_value = {30'd0, egress_enable, ingress_enable};
      ADDR_BIST_CONTROL: read_value = {5'd0, bist_fail_mask, 6'd0, bist_fail, bist_done, 8'd0};
      default:           read_value = count_address ? counters[count_index] : '0;
    endcase
  end

  assign response_status = {7'd0, ~address_known | ~(is_read | is_write)};
  assign response_data   = response_status[0] ? '0 : is_write ? request_data : read_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid   <= 1'b0;
      resp_payload <= '0;
    end else if (request_valid) begin
      resp_valid   <= 1'b1;
      resp_payload <= {request_opcode | 8'h80,
                       request_address,
                       response_data,
                       request_tag,
                       response_status,
                       64'd0};
    end else if (resp_ready) begin
      resp_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n && ctl_valid)
      control_cell_taken: assert (!request_valid && !resp_valid);
  end

endmodule
