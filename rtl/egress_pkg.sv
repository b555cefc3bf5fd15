// -----------------------------------------------------------------------------
// egress_pkg.sv : egress context layout and constants
// -----------------------------------------------------------------------------
package egress_pkg;

  // ---------------------------------------------------------------------------
  // Context word
  // ---------------------------------------------------------------------------
  // The cell group lies in egress_context_0 and _1 and the line group in
  // egress_context_2, so each operation kind writes back only its own macros.
  // Byte counts and the V5 position are kept modulo the VT size (104 or 140).
  // The mean depth is the depth left by the last cell less half a cell, which
  // the justification compares instead of the 16-byte sawtooth of the store.
  // A structure cell that shows lost cells leaves the restart to the next
  // data cell (restart_due), because the store restarts behind a landed cell.
  typedef struct packed {
    logic [8:0]  spare;
    logic        restart_due;
    logic [5:0]  mean_depth;
    logic [7:0]  restart_count;
    logic        ndf_request;
    logic        restart_request;
    logic        alarm;
    logic        v5_valid;
    logic        phase_valid;
    logic [1:0]  window_justification;
    logic [7:0]  window_phase;
    logic [2:0]  expected_sequence;
    logic [7:0]  v5_position;
    logic [7:0]  write_count;
    logic [5:0]  write_pointer;
  } cell_group_t;

  // Pointer AIS holds from a V1 sent as AIS-V to the next V1. Payload AIS
  // also starts where a path stops inside a superframe, so that its store
  // data resume only under the next V1, which then carries NDF.
  typedef struct packed {
    logic        payload_ais;
    logic        ndf_ack;
    logic        restart_ack;
    logic        ndf_pending;
    logic        pointer_ais;
    logic        running;
    logic [1:0]  spacing;
    logic [1:0]  justification;
    logic [7:0]  pointer;
    logic [7:0]  read_count;
    logic [5:0]  read_pointer;
  } line_group_t;

  typedef struct packed {
    line_group_t line_fields;
    cell_group_t cell_fields;
  } context_word_t;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int PATH_LIMIT = 336;

  // Justification codes, as in byte 4 of a structure cell
  localparam logic [1:0] JUSTIFY_NONE     = 2'd0;
  localparam logic [1:0] JUSTIFY_POSITIVE = 2'd1;
  localparam logic [1:0] JUSTIFY_NEGATIVE = 2'd2;

  // Store depths
  localparam int STORE_BYTES    = 32;
  localparam int RESTART_DEPTH  = 24;
  localparam int DEPTH_HIGH     = 20;
  localparam int DEPTH_LOW      = 12;

  // Byte kinds of a VT slot
  typedef enum logic [2:0] {
    SLOT_DATA  = 3'd0,
    SLOT_V1    = 3'd1,
    SLOT_V2    = 3'd2,
    SLOT_V3    = 3'd3,
    SLOT_V4    = 3'd4,
    SLOT_STUFF = 3'd5
  } slot_kind_t;

  // Bytes per superframe of a VT1.5 or VC-12 path
  function automatic logic [7:0] vt_size(input logic vc12);
    return vc12 ? 8'd140 : 8'd104;
  endfunction

endpackage
