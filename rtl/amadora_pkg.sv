// Shared sizes and codes of the Amadora-ROB block.
package amadora_pkg;

  // SIZES
  localparam int WORD_BITS     = 256;
  localparam int BEAT_BITS     = 64;
  localparam int TRUNKS        = 4;
  localparam int STREAMS_IN    = 4;
  localparam int STREAMS_OUT   = 5;
  localparam int MAX_WORDS     = 68;
  localparam int PAGES         = 256;
  localparam int PAGE_WORDS    = 8;
  localparam int FRAME_PAGES   = 9;
  localparam int CTX_SETS      = 256;
  localparam int CTX_WAYS      = 4;
  localparam int FIFO_DEPTH    = 64;

  // CREDITS
  localparam int PORT_RX_CREDITS  = 4;
  localparam int PORT_TX_CREDITS  = 8;
  localparam int TRUNK_RX_CREDITS = 64;
  localparam int TRUNK_TX_CREDITS = 64;

  // CODES
  localparam logic [31:0] SOFI3      = 32'h5656B5BC;  // bytes BC B5 56 56, byte 0 in bits 7:0
  localparam logic [17:0] TAG_INVALID = 18'h3FFFF;
  localparam logic [31:0] BLOCK_ID   = 32'h524F4201;

  // decision kinds
  localparam logic [1:0] DEC_CUT   = 2'd0;
  localparam logic [1:0] DEC_HOLD  = 2'd1;
  localparam logic [1:0] DEC_RETRY = 2'd2;

  // register addresses
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_MEMBER_ENABLE = 8'h01;
  localparam logic [7:0] REG_WEIGHTS       = 8'h02;
  localparam logic [7:0] REG_CONGEST       = 8'h03;
  localparam logic [7:0] REG_TIMEOUT       = 8'h04;
  localparam logic [7:0] REG_STATUS        = 8'h05;
  localparam logic [7:0] REG_COUNTER_BASE  = 8'h10;
  localparam logic [7:0] REG_SNAPSHOT      = 8'h1F;

  // counter numbers, address = REG_COUNTER_BASE + number
  localparam int CNT_FRAMES_IN   = 0;
  localparam int CNT_RESTEERED   = 1;
  localparam int CNT_DISCARDED   = 2;
  localparam int CNT_CUT_THROUGH = 3;
  localparam int CNT_HELD        = 4;
  localparam int CNT_RELEASED    = 5;
  localparam int CNT_LOST        = 6;
  localparam int CNT_LATE        = 7;
  localparam int CNT_NOWAY       = 8;
  localparam int CNT_STOPS       = 9;
  localparam int CNT_CUT_OFF     = 10;
  localparam int COUNTERS        = 11;

endpackage
