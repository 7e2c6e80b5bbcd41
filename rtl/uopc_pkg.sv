package uopc_pkg;

  // geometry
  localparam int WAYS = 12;
  localparam int SETS = 64;
  localparam int SET_BITS = 6;
  localparam int SLOTS = 6;

  // linear address split
  localparam int ADDR_BITS = 48;
  localparam int TAG_BITS = 37;
  localparam int OFFSET_BITS = 5;
  localparam int MODE_BITS = 12;
  localparam int WINDOW_BITS = ADDR_BITS - OFFSET_BITS;

  // line fields
  localparam int UOP_BITS = 64;
  localparam int UOPS_BITS = SLOTS * UOP_BITS;
  localparam int IMM_BITS = 128;
  localparam int LEN_BITS = 4;
  localparam int LENS_BITS = SLOTS * LEN_BITS;
  localparam int PREFIX_BITS = 4;
  localparam int COUNT_BITS = 3;

  // next address, low part added in L3 and high part incremented in L1
  localparam int LOW_BITS = 7;
  localparam int HIGH_BITS = ADDR_BITS - LOW_BITS;

  // port payloads
  localparam int LKP_BITS = ADDR_BITS + MODE_BITS + 2;
  localparam int FILL_BITS = ADDR_BITS + MODE_BITS + UOPS_BITS + IMM_BITS + LENS_BITS + PREFIX_BITS;
  localparam int DLV_BITS = UOPS_BITS + IMM_BITS + LENS_BITS + PREFIX_BITS + ADDR_BITS + 6;

  // macro words
  localparam int DATA_BITS = 256;
  localparam int TAGW_BITS = 64;
  localparam int LENW_BITS = 28;
  localparam int WAY_BITS = 2 * DATA_BITS + TAGW_BITS + LENW_BITS;

  // tag word layout
  localparam int TAGW_TAG_LSB = 0;
  localparam int TAGW_MODE_LSB = 37;
  localparam int TAGW_OFFSET_LSB = 49;
  localparam int TAGW_CROSS_BIT = 54;
  localparam int TAGW_PARITY_BIT = 55;
  localparam int TAGW_SPARE_LSB = 56;

  // macro kinds, numbered way * 4 + kind
  localparam int MACROS = WAYS * 4;
  localparam int KIND_DATA0 = 0;
  localparam int KIND_DATA1 = 1;
  localparam int KIND_TAG = 2;
  localparam int KIND_LEN = 3;

  // result queue
  localparam int QUEUE_DEPTH = 5;

endpackage
