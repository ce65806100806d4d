package rcb_pkg;

  // Beat and address fields
  localparam int ADDRESS_WIDTH = 36;
  localparam int LANES = 4;
  localparam int LANE_WIDTH = 32;
  localparam int DATA_WIDTH = LANES * LANE_WIDTH;
  localparam int INDEX_WIDTH = 6;
  localparam int TAG_WIDTH = 24;
  localparam int LINES = 64;

  // Buffer sizes
  localparam int FIFO_DEPTH = 4;
  localparam int LINE_BUFFER_DEPTH = 3;
  localparam int L2_CREDITS = 4;

  // Special FP32 codes
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;
  localparam logic [31:0] CANONICAL_NAN = 32'h7FFF_FFFF;

  typedef struct packed {
    logic [ADDRESS_WIDTH-1:0] address;
    logic [LANES-1:0] mask;
    logic [DATA_WIDTH-1:0] data;
  } beat_t;

  typedef struct packed {
    logic [TAG_WIDTH-1:0] tag;
    logic [INDEX_WIDTH-1:0] index;
    logic half;
  } entry_id_t;

  // Address bit 4 selects the half, bit 5 the bank, 11:6 the line, 35:12 the tag
  function automatic entry_id_t entry_of(input logic [ADDRESS_WIDTH-1:0] address);
    entry_id_t id;
    id.tag = address[35:12];
    id.index = address[11:6];
    id.half = address[4];
    return id;
  endfunction

  function automatic logic bank_of(input logic [ADDRESS_WIDTH-1:0] address);
    return address[5];
  endfunction

endpackage
