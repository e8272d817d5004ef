// Widths, field positions and sizes shared by the top and the walker
package jloc_pkg;

  // rows and buckets
  localparam int ROW_W = 35;
  localparam int BUCKET_W = 29;
  localparam int LINE_W = 6;
  localparam int TAG_W = 23;
  localparam int OFFSET_W = 6;

  // walk fields
  localparam int STEPS_W = 5;
  localparam int SEQ_W = 8;
  localparam int QTAG_W = 16;
  localparam int COUNT_W = 12;
  localparam int MAX_STEPS = 31;

  // walker sizes
  localparam int MSHR_ENTRIES = 24;
  localparam int ENTRY_W = 5;
  localparam int CONTEXTS = 128;
  localparam int SLOT_W = 7;
  localparam int INPUT_SLOTS = 4;
  localparam int SCAN_CHAINS = 16;

  // top sizes
  localparam int QUEUE_ENTRIES = 64;
  localparam int ROB_SLOTS = 256;
  localparam int SAMPLE_FIFO_SLOTS = 8;
  localparam int WALKERS = 4;
  localparam int TOP_SCAN_CHAINS = 16;

  // memory channels
  localparam int LINE_ADDR_W = 30;
  localparam int MEM_TAG_W = 6;
  localparam int BUCKET_BITS = 512;
  localparam int SAMPLE_ADDR_W = 33;
  localparam int SAMPLE_TAG_W = 30;
  localparam int COUNT_FIELD_W = 40;

  // reset and credit timing
  localparam int QUIET_CYCLES = 1024;
  localparam int CREDIT_WAIT = 16;

  // interval link fields
  localparam int IVL_ROW_LSB = 0;
  localparam int IVL_COUNT_LSB = 35;
  localparam int IVL_QTAG_LSB = 47;

  // context entry fields
  localparam int CTX_ROW_LSB = 0;
  localparam int CTX_STEPS_LSB = 35;
  localparam int CTX_SEQ_LSB = 40;
  localparam int CTX_QTAG_LSB = 48;

  // bucket fields, data SRAM 0
  localparam int BKT_SYMBOLS_LSB = 0;
  localparam int BKT_MARKERS_LSB = 128;
  localparam int BKT_RANK_LSB = 192;

  // sample tag fields
  localparam int STAG_QTAG_LSB = 0;
  localparam int STAG_STEPS_LSB = 16;
  localparam int STAG_SEQ_LSB = 21;
  localparam int STAG_EPOCH = 29;

  // ring frame
  localparam int RING_W = 48;
  localparam int RING_ADDR_LSB = 32;
  localparam int RING_NODE_LSB = 40;
  localparam int RING_RESET_FLAG = 43;
  localparam int RING_OPCODE_LSB = 46;
  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_BROADCAST = 2'd2;
  localparam logic [1:0] RING_REPLY = 2'd3;

endpackage
