// ibecc parameters and shared types

package ibecc_pkg;

  // line and request sizes
  localparam int LINE_ADDR_W = 28;
  localparam int ID_W = 8;
  localparam int BEAT_W = 256;
  localparam int STRB_W = 32;

  // codeword format
  localparam int DATA_SYMBOLS = 32;
  localparam int CHECK_SYMBOLS = 8;
  localparam int CODE_SYMBOLS = 40;

  // unit sizes
  localparam int CORR_UNITS = 1;
  localparam int RB_LINES = 24;
  localparam int WMB_ENTRIES = 64;
  localparam int SCHED_DEPTH = 16;
  localparam int WQ_DEPTH = 8;
  localparam int FIFO_DEPTH = 8;
  localparam int CACHE_SETS = 64;
  localparam int CACHE_WAYS = 4;
  localparam int TAG_W = 22;

  // pipeline latencies of the datapath units
  localparam int ENC_LAT = 2;
  localparam int SYN_LAT = 2;
  localparam int ERA_LAT = 2;

  // write latency register range
  localparam int WRITE_LAT_MIN = 6;
  localparam int WRITE_LAT_MAX = 12;
  localparam int WRITE_LAT_RESET = 8;

  // poison: check symbols 0..4 inverted in both codewords
  localparam logic [63:0] POISON_PATTERN = 64'h0000_00FF_FFFF_FFFF;

  // read status per beat
  localparam logic [1:0] STATUS_CLEAN = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;

  // write acknowledge status
  localparam logic [1:0] WACK_OK = 2'd0;
  localparam logic [1:0] WACK_ERROR = 2'd2;

  // slot kinds
  typedef enum logic [1:0] {
    SLOT_READ = 2'd0,
    SLOT_WRITE = 2'd1,
    SLOT_FILL = 2'd2,
    SLOT_WRITE_BACK = 2'd3
  } slot_kind_t;

  // register addresses
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_CHK_BASE = 8'h08;
  localparam logic [7:0] REG_WRITE_LAT = 8'h0C;
  localparam logic [7:0] REG_PIN_FAIL_A = 8'h10;
  localparam logic [7:0] REG_PIN_FAIL_B = 8'h14;
  localparam logic [7:0] REG_CNT_CORRECTED = 8'h18;
  localparam logic [7:0] REG_CNT_UNCORR = 8'h1C;
  localparam logic [7:0] REG_ERR_ADDR = 8'h20;
  localparam logic [7:0] REG_ERR_INFO = 8'h24;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h28;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h2C;
  localparam logic [7:0] REG_ID = 8'h30;
  localparam logic [31:0] ID_VALUE = 32'h1BEC_0100;

endpackage
