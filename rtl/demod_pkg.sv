package demod_pkg;

  // context words of each unit on the save and restore chain
  localparam int DFE_CTX_WORDS     = 28;
  localparam int TRELLIS_CTX_WORDS = 8;

  // context ram map, in words
  localparam int CTX_BASE_CHANNEL0  = 0;
  localparam int CTX_BASE_CHANNEL1  = 64;
  localparam int SURV_BASE_CHANNEL0 = 256;
  localparam int SURV_BASE_CHANNEL1 = 384;

  localparam int SEGMENT_SYMBOLS = 832;

endpackage
