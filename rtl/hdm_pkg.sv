// Tresco-HDM shared sizes, header fields and register map
package hdm_pkg;

  // sizing
  localparam int NUM_DECODERS = 24;
  localparam int NUM_LANES = 4;
  localparam int NUM_TARGETS = 8;
  localparam int TARGET_W = 3;
  localparam int TRACKER_ENTRIES = 32;
  localparam int QUEUE_DEPTH = 32;
  localparam int WINDOW_ROWS = 4;
  localparam int XBAR_CREDITS = 16;
  localparam int LANE_SCAN_CHAINS = 5;
  localparam int TOP_SCAN_CHAINS = 30;

  // header
  localparam int HDR_W = 80;
  localparam int LINE_ADDR_W = 46;
  localparam int OPCODE_LSB = 0;
  localparam int RWD_BIT = 4;
  localparam int SNP_TYPE_LSB = 5;
  localparam int META_LSB = 8;
  localparam int TAG_LSB = 12;
  localparam int ADDR_LSB = 28;
  localparam int LD_ID_LSB = 74;
  localparam int TC_LSB = 78;

  // write buffer
  localparam int LINE_W = 512;
  localparam int WB_BANKS = 4;
  localparam int WB_BANK_LINES = 64;
  localparam int WB_SLOT_W = 8;
  localparam int WB_CHECK_W = 21;
  localparam int WB_LINES = WB_BANKS * WB_BANK_LINES;

  // queue entry: header, slot, dec_err, bi_conflict, two spare bits
  localparam int QUEUE_W = 92;

  // decoder record
  localparam int DEC_W = 104;
  localparam int DEC_INDEX_W = 5;
  localparam int DEC_BASE_LSB = 0;
  localparam int DEC_LIMIT_LSB = 24;
  localparam int DEC_IG_LSB = 48;
  localparam int DEC_IW_LSB = 51;
  localparam int DEC_TARGETS_LSB = 55;
  localparam int DEC_COMMIT_BIT = 103;
  localparam int DEC_RANGE_W = 24;

  // interleave ways, CXL encoding
  localparam logic [3:0] IW_1 = 4'd0;
  localparam logic [3:0] IW_2 = 4'd1;
  localparam logic [3:0] IW_4 = 4'd2;
  localparam logic [3:0] IW_8 = 4'd3;
  localparam logic [3:0] IW_16 = 4'd4;
  localparam logic [3:0] IW_3 = 4'd8;
  localparam logic [3:0] IW_6 = 4'd9;
  localparam logic [3:0] IW_12 = 4'd10;

  // register map, word addresses
  localparam int REG_ADDR_W = 10;
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CAPS = 10'h001;
  localparam logic [9:0] REG_ERR_TARGET = 10'h002;
  localparam logic [9:0] REG_STATUS = 10'h003;
  localparam logic [9:0] REG_DEC_ERR_COUNT = 10'h004;
  localparam logic [9:0] REG_ORPHAN_LINE_COUNT = 10'h005;
  localparam logic [9:0] REG_NOLINE_RWD_COUNT = 10'h006;
  localparam logic [9:0] REG_POISON_COUNT = 10'h007;
  localparam logic [9:0] REG_DEC_FIRST = 10'h100;
  localparam int REG_DEC_STRIDE = 8;
  localparam logic [2:0] DEC_REG_BASE = 3'd0;
  localparam logic [2:0] DEC_REG_LIMIT = 3'd1;
  localparam logic [2:0] DEC_REG_CTRL = 3'd2;
  localparam logic [2:0] DEC_REG_TARGET_LO = 3'd3;
  localparam logic [2:0] DEC_REG_TARGET_HI = 3'd4;
  localparam logic [31:0] ID_VALUE = 32'h48444D01;

endpackage
