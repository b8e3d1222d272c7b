// Widths, encodings and field positions shared by the slice and the top.
package pou_pkg;

  // SIZES
  localparam int NUM_SLICES     = 8;
  localparam int NUM_TARGETS    = 32;
  localparam int TARGET_W       = 5;
  localparam int STREAM_ENTRIES = 64;
  localparam int STREAM_IDX_W   = 6;
  localparam int SRAM_DEPTH     = 256;
  localparam int SRAM_IDX_W     = 8;
  localparam int APPEND_DEPTH   = 8;
  localparam int CQ_DEPTH       = 6;
  localparam int SLICE_CHAINS   = 8;
  localparam int TOP_CHAINS     = 8;
  localparam int SCAN_PORTS     = NUM_SLICES * SLICE_CHAINS + TOP_CHAINS;

  // DESCRIPTOR
  localparam int DESC_W           = 128;
  localparam int DESC_OPCODE_HI   = 127;
  localparam int DESC_OPCODE_LO   = 126;
  localparam int DESC_STREAM_HI   = 125;
  localparam int DESC_STREAM_LO   = 110;
  localparam int DESC_TARGET_HI   = 68;
  localparam int DESC_TARGET_LO   = 64;
  localparam int RECORD_W         = 64;

  localparam logic [1:0] OP_STORE   = 2'b01;
  localparam logic [1:0] OP_BARRIER = 2'b10;

  // RELEASE BUS AND FABRIC REQUEST
  localparam int REL_W = 2 + TARGET_W + RECORD_W;

  localparam logic [1:0] KIND_STORE  = 2'b00;
  localparam logic [1:0] KIND_FLUSH  = 2'b01;
  localparam logic [1:0] KIND_COMMIT = 2'b10;

  localparam int FAB_REQ_W = 128;
  localparam int FAB_RSP_W = 64;

  // ACKNOWLEDGMENT
  localparam logic ACK_FLUSH  = 1'b0;
  localparam logic ACK_COMMIT = 1'b1;

  localparam logic [1:0] STATUS_OK    = 2'b00;
  localparam logic [1:0] STATUS_ERROR = 2'b01;
  localparam logic [1:0] STATUS_RETRY = 2'b10;

  // CONFIGURATION BUS
  localparam int CFG_ADDR_W = 8;
  localparam int CFG_DATA_W = 32;

  localparam logic [7:0] SLICE_REG_CTRL       = 8'h00;
  localparam logic [7:0] SLICE_REG_STATUS     = 8'h01;
  localparam logic [7:0] SLICE_REG_OPEN_COUNT = 8'h02;
  localparam logic [7:0] SLICE_REG_HELD_COUNT = 8'h03;
  localparam logic [7:0] SLICE_REG_DESC_COUNT = 8'h04;
  localparam logic [7:0] SLICE_REG_WATERMARK  = 8'h05;
  localparam logic [7:0] SLICE_REG_PARAMS     = 8'h06;

  localparam logic [7:0] TOP_REG_STATUS    = 8'h00;
  localparam logic [7:0] TOP_REG_CREDIT0   = 8'h01;
  localparam logic [7:0] TOP_REG_CREDIT1   = 8'h02;
  localparam logic [7:0] TOP_REG_RSP_COUNT = 8'h03;

  localparam logic [3:0] UNIT_TOP = 4'd8;

endpackage
