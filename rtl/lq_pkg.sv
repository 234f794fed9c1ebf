// Load queue sizes and hashes

package lq_pkg;

  // Queue geometry
  localparam int LQ_ENTRIES   = 48;
  localparam int LQ_BANKS     = 4;
  localparam int ENTRY_BITS   = $clog2(LQ_ENTRIES);
  localparam int EPOCH_BITS   = 4;
  localparam int LQ_POS_BITS  = EPOCH_BITS + ENTRY_BITS;
  localparam int PAIR_BITS    = ENTRY_BITS - 1;

  // Load and store fields
  localparam int LINE_BITS    = 22;
  localparam int MASK_BITS    = 8;
  localparam int ROB_TAG_BITS = 9;
  localparam int PC_BITS      = 37;
  localparam int SSID_BITS    = 8;
  localparam int PAYLOAD_BITS = ROB_TAG_BITS + PC_BITS;

  // Payload memories, one for even and one for odd entries
  localparam int PAYLOAD_WORDS = LQ_ENTRIES / 2;
  localparam int PAYLOAD_ADDR_BITS = $clog2(PAYLOAD_WORDS);

  // Store-set table: 1,024 IDs, four to a 32-bit word
  localparam int SSIT_IDS       = 1024;
  localparam int SSIT_WORDS     = 256;
  localparam int SSIT_ADDR_BITS = 8;
  localparam int SSIT_WORD_BITS = 32;
  localparam int SSIT_INDEX_BITS = 10;

  // Bloom filter: two halves of 256 bits
  localparam int BLOOM_HALF_BITS  = 256;
  localparam int BLOOM_INDEX_BITS = 8;

  // Memory BIST address space and fail record
  localparam int BIST_ADDR_BITS   = 8;
  localparam int BIST_BIT_BITS    = 6;
  localparam int BIST_RECORD_BITS = 1 + BIST_ADDR_BITS + BIST_BIT_BITS;
  localparam int BIST_MACROS      = 10;

  // Register port
  localparam int REG_ADDR_BITS = 6;
  localparam int REG_DATA_BITS = 32;

  // Violation causes
  localparam logic CAUSE_STORE = 1'b0;
  localparam logic CAUSE_SNOOP = 1'b1;

  // Bloom filter index of half 0
  function automatic logic [BLOOM_INDEX_BITS-1:0] bloom_hash0(input logic [LINE_BITS-1:0] line);
    bloom_hash0 = line[7:0] ^ line[15:8] ^ {2'b00, line[21:16]};
  endfunction

  // Bloom filter index of half 1
  function automatic logic [BLOOM_INDEX_BITS-1:0] bloom_hash1(input logic [LINE_BITS-1:0] line);
    bloom_hash1 = {line[3:0], line[7:4]} ^ {line[13:8], line[21:20]} ^ {line[19:14], line[1:0]};
  endfunction

  // Store-set table index of a load's PC
  function automatic logic [SSIT_INDEX_BITS-1:0] ssit_index(input logic [PC_BITS-1:0] pc);
    ssit_index = pc[11:2] ^ pc[21:12];
  endfunction

endpackage
