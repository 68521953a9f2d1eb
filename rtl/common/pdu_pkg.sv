package pdu_pkg;

  // Machine size
  localparam int GROUPS = 4;
  localparam int GROUP_CLUSTERS = 8;
  localparam int CLUSTERS = GROUPS * GROUP_CLUSTERS;
  localparam int THREADS = 16;
  localparam int BANKS = 2 * GROUPS;
  localparam int BANK_CLUSTERS = 4;
  localparam int BANK_SLOTS = 64;

  // Per-cluster dispatch queue depth, 8 to 24
  localparam int QUEUE_DEPTH = 16;

  // Widths
  localparam int SEGMENT_BITS = 512;
  localparam int KEEP_BITS = 64;
  localparam int RX_USER_BITS = 40;
  localparam int HANDLE_BITS = 24;
  localparam int LENGTH_BITS = 16;
  localparam int META_BITS = 128;
  localparam int BEAT_BITS = 256;
  localparam int CLUSTER_ADDR_BITS = 6;
  localparam int SCAN_CHAINS = 8;

  // Metadata fields
  localparam int META_ORDER_LSB = 0;
  localparam int META_SEQUENCE_LSB = 32;
  localparam int META_HASH_LSB = 64;
  localparam int META_HANDLE_LSB = 80;
  localparam int META_LENGTH_LSB = 104;
  localparam int META_FLAGS_LSB = 120;

  // Parse flags
  localparam int FLAG_VLAN = 0;
  localparam int FLAG_IPV4 = 1;
  localparam int FLAG_IPV6 = 2;
  localparam int FLAG_TCP = 3;
  localparam int FLAG_UDP = 4;
  localparam int FLAG_NON_IP = 5;
  localparam int FLAG_IPV4_OPTIONS = 6;
  localparam int FLAG_TRUNCATED = 7;

endpackage
