// -----------------------------------------------------------------------------
// vtsar_chip.sv : pad ring around the VTSAR core
// -----------------------------------------------------------------------------
module vtsar_chip (
  input  wire [7:0]  ingress_data,
  input  wire        ingress_parity,
  input  wire        ingress_spe,
  input  wire        ingress_c1j1,
  input  wire        line_clk,
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        line_rst_n,
  output wire [7:0]  egress_data,
  output wire        egress_parity,
  output wire        egress_spe,
  output wire        egress_c1j1,
  input  wire        test_mode,
  input  wire        scan_enable,
  input  wire        bist_start,
  output wire        bist_done,
  output wire        bist_fail,
  output wire [15:0] fabric_tx_data,
  output wire        fabric_tx_soc,
  output wire        fabric_tx_valid,
  output wire        fabric_tx_parity,
  input  wire [15:0] fabric_rx_data,
  input  wire        fabric_rx_soc,
  input  wire        fabric_rx_valid,
  input  wire        fabric_rx_parity,
  input  wire        fabric_rx_credit,
  input  wire        fabric_clk,
  input  wire        fabric_rst_n
);

  // Core-side nets
  logic [7:0]  ingress_data_core;
  logic        ingress_parity_core;
  logic        ingress_spe_core;
  logic        ingress_c1j1_core;
  logic        line_clk_core;
  logic        core_clk_core;
  logic        core_rst_n_core;
  logic        line_rst_n_core;
  logic [7:0]  egress_data_core;
  logic        egress_parity_core;
  logic        egress_spe_core;
  logic        egress_c1j1_core;
  logic        test_mode_core;
  logic        scan_enable_core;
  logic        bist_start_core;
  logic        bist_done_core;
  logic        bist_fail_core;
  logic [15:0] fabric_tx_data_core;
  logic        fabric_tx_soc_core;
  logic        fabric_tx_valid_core;
  logic        fabric_tx_parity_core;
  logic [15:0] fabric_rx_data_core;
  logic        fabric_rx_soc_core;
  logic        fabric_rx_valid_core;
  logic        fabric_rx_parity_core;
  logic        fabric_rx_credit_core;
  logic        fabric_clk_core;
  logic        fabric_rst_n_core;

  // Line ingress (west)
  (* keep *) sg13g2_IOPadIn      u_pad_ingress_data_0      (.pad(ingress_data[0]),    .p2c(ingress_data_core[0]));
  (* keep *) sg13g2_IOPadIn      u_pad_ingress_data_1      (.pad(ingress_data[1]),    .p2c(ingress_data_core[1]));
  (* keep *) sg13g2_IOPadIn      u_pad_ingress_data_2      (.pad(ingress_data[2]),    .p2c(ingress_data_core[2]));
  (* keep *) sg13g2_IOPadIn      u_pad_ingress_data_3      (.pad(ingress_data[3]),    .p2c(ingress_data_core[3]));
  (* keep *) sg13g2_IOPadIn      u_pad_ingress_data_4      (.pad(ingress_data[4]),    .p2c(ingress_data_core[4]));
  (* keep *) sg13g2_IOPadIn      u_pad_ingress_data_5      (.pad(ingress_data[5]),    .p2c(ingress_data_core[5]));
  (* keep *) sg13g2_IOPadIn      u_pad_ingress_data_6      (.pad(ingress_data[6]),    .p2c(ingress_data_core[6]));
  (* keep *) sg13g2_IOPadIn      u_pad_ingress_data_7      (.pad(ingress_data[7]),    .p2c(ingress_data_core[7]));
  (* keep *) sg13g2_IOPadIn      u_pad_ingress_parity      (.pad(ingress_parity),     .p2c(ingress_parity_core));
  (* keep *) sg13g2_IOPadIn      u_pad_ingress_spe         (.pad(ingress_spe),        .p2c(ingress_spe_core));
  (* keep *) sg13g2_IOPadIn      u_pad_ingress_c1j1        (.pad(ingress_c1j1),       .p2c(ingress_c1j1_core));
  (* keep *) sg13g2_IOPadIn      u_pad_line_clk            (.pad(line_clk),           .p2c(line_clk_core));

  // Core clock and resets (west)
  (* keep *) sg13g2_IOPadIn      u_pad_core_clk            (.pad(core_clk),           .p2c(core_clk_core));
  (* keep *) sg13g2_IOPadIn      u_pad_core_rst_n          (.pad(core_rst_n),         .p2c(core_rst_n_core));
  (* keep *) sg13g2_IOPadIn      u_pad_line_rst_n          (.pad(line_rst_n),         .p2c(line_rst_n_core));

  // Line egress (east)
  (* keep *) sg13g2_IOPadOut30mA u_pad_egress_data_0       (.pad(egress_data[0]),     .c2p(egress_data_core[0]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_egress_data_1       (.pad(egress_data[1]),     .c2p(egress_data_core[1]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_egress_data_2       (.pad(egress_data[2]),     .c2p(egress_data_core[2]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_egress_data_3       (.pad(egress_data[3]),     .c2p(egress_data_core[3]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_egress_data_4       (.pad(egress_data[4]),     .c2p(egress_data_core[4]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_egress_data_5       (.pad(egress_data[5]),     .c2p(egress_data_core[5]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_egress_data_6       (.pad(egress_data[6]),     .c2p(egress_data_core[6]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_egress_data_7       (.pad(egress_data[7]),     .c2p(egress_data_core[7]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_egress_parity       (.pad(egress_parity),      .c2p(egress_parity_core));
  (* keep *) sg13g2_IOPadOut30mA u_pad_egress_spe          (.pad(egress_spe),         .c2p(egress_spe_core));
  (* keep *) sg13g2_IOPadOut30mA u_pad_egress_c1j1         (.pad(egress_c1j1),        .c2p(egress_c1j1_core));

  // Test and BIST (east)
  (* keep *) sg13g2_IOPadIn      u_pad_test_mode           (.pad(test_mode),          .p2c(test_mode_core));
  (* keep *) sg13g2_IOPadIn      u_pad_scan_enable         (.pad(scan_enable),        .p2c(scan_enable_core));
  (* keep *) sg13g2_IOPadIn      u_pad_bist_start          (.pad(bist_start),         .p2c(bist_start_core));
  (* keep *) sg13g2_IOPadOut4mA  u_pad_bist_done           (.pad(bist_done),          .c2p(bist_done_core));
  (* keep *) sg13g2_IOPadOut4mA  u_pad_bist_fail           (.pad(bist_fail),          .c2p(bist_fail_core));

  // Fabric transmit (north)
  (* keep *) sg13g2_IOPadOut16mA u_pad_fabric_tx_data_0    (.pad(fabric_tx_data[0]),  .c2p(fabric_tx_data_core[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fabric_tx_data_1    (.pad(fabric_tx_data[1]),  .c2p(fabric_tx_data_core[1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fabric_tx_data_2    (.pad(fabric_tx_data[2]),  .c2p(fabric_tx_data_core[2]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fabric_tx_data_3    (.pad(fabric_tx_data[3]),  .c2p(fabric_tx_data_core[3]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fabric_tx_data_4    (.pad(fabric_tx_data[4]),  .c2p(fabric_tx_data_core[4]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fabric_tx_data_5    (.pad(fabric_tx_data[5]),  .c2p(fabric_tx_data_core[5]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fabric_tx_data_6    (.pad(fabric_tx_data[6]),  .c2p(fabric_tx_data_core[6]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fabric_tx_data_7    (.pad(fabric_tx_data[7]),  .c2p(fabric_tx_data_core[7]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fabric_tx_data_8    (.pad(fabric_tx_data[8]),  .c2p(fabric_tx_data_core[8]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fabric_tx_data_9    (.pad(fabric_tx_data[9]),  .c2p(fabric_tx_data_core[9]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fabric_tx_data_10   (.pad(fabric_tx_data[10]), .c2p(fabric_tx_data_core[10]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fabric_tx_data_11   (.pad(fabric_tx_data[11]), .c2p(fabric_tx_data_core[11]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fabric_tx_data_12   (.pad(fabric_tx_data[12]), .c2p(fabric_tx_data_core[12]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fabric_tx_data_13   (.pad(fabric_tx_data[13]), .c2p(fabric_tx_data_core[13]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fabric_tx_data_14   (.pad(fabric_tx_data[14]), .c2p(fabric_tx_data_core[14]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fabric_tx_data_15   (.pad(fabric_tx_data[15]), .c2p(fabric_tx_data_core[15]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fabric_tx_soc       (.pad(fabric_tx_soc),      .c2p(fabric_tx_soc_core));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fabric_tx_valid     (.pad(fabric_tx_valid),    .c2p(fabric_tx_valid_core));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fabric_tx_parity    (.pad(fabric_tx_parity),   .c2p(fabric_tx_parity_core));

  // Fabric receive (south)
  (* keep *) sg13g2_IOPadIn      u_pad_fabric_rx_data_0    (.pad(fabric_rx_data[0]),  .p2c(fabric_rx_data_core[0]));
  (* keep *) sg13g2_IOPadIn      u_pad_fabric_rx_data_1    (.pad(fabric_rx_data[1]),  .p2c(fabric_rx_data_core[1]));
  (* keep *) sg13g2_IOPadIn      u_pad_fabric_rx_data_2    (.pad(fabric_rx_data[2]),  .p2c(fabric_rx_data_core[2]));
  (* keep *) sg13g2_IOPadIn      u_pad_fabric_rx_data_3    (.pad(fabric_rx_data[3]),  .p2c(fabric_rx_data_core[3]));
  (* keep *) sg13g2_IOPadIn      u_pad_fabric_rx_data_4    (.pad(fabric_rx_data[4]),  .p2c(fabric_rx_data_core[4]));
  (* keep *) sg13g2_IOPadIn      u_pad_fabric_rx_data_5    (.pad(fabric_rx_data[5]),  .p2c(fabric_rx_data_core[5]));
  (* keep *) sg13g2_IOPadIn      u_pad_fabric_rx_data_6    (.pad(fabric_rx_data[6]),  .p2c(fabric_rx_data_core[6]));
  (* keep *) sg13g2_IOPadIn      u_pad_fabric_rx_data_7    (.pad(fabric_rx_data[7]),  .p2c(fabric_rx_data_core[7]));
  (* keep *) sg13g2_IOPadIn      u_pad_fabric_rx_data_8    (.pad(fabric_rx_data[8]),  .p2c(fabric_rx_data_core[8]));
  (* keep *) sg13g2_IOPadIn      u_pad_fabric_rx_data_9    (.pad(fabric_rx_data[9]),  .p2c(fabric_rx_data_core[9]));
  (* keep *) sg13g2_IOPadIn      u_pad_fabric_rx_data_10   (.pad(fabric_rx_data[10]), .p2c(fabric_rx_data_core[10]));
  (* keep *) sg13g2_IOPadIn      u_pad_fabric_rx_data_11   (.pad(fabric_rx_data[11]), .p2c(fabric_rx_data_core[11]));
  (* keep *) sg13g2_IOPadIn      u_pad_fabric_rx_data_12   (.pad(fabric_rx_data[12]), .p2c(fabric_rx_data_core[12]));
  (* keep *) sg13g2_IOPadIn      u_pad_fabric_rx_data_13   (.pad(fabric_rx_data[13]), .p2c(fabric_rx_data_core[13]));
  (* keep *) sg13g2_IOPadIn      u_pad_fabric_rx_data_14   (.pad(fabric_rx_data[14]), .p2c(fabric_rx_data_core[14]));
  (* keep *) sg13g2_IOPadIn      u_pad_fabric_rx_data_15   (.pad(fabric_rx_data[15]), .p2c(fabric_rx_data_core[15]));
  (* keep *) sg13g2_IOPadIn      u_pad_fabric_rx_soc       (.pad(fabric_rx_soc),      .p2c(fabric_rx_soc_core));
  (* keep *) sg13g2_IOPadIn      u_pad_fabric_rx_valid     (.pad(fabric_rx_valid),    .p2c(fabric_rx_valid_core));
  (* keep *) sg13g2_IOPadIn      u_pad_fabric_rx_parity    (.pad(fabric_rx_parity),   .p2c(fabric_rx_parity_core));
  (* keep *) sg13g2_IOPadIn      u_pad_fabric_rx_credit    (.pad(fabric_rx_credit),   .p2c(fabric_rx_credit_core));
  (* keep *) sg13g2_IOPadIn      u_pad_fabric_clk          (.pad(fabric_clk),         .p2c(fabric_clk_core));
  (* keep *) sg13g2_IOPadIn      u_pad_fabric_rst_n        (.pad(fabric_rst_n),       .p2c(fabric_rst_n_core));

  // Core supply
  (* keep *) sg13g2_IOPadVdd     u_pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVdd     u_pad_vdd_west_1 ();
  (* keep *) sg13g2_IOPadVdd     u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVdd     u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVdd     u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss     u_pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadVss     u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadVss     u_pad_vss_east_1 ();
  (* keep *) sg13g2_IOPadVss     u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVss     u_pad_vss_south_0 ();

  // Pad ring supply
  (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_west_0 ();
  (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_north_0 ();
  (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_south_0 ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_west_0 ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_east_0 ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_north_0 ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_south_0 ();

  // Core
  vtsar_core u_core (
    .ingress_data     (ingress_data_core),
    .ingress_parity   (ingress_parity_core),
    .ingress_spe      (ingress_spe_core),
    .ingress_c1j1     (ingress_c1j1_core),
    .line_clk         (line_clk_core),
    .core_clk         (core_clk_core),
    .core_rst_n       (core_rst_n_core),
    .line_rst_n       (line_rst_n_core),
    .egress_data      (egress_data_core),
    .egress_parity    (egress_parity_core),
    .egress_spe       (egress_spe_core),
    .egress_c1j1      (egress_c1j1_core),
    .test_mode        (test_mode_core),
    .scan_enable      (scan_enable_core),
    .bist_start       (bist_start_core),
    .bist_done        (bist_done_core),
    .bist_fail        (bist_fail_core),
    .fabric_tx_data   (fabric_tx_data_core),
    .fabric_tx_soc    (fabric_tx_soc_core),
    .fabric_tx_valid  (fabric_tx_valid_core),
    .fabric_tx_parity (fabric_tx_parity_core),
    .fabric_rx_data   (fabric_rx_data_core),
    .fabric_rx_soc    (fabric_rx_soc_core),
    .fabric_rx_valid  (fabric_rx_valid_core),
    .fabric_rx_parity (fabric_rx_parity_core),
    .fabric_rx_credit (fabric_rx_credit_core),
    .fabric_clk       (fabric_clk_core),
    .fabric_rst_n     (fabric_rst_n_core)
  );

endmodule
