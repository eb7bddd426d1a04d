// Shared sizes of the Bloom filter bank.
package cancrinite_pkg;

  // FILTER GEOMETRY
  localparam int LANES = 4;
  localparam int PARTITIONS = 4;
  localparam int BANKS_PER_PARTITION = 4;
  localparam int BANKS = PARTITIONS * BANKS_PER_PARTITION;
  localparam int WORD_BITS = 128;
  localparam int WORDS = 256;
  localparam int BANK_WIDTH = 4;
  localparam int BIT_WIDTH = 7;
  localparam int WORD_WIDTH = 8;
  localparam int INDEX_WIDTH = 19;

  // REQUEST QUEUE
  localparam int QUEUE_DEPTH = 24;  // accepted range 8 to 24, nearest the planned size

  // FINGERPRINT
  localparam int DIGEST_WIDTH = 256;
  localparam int DESCRIPTOR_WIDTH = 64;
  localparam int TAGS = 128;
  localparam int TAG_WIDTH = 7;

  // SCAN
  localparam int PARTITION_CHAINS = 4;
  localparam int CHAINS = 21;

endpackage
