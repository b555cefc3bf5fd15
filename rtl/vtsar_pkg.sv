// -----------------------------------------------------------------------------
// vtsar_pkg.sv : shared types and constants
// -----------------------------------------------------------------------------
package vtsar_pkg;

  localparam int CELL_WORDS   = 9;
  localparam int CELL_ENTRIES = 5;
  localparam int CREDIT_BITS  = 8;
  localparam logic [8:0] CTRL_PATH  = 9'd511;
  localparam logic [2:0] STRUCT_SEQ = 3'd7;
  localparam logic [7:0] STRUCT_KIND = 8'h5A;

  // BIST bus to one macro wrapper. The unit behind the macro stops issuing
  // on hold, and the wrapper hands the macro to BIST on en, which rises once
  // the unit's pipeline has drained and falls with hold.
  typedef struct packed {
    logic        hold;
    logic        en;
    logic        a_men;
    logic        a_wen;
    logic        a_ren;
    logic [8:0]  a_addr;
    logic [63:0] a_din;
    logic [63:0] a_mask;
    logic        b_men;
    logic        b_wen;
    logic        b_ren;
    logic [8:0]  b_addr;
    logic [63:0] b_din;
    logic [63:0] b_mask;
  } bist_req_t;

  typedef struct packed {
    logic [63:0] a_dout;
    logic [63:0] b_dout;
  } bist_rsp_t;

  // Header CRC-4, x^4 + x + 1, MSB first, initial value 0
  function automatic logic [3:0] header_crc4(input logic [11:0] bits);
    logic [3:0] crc;
    logic       feedback;
    crc = 4'd0;
    for (int i = 11; i >= 0; i--) begin
      feedback = crc[3] ^ bits[i];
      crc = {crc[2:0], 1'b0};
      if (feedback) crc = crc ^ 4'b0011;
    end
    return crc;
  endfunction

endpackage
