package operand_store_pkg;

  // request lanes and words
  localparam int LANES = 16;
  localparam int WORD_BITS = 64;
  localparam int DATA_BITS = LANES * WORD_BITS;
  localparam int OFFSET_BITS = 13;
  localparam int WARP_BITS = 7;
  localparam int TAG_BITS = 8;

  // physical address: bank[3:0] and row[8:0]
  localparam int BANK_BITS = 4;
  localparam int ROW_BITS = 9;
  localparam int PARTITIONS = 4;
  localparam int BANKS_PER_PARTITION = 4;
  localparam int LOCAL_BANK_BITS = 2;
  localparam int SRAM_ADDR_BITS = 8;

  // descriptor entry
  localparam int DESCRIPTOR_BITS = 28;
  localparam int WARPS = 128;

  // control port
  localparam int CFG_ADDR_BITS = 8;
  localparam int CFG_DATA_BITS = 32;
  localparam logic [31:0] IDENTIFICATION = 32'h5452_4602;
  localparam logic [4:0] SPLIT_RESET = 5'd8;
  localparam logic [4:0] SPLIT_MAX = 5'd16;

  // request counters: registered stages from the request port to the counters
  localparam int EVENT_STAGES = 3;

  // pass-through bus
  localparam int PT_DATA_BITS = 256;

  // scan
  localparam int TOP_CHAINS = 8;
  localparam int PARTITION_CHAINS = 8;
  localparam int SCAN_CHAINS = TOP_CHAINS + PARTITIONS * PARTITION_CHAINS;

  // request-queue depth of a partition, 1 or 2
  localparam int QUEUE_DEPTH = 2;

endpackage
