package pdec_pkg;

  // engine sizing
  localparam int LANES = 8;
  localparam int PATHS = 8;
  localparam int CONTEXTS = 4;
  localparam int ENGINES = 6;

  // number formats
  localparam int CH_W = 6;
  localparam int LLR_W = 8;
  localparam int LLR_MAX = 127;
  localparam int PM_W = 12;
  localparam int PM_MAX = 4095;
  localparam int CRC_W = 24;
  localparam int RNTI_W = 16;
  localparam int RNTI_ENTRIES = 8;

  // code sizes
  localparam int K_MIN = 36;
  localparam int K_MAX = 164;
  localparam int PAYLOAD_MAX = K_MAX - CRC_W;
  localparam int BEATS_MAX = 64;

  // result port flow control, in words
  localparam int RES_CREDITS = 8;

  // configuration register addresses, in_llr[3:0] of a configuration beat
  localparam logic [3:0] CFG_ADDR_ET = 4'd8;

  // result word 0 fields
  localparam int RES_TAG_LSB = 0;
  localparam int RES_N_LSB = 8;
  localparam int RES_K_LSB = 10;
  localparam int RES_CRC_OK_BIT = 18;
  localparam int RES_ENTRY_LSB = 19;
  localparam int RES_ET_BIT = 22;
  localparam int RES_MALFORMED_BIT = 23;
  localparam int RES_WORDS_LSB = 24;
  localparam int RES_PM_LSB = 26;

  // n field of result word 0
  localparam logic [1:0] N_CODE_128 = 2'd0;
  localparam logic [1:0] N_CODE_256 = 2'd1;
  localparam logic [1:0] N_CODE_512 = 2'd2;
  localparam logic [1:0] N_CODE_NONE = 2'd3;

  // engine operation kinds
  localparam logic [2:0] OP_ROOT = 3'd0;
  localparam logic [2:0] OP_BANK1 = 3'd1;
  localparam logic [2:0] OP_BANK2 = 3'd2;
  localparam logic [2:0] OP_LEAF2 = 3'd3;
  localparam logic [2:0] OP_LEAF1 = 3'd4;
  localparam logic [2:0] OP_DECIDE = 3'd5;
  localparam logic [2:0] OP_COMB1 = 3'd6;
  localparam logic [2:0] OP_COMB2 = 3'd7;

  // engine memory organisation
  localparam int CHUNKS = 16;
  localparam int PATTERN_LEN = 164;
  localparam int CRC_BIT_FIRST = 140;

endpackage
