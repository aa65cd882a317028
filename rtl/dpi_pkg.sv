// lobelia-dpi package

package dpi_pkg;

  // sizing
  localparam int ENGINES = 2;
  localparam int SLICES = 8;
  localparam int COLUMNS = 4;
  localparam int SLOTS = 8;
  localparam int BEATS = 4;
  localparam int WORDS = 8;
  localparam int ORDER_DEPTH = 72;
  localparam int LOAD_CYCLES = 16;

  // widths
  localparam int META_W = 64;
  localparam int RECORD_W = 48;
  localparam int WORD_W = 64;
  localparam int BEAT_W = 128;
  localparam int STATE_W = 7;
  localparam int CLASS_W = 5;
  localparam int SCAN_CHAINS = 19;

  // metadata fields
  localparam int META_DONE = 0;
  localparam int META_STATE_LSB = 1;
  localparam int META_LENGTH_LSB = 8;
  localparam int META_OFFSET_LSB = 24;
  localparam int META_FLOW_LSB = 40;

  // link word kinds
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_CFG_ADDR = 2'd2;
  localparam logic [1:0] KIND_CFG_DATA = 2'd3;

  // configuration targets
  localparam logic [1:0] TARGET_BANK = 2'd0;
  localparam logic [1:0] TARGET_CLASS = 2'd1;
  localparam logic [1:0] TARGET_DEPTH = 2'd2;

  // register addresses
  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_FRAME_ERRORS = 16'h0004;
  localparam logic [15:0] REG_WINDOWS = 16'h0005;
  localparam logic [15:0] REG_RECORDS = 16'h0006;
  localparam logic [15:0] REG_TABLE_LO = 16'h0010;
  localparam logic [15:0] REG_TABLE_HI = 16'h0011;
  localparam logic [15:0] REG_TABLE_WRITE = 16'h0012;
  localparam logic [15:0] REG_CLASS_WRITE = 16'h0013;
  localparam logic [15:0] REG_DEPTH_FIRST = 16'h0020;
  localparam logic [15:0] REG_DEPTH_LAST = 16'h002F;

endpackage
