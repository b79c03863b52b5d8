package dtu_pkg;

  localparam int LINES = 4;

  // staging map, in words
  localparam int NEW_RING_WORDS = 768;
  localparam int REPLAY_RING_BASE = 768;
  localparam int REPLAY_RING_WORDS = 256;

  // dram bursts and buffers, in words
  localparam int BURST_WORDS = 8;
  localparam int READBACK_WORDS = 8;
  localparam int DRAM_QUEUE_WORDS = 16;
  localparam int FRAMER_BUFFER_WORDS = 16;

  // a symbol period is 2208 cycles, so a lane carries at most 1104 words
  localparam int SYMBOL_WORDS_MAX = 1104;
  localparam int MAX_PACKET_BYTES = 1522;
  localparam int ADMIT_WORDS = 200;

  localparam int SCAN_CHAINS = 48;

endpackage
