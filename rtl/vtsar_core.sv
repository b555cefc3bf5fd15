// -----------------------------------------------------------------------------
// vtsar_core.sv : VTSAR core without pads
// -----------------------------------------------------------------------------
module vtsar_core
  import vtsar_pkg::*;
  import egress_pkg::*;
#(
  parameter int CDC_FIFO_DEPTH = 32
) (
  input  logic [7:0]  ingress_data,
  input  logic        ingress_parity,
  input  logic        ingress_spe,
  input  logic        ingress_c1j1,
  input  logic        line_clk,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        line_rst_n,
  output logic [7:0]  egress_data,
  output logic        egress_parity,
  output logic        egress_spe,
  output logic        egress_c1j1,
  input  logic        test_mode,
  input  logic        scan_enable,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [15:0] fabric_tx_data,
  output logic        fabric_tx_soc,
  output logic        fabric_tx_valid,
  output logic        fabric_tx_parity,
  input  logic [15:0] fabric_rx_data,
  input  logic        fabric_rx_soc,
  input  logic        fabric_rx_valid,
  input  logic        fabric_rx_parity,
  input  logic        fabric_rx_credit,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n
);

  localparam int ADDR_BITS = (CDC_FIFO_DEPTH == 8) ? 3 : (CDC_FIFO_DEPTH == 16) ? 4 : 5;

  // ===========================================================================
  // Resets and test control
  // ===========================================================================
  logic core_reset_n;
  logic line_reset_n;
  logic fabric_reset_n;
  logic test_enable;

  reset_sync core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync line_reset_sync (
    .clk       (line_clk),
    .rst_n_in  (line_rst_n),
    .test_mode (test_mode),
    .rst_n_out (line_reset_n)
  );

  reset_sync fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_reset_n)
  );

  assign test_enable = scan_enable | test_mode;

  // ===========================================================================
  // Ingress
  // ===========================================================================
  logic        ingress_wr_en;
  logic [10:0] ingress_wr_data;
  logic        ingress_wr_commit;
  logic        ingress_rd_en;
  logic [10:0] ingress_rd_data;
  logic        ingress_rd_empty;

  ingress_port ingress_port (
    .clk            (line_clk),
    .rst_n          (line_reset_n),
    .ingress_data   (ingress_data),
    .ingress_parity (ingress_parity),
    .ingress_spe    (ingress_spe),
    .ingress_c1j1   (ingress_c1j1),
    .fifo_wr_en     (ingress_wr_en),
    .fifo_wr_data   (ingress_wr_data),
    .fifo_wr_commit (ingress_wr_commit)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(
    .WIDTH (11),
    .DEPTH (CDC_FIFO_DEPTH)
  ) ingress_fifo (
    .test_enable (test_enable),
    .wr_clk      (line_clk),
    .wr_rst_n    (line_reset_n),
    .wr_en       (ingress_wr_en),
    .wr_commit   (ingress_wr_commit),
    .wr_abort    (1'b0),
    .wr_data     (ingress_wr_data),
    .wr_ready    (),
    .wr_full     (),
    .wr_zero     (),
    .rd_clk      (core_clk),
    .rd_rst_n    (core_reset_n),
    .rd_hold     (1'b0),
    .rd_en       (ingress_rd_en),
    .rd_data     (ingress_rd_data),
    .rd_ready    (),
    .rd_empty    (ingress_rd_empty),
    .rd_count    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic [11:0] sts_mode;
  logic        ingress_enable;
  logic        egress_enable;
  logic        vt_valid;
  logic [8:0]  vt_path;
  logic [7:0]  vt_slot;
  logic [3:0]  vt_sfcount;
  logic        vt_vc12;
  logic [7:0]  vt_data;
  logic        vt_phase_valid;
  logic        parity_error_event;

  demapper demapper (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_enable        (test_enable),
    .fifo_rd_empty      (ingress_rd_empty),
    .fifo_rd_data       (ingress_rd_data),
    .fifo_rd_en         (ingress_rd_en),
    .sts_mode           (sts_mode),
    .vt_valid           (vt_valid),
    .vt_path            (vt_path),
    .vt_slot            (vt_slot),
    .vt_sfcount         (vt_sfcount),
    .vt_vc12            (vt_vc12),
    .vt_data            (vt_data),
    .vt_phase_valid     (vt_phase_valid),
    .parity_error_event (parity_error_event)
  );

  bist_req_t bist_req_ingress_context_0;
  bist_req_t bist_req_ingress_context_1;
  bist_req_t bist_req_ingress_context_2;
  bist_rsp_t bist_rsp_ingress_context_0;
  bist_rsp_t bist_rsp_ingress_context_1;
  bist_rsp_t bist_rsp_ingress_context_2;

  logic        asm_write_valid;
  logic [8:0]  asm_write_path;
  logic [3:0]  asm_write_lane;
  logic [7:0]  asm_write_data;
  logic        cell_done_valid;
  logic [8:0]  cell_done_path;
  logic [2:0]  cell_done_sequence;
  logic [4:0]  cell_done_count;
  logic        struct_req_valid;
  logic [8:0]  struct_req_path;
  logic [31:0] struct_req_info;
  logic        pointer_event;
  logic        queue_busy;
  logic [8:0]  drop_query_path;
  logic        payload_queued;
  logic        queue_full_next;
  logic        transmit_flush;

  pointer_interpreter pointer_interpreter (
    .clk                        (core_clk),
    .rst_n                      (core_reset_n),
    .test_enable                (test_enable),
    .ingress_enable             (ingress_enable),
    .struct_defer               (queue_busy),
    .payload_queued             (payload_queued),
    .queue_full_next            (queue_full_next),
    .transmit_flush             (transmit_flush),
    .drop_query_path            (drop_query_path),
    .vt_valid                   (vt_valid),
    .vt_path                    (vt_path),
    .vt_slot                    (vt_slot),
    .vt_sfcount                 (vt_sfcount),
    .vt_vc12                    (vt_vc12),
    .vt_data                    (vt_data),
    .vt_phase_valid             (vt_phase_valid),
    .asm_write_valid            (asm_write_valid),
    .asm_write_path             (asm_write_path),
    .asm_write_lane             (asm_write_lane),
    .asm_write_data             (asm_write_data),
    .cell_done_valid            (cell_done_valid),
    .cell_done_path             (cell_done_path),
    .cell_done_sequence         (cell_done_sequence),
    .cell_done_count            (cell_done_count),
    .struct_req_valid           (struct_req_valid),
    .struct_req_path            (struct_req_path),
    .struct_req_info            (struct_req_info),
    .pointer_event              (pointer_event),
    .bist_req_ingress_context_0 (bist_req_ingress_context_0),
    .bist_req_ingress_context_1 (bist_req_ingress_context_1),
    .bist_req_ingress_context_2 (bist_req_ingress_context_2),
    .bist_rsp_ingress_context_0 (bist_rsp_ingress_context_0),
    .bist_rsp_ingress_context_1 (bist_rsp_ingress_context_1),
    .bist_rsp_ingress_context_2 (bist_rsp_ingress_context_2)
  );

  bist_req_t bist_req_cell_assembly_0;
  bist_req_t bist_req_cell_assembly_1;
  bist_rsp_t bist_rsp_cell_assembly_0;
  bist_rsp_t bist_rsp_cell_assembly_1;

  logic         resp_valid;
  logic         resp_ready;
  logic [127:0] resp_payload;
  logic         cell_wr_en;
  logic         cell_wr_commit;
  logic         cell_wr_full;
  logic         cell_wr_ready;
  logic         dropped_event;

  // The first-entry flag is not needed on transmit, where cells start only
  // when whole.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0]  cell_wr_data;
  /* verilator lint_on UNUSEDSIGNAL */

  cellizer cellizer (
    .clk                      (core_clk),
    .rst_n                    (core_reset_n),
    .test_enable              (test_enable),
    .asm_write_valid          (asm_write_valid),
    .asm_write_path           (asm_write_path),
    .asm_write_lane           (asm_write_lane),
    .asm_write_data           (asm_write_data),
    .cell_done_valid          (cell_done_valid),
    .cell_done_path           (cell_done_path),
    .cell_done_sequence       (cell_done_sequence),
    .cell_done_count          (cell_done_count),
    .struct_req_valid         (struct_req_valid),
    .struct_req_path          (struct_req_path),
    .struct_req_info          (struct_req_info),
    .resp_valid               (resp_valid),
    .resp_ready               (resp_ready),
    .resp_payload             (resp_payload),
    .fifo_wr_en               (cell_wr_en),
    .fifo_wr_data             (cell_wr_data),
    .fifo_wr_commit           (cell_wr_commit),
    .fifo_wr_full             (cell_wr_full),
    .fifo_wr_ready            (cell_wr_ready),
    .dropped_event            (dropped_event),
    .queue_busy               (queue_busy),
    .drop_query_path          (drop_query_path),
    .payload_queued           (payload_queued),
    .queue_full_next          (queue_full_next),
    .transmit_flush           (transmit_flush),
    .bist_req_cell_assembly_0 (bist_req_cell_assembly_0),
    .bist_req_cell_assembly_1 (bist_req_cell_assembly_1),
    .bist_rsp_cell_assembly_0 (bist_rsp_cell_assembly_0),
    .bist_rsp_cell_assembly_1 (bist_rsp_cell_assembly_1)
  );

  // ===========================================================================
  // Fabric transmit
  // ===========================================================================
  logic                 tx_rd_en;
  logic [31:0]          tx_rd_data;
  logic [ADDR_BITS:0]   tx_rd_count;
  logic                 tx_busy;

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(
    .WIDTH          (32),
    .DEPTH          (CDC_FIFO_DEPTH),
    .PUBLISH_WRITES (1'b1)
  ) fabric_tx_fifo (
    .test_enable (test_enable),
    .wr_clk      (core_clk),
    .wr_rst_n    (core_reset_n),
    .wr_en       (cell_wr_en),
    .wr_commit   (cell_wr_commit),
    .wr_abort    (1'b0),
    .wr_data     (cell_wr_data[31:0]),
    .wr_ready    (cell_wr_ready),
    .wr_full     (cell_wr_full),
    .wr_zero     (),
    .rd_clk      (line_clk),
    .rd_rst_n    (line_reset_n),
    .rd_hold     (tx_busy),
    .rd_en       (tx_rd_en),
    .rd_data     (tx_rd_data),
    .rd_ready    (),
    .rd_empty    (),
    .rd_count    (tx_rd_count)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Credit count crossing, fabric side A and line side B
  logic                   credit_clear_fabric;
  logic                   credit_zero;
  logic                   credit_clear_line;
  logic                   credit_stop;
  logic [CREDIT_BITS-1:0] credit_gray;

  /* verilator lint_off PINCONNECTEMPTY */
  reset_handshake credit_handshake (
    .a_clk   (fabric_clk),
    .a_rst_n (fabric_reset_n),
    .a_hold  (1'b0),
    .a_clear (credit_clear_fabric),
    .a_stop  (),
    .a_zero  (credit_zero),
    .b_clk   (line_clk),
    .b_rst_n (line_reset_n),
    .b_hold  (tx_busy),
    .b_clear (credit_clear_line),
    .b_stop  (credit_stop),
    .b_zero  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic [15:0] tx_data;

  fabric_tx_port #(
    .DEPTH (CDC_FIFO_DEPTH)
  ) fabric_tx_port (
    .clk              (line_clk),
    .rst_n            (line_reset_n),
    .fifo_rd_count    (tx_rd_count),
    .fifo_rd_data     (tx_rd_data),
    .fifo_rd_en       (tx_rd_en),
    .busy             (tx_busy),
    .credit_gray      (credit_gray),
    .credit_clear     (credit_clear_line),
    .credit_stop      (credit_stop),
    .fabric_tx_data   (tx_data),
    .fabric_tx_soc    (fabric_tx_soc),
    .fabric_tx_valid  (fabric_tx_valid),
    .fabric_tx_parity (fabric_tx_parity)
  );

  scan_mux scan_mux (
    .test_mode       (test_mode),
    .scan_out        (8'd0),
    .functional_data (tx_data[7:0]),
    .pad_data        (fabric_tx_data[7:0])
  );

  assign fabric_tx_data[15:8] = tx_data[15:8];

  // ===========================================================================
  // Fabric receive
  // ===========================================================================
  logic                 rx_wr_en;
  logic [32:0]          rx_wr_data;
  logic                 rx_wr_commit;
  logic                 rx_wr_abort;
  logic                 rx_wr_ready;
  logic                 rx_wr_full;
  logic                 rx_wr_zero;
  logic                 rx_rd_en;
  logic [32:0]          rx_rd_data;
  logic                 rx_rd_ready;
  logic                 rx_rd_empty;
  logic                 fabric_error_toggle;

  fabric_rx_port fabric_rx_port (
    .clk              (fabric_clk),
    .rst_n            (fabric_reset_n),
    .fabric_rx_data   (fabric_rx_data),
    .fabric_rx_soc    (fabric_rx_soc),
    .fabric_rx_valid  (fabric_rx_valid),
    .fabric_rx_parity (fabric_rx_parity),
    .fabric_rx_credit (fabric_rx_credit),
    .fifo_wr_en       (rx_wr_en),
    .fifo_wr_data     (rx_wr_data),
    .fifo_wr_commit   (rx_wr_commit),
    .fifo_wr_abort    (rx_wr_abort),
    .fifo_wr_ready    (rx_wr_ready),
    .fifo_wr_full     (rx_wr_full),
    .fifo_wr_zero     (rx_wr_zero),
    .credit_clear     (credit_clear_fabric),
    .credit_zero      (credit_zero),
    .credit_gray      (credit_gray),
    .error_toggle     (fabric_error_toggle)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(
    .WIDTH (33),
    .DEPTH (CDC_FIFO_DEPTH)
  ) fabric_rx_fifo (
    .test_enable (test_enable),
    .wr_clk      (fabric_clk),
    .wr_rst_n    (fabric_reset_n),
    .wr_en       (rx_wr_en),
    .wr_commit   (rx_wr_commit),
    .wr_abort    (rx_wr_abort),
    .wr_data     (rx_wr_data),
    .wr_ready    (rx_wr_ready),
    .wr_full     (rx_wr_full),
    .wr_zero     (rx_wr_zero),
    .rd_clk      (core_clk),
    .rd_rst_n    (core_reset_n),
    .rd_hold     (1'b0),
    .rd_en       (rx_rd_en),
    .rd_data     (rx_rd_data),
    .rd_ready    (rx_rd_ready),
    .rd_empty    (rx_rd_empty),
    .rd_count    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ===========================================================================
  // Egress
  // ===========================================================================
  logic          ctl_ready;
  logic          ctl_valid;
  logic [127:0]  ctl_payload;
  logic          header_crc_error_event;
  logic          sequence_error_event;
  logic          context_ready;
  logic          cell_op_valid;
  logic          cell_op_write;
  logic [8:0]    cell_op_path;
  cell_group_t   cell_op_fields;
  logic          cell_result_valid;
  context_word_t cell_result_word;
  logic          store_ready;
  logic          store_write;
  logic [1:0]    store_bank;
  logic [6:0]    store_row;
  logic [4:0]    store_start;
  logic [4:0]    store_count;
  logic [127:0]  store_payload;

  decellizer decellizer (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .test_enable            (test_enable),
    .sts_mode               (sts_mode),
    .fifo_rd_valid          (~rx_rd_empty),
    .fifo_rd_data           (rx_rd_data),
    .fifo_rd_en             (rx_rd_en),
    .fifo_rd_clear          (~rx_rd_ready),
    .ctl_ready              (ctl_ready),
    .ctl_valid              (ctl_valid),
    .ctl_payload            (ctl_payload),
    .header_crc_error_event (header_crc_error_event),
    .sequence_error_event   (sequence_error_event),
    .context_ready          (context_ready),
    .cell_op_valid          (cell_op_valid),
    .cell_op_write          (cell_op_write),
    .cell_op_path           (cell_op_path),
    .cell_op_fields         (cell_op_fields),
    .cell_result_valid      (cell_result_valid),
    .cell_result_word       (cell_result_word),
    .store_ready            (store_ready),
    .store_write            (store_write),
    .store_bank             (store_bank),
    .store_row              (store_row),
    .store_start            (store_start),
    .store_count            (store_count),
    .store_payload          (store_payload)
  );

  bist_req_t bist_req_egress_context_0;
  bist_req_t bist_req_egress_context_1;
  bist_req_t bist_req_egress_context_2;
  bist_req_t bist_req_elastic_store_0;
  bist_req_t bist_req_elastic_store_1;
  bist_req_t bist_req_elastic_store_2;
  bist_rsp_t bist_rsp_egress_context_0;
  bist_rsp_t bist_rsp_egress_context_1;
  bist_rsp_t bist_rsp_egress_context_2;
  bist_rsp_t bist_rsp_elastic_store_0;
  bist_rsp_t bist_rsp_elastic_store_1;
  bist_rsp_t bist_rsp_elastic_store_2;

  logic          byte_op_ready;
  logic          byte_op_valid;
  logic [8:0]    byte_op_path;
  logic [1:0]    byte_op_bank;
  logic [6:0]    byte_op_row;
  context_word_t byte_data_word;
  line_group_t   byte_result_fields;
  logic          byte_result_write;
  logic          byte_store_read;
  logic [4:0]    byte_store_address;
  logic [7:0]    store_byte;

  egress_context egress_context (
    .clk                       (core_clk),
    .rst_n                     (core_reset_n),
    .test_enable               (test_enable),
    .context_ready             (context_ready),
    .cell_op_valid             (cell_op_valid),
    .cell_op_write             (cell_op_write),
    .cell_op_path              (cell_op_path),
    .cell_op_fields            (cell_op_fields),
    .cell_result_valid         (cell_result_valid),
    .cell_result_word          (cell_result_word),
    .store_ready               (store_ready),
    .store_write               (store_write),
    .store_bank                (store_bank),
    .store_row                 (store_row),
    .store_start               (store_start),
    .store_count               (store_count),
    .store_payload             (store_payload),
    .byte_op_ready             (byte_op_ready),
    .byte_op_valid             (byte_op_valid),
    .byte_op_path              (byte_op_path),
    .byte_op_bank              (byte_op_bank),
    .byte_op_row               (byte_op_row),
    .byte_data_word            (byte_data_word),
    .byte_result_fields        (byte_result_fields),
    .byte_result_write         (byte_result_write),
    .byte_store_read           (byte_store_read),
    .byte_store_address        (byte_store_address),
    .store_byte                (store_byte),
    .bist_req_egress_context_0 (bist_req_egress_context_0),
    .bist_req_egress_context_1 (bist_req_egress_context_1),
    .bist_req_egress_context_2 (bist_req_egress_context_2),
    .bist_req_elastic_store_0  (bist_req_elastic_store_0),
    .bist_req_elastic_store_1  (bist_req_elastic_store_1),
    .bist_req_elastic_store_2  (bist_req_elastic_store_2),
    .bist_rsp_egress_context_0 (bist_rsp_egress_context_0),
    .bist_rsp_egress_context_1 (bist_rsp_egress_context_1),
    .bist_rsp_egress_context_2 (bist_rsp_egress_context_2),
    .bist_rsp_elastic_store_0  (bist_rsp_elastic_store_0),
    .bist_rsp_elastic_store_1  (bist_rsp_elastic_store_1),
    .bist_rsp_elastic_store_2  (bist_rsp_elastic_store_2)
  );

  logic        egress_wr_full;
  logic        egress_wr_en;
  logic [9:0]  egress_wr_data;
  logic        egress_underflow_event;

  pointer_generator pointer_generator (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .test_enable            (test_enable),
    .sts_mode               (sts_mode),
    .egress_enable          (egress_enable),
    .byte_op_ready          (byte_op_ready),
    .byte_op_valid          (byte_op_valid),
    .byte_op_path           (byte_op_path),
    .byte_op_bank           (byte_op_bank),
    .byte_op_row            (byte_op_row),
    .byte_data_word         (byte_data_word),
    .byte_result_fields     (byte_result_fields),
    .byte_result_write      (byte_result_write),
    .byte_store_read        (byte_store_read),
    .byte_store_address     (byte_store_address),
    .store_byte             (store_byte),
    .egress_fifo_wr_full    (egress_wr_full),
    .egress_fifo_wr_en      (egress_wr_en),
    .egress_fifo_wr_data    (egress_wr_data),
    .egress_underflow_event (egress_underflow_event)
  );

  logic        egress_rd_en;
  logic [9:0]  egress_rd_data;
  logic        egress_rd_empty;

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(
    .WIDTH (10),
    .DEPTH (CDC_FIFO_DEPTH)
  ) egress_fifo (
    .test_enable (test_enable),
    .wr_clk      (core_clk),
    .wr_rst_n    (core_reset_n),
    .wr_en       (egress_wr_en),
    .wr_commit   (egress_wr_en),
    .wr_abort    (1'b0),
    .wr_data     (egress_wr_data),
    .wr_ready    (),
    .wr_full     (egress_wr_full),
    .wr_zero     (),
    .rd_clk      (line_clk),
    .rd_rst_n    (line_reset_n),
    .rd_hold     (1'b0),
    .rd_en       (egress_rd_en),
    .rd_data     (egress_rd_data),
    .rd_ready    (),
    .rd_empty    (egress_rd_empty),
    .rd_count    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  egress_port egress_port (
    .clk           (line_clk),
    .rst_n         (line_reset_n),
    .fifo_rd_valid (~egress_rd_empty),
    .fifo_rd_data  (egress_rd_data),
    .fifo_rd_en    (egress_rd_en),
    .egress_data   (egress_data),
    .egress_parity (egress_parity),
    .egress_spe    (egress_spe),
    .egress_c1j1   (egress_c1j1)
  );

  // ===========================================================================
  // Control and BIST
  // ===========================================================================
  logic        bist_start_request;
  logic [10:0] bist_fail_mask;

  control_unit control_unit (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .ctl_ready              (ctl_ready),
    .ctl_valid              (ctl_valid),
    .ctl_payload            (ctl_payload),
    .resp_valid             (resp_valid),
    .resp_ready             (resp_ready),
    .resp_payload           (resp_payload),
    .sts_mode               (sts_mode),
    .ingress_enable         (ingress_enable),
    .egress_enable          (egress_enable),
    .bist_start_request     (bist_start_request),
    .bist_done              (bist_done),
    .bist_fail              (bist_fail),
    .bist_fail_mask         (bist_fail_mask),
    .parity_error_event     (parity_error_event),
    .header_crc_error_event (header_crc_error_event),
    .sequence_error_event   (sequence_error_event),
    .dropped_event          (dropped_event),
    .egress_underflow_event (egress_underflow_event),
    .pointer_event          (pointer_event),
    .fabric_error_toggle    (fabric_error_toggle),
    .fabric_side_ready      (rx_rd_ready)
  );

  memory_bist memory_bist (
    .clk                        (core_clk),
    .rst_n                      (core_reset_n),
    .bist_start                 (bist_start),
    .start_request              (bist_start_request),
    .bist_done                  (bist_done),
    .bist_fail                  (bist_fail),
    .fail_mask                  (bist_fail_mask),
    .bist_req_ingress_context_0 (bist_req_ingress_context_0),
    .bist_req_ingress_context_1 (bist_req_ingress_context_1),
    .bist_req_ingress_context_2 (bist_req_ingress_context_2),
    .bist_req_cell_assembly_0   (bist_req_cell_assembly_0),
    .bist_req_cell_assembly_1   (bist_req_cell_assembly_1),
    .bist_req_egress_context_0  (bist_req_egress_context_0),
    .bist_req_egress_context_1  (bist_req_egress_context_1),
    .bist_req_egress_context_2  (bist_req_egress_context_2),
    .bist_req_elastic_store_0   (bist_req_elastic_store_0),
    .bist_req_elastic_store_1   (bist_req_elastic_store_1),
    .bist_req_elastic_store_2   (bist_req_elastic_store_2),
    .bist_rsp_ingress_context_0 (bist_rsp_ingress_context_0),
    .bist_rsp_ingress_context_1 (bist_rsp_ingress_context_1),
    .bist_rsp_ingress_context_2 (bist_rsp_ingress_context_2),
    .bist_rsp_cell_assembly_0   (bist_rsp_cell_assembly_0),
    .bist_rsp_cell_assembly_1   (bist_rsp_cell_assembly_1),
    .bist_rsp_egress_context_0  (bist_rsp_egress_context_0),
    .bist_rsp_egress_context_1  (bist_rsp_egress_context_1),
    .bist_rsp_egress_context_2  (bist_rsp_egress_context_2),
    .bist_rsp_elastic_store_0   (bist_rsp_elastic_store_0),
    .bist_rsp_elastic_store_1   (bist_rsp_elastic_store_1),
    .bist_rsp_elastic_store_2   (bist_rsp_elastic_store_2)
  );

endmodule
