package scc_pkg;

  localparam int LANES = 8;
  localparam int SCAN_CHAINS = 32;

  // word and buffer sizes
  localparam int BLOCK_BITS = 64;
  localparam int BUFFER_DEPTH = 64;
  localparam int POINTER_BITS = 6;
  localparam int SAMPLE_BITS = 16;
  localparam int WORD_BITS = LANES * SAMPLE_BITS;

  // loop sizes
  localparam int HARMONICS = 8;
  localparam int WAVE_ADDRESS_BITS = 8;
  localparam int ERROR_BITS = 16;

endpackage
