// -----------------------------------------------------------------------------
// scan_mux.sv : scan outputs onto the fabric transmit bus
// -----------------------------------------------------------------------------
module scan_mux (
  input  logic       test_mode,
  input  logic [7:0] scan_out,
  input  logic [7:0] functional_data,
  output logic [7:0] pad_data
);

  // Kit cells, so that the flow can find these pins and connect the chain
  // ends to scan_out after stitching. The core ties scan_out low.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_bit
    sg13g2_mux2_1 mux (
      .A0 (functional_data[bit_index]),
      .A1 (scan_out[bit_index]),
      .S  (test_mode),
      .X  (pad_data[bit_index])
    );
  end

endmodule
