// Header path from admission (E1) to the header bus register at the hub (E5).
// The parse runs ahead of E1 on the skid head, the flow hash over E2 and E3,
// the sequence table over E3 and E4, and E5 packs the metadata. The header
// bytes and the claim ride along one register per stage, and every stage
// after E1 is clock-gated by the valid of the stage before it.
module pdu_header_path
  import pdu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Skid head and admission
  input  logic         admit,
  input  logic [511:0] head_data,
  input  logic [39:0]  head_user,

  // Claim, registered by the arbiter at E1
  input  logic         claim_valid,
  input  logic [4:0]   claim_cluster,
  input  logic [3:0]   claim_thread,
  input  logic [31:0]  claim_order,

  // Configuration and sequence-table clear
  input  logic [31:0]  hash_seed,
  input  logic         seq_clear,
  output logic         admit_block,
  output logic         init_busy,
  output logic         clear_busy,

  // Header bus to the partitions
  output logic [3:0]   hb_valid,
  output logic [2:0]   hb_cluster,
  output logic [3:0]   hb_thread,
  output logic [511:0] hb_header,
  output logic [127:0] hb_meta
);

  logic         e1_valid;
  logic         e2_valid;
  logic         e3_valid;
  logic         e4_valid;

  logic [7:0]   parse_flags;
  logic [3:0]   address_select;
  logic [11:0]  port_select;

  logic [511:0] e1_header;
  logic [39:0]  e1_user;
  logic [7:0]   e1_flags;
  logic [3:0]   e1_address_select;
  logic [11:0]  e1_port_select;

  logic         stage2_clk;
  logic [511:0] e2_header;
  logic [39:0]  e2_user;
  logic [7:0]   e2_flags;
  logic [4:0]   e2_cluster;
  logic [3:0]   e2_thread;
  logic [31:0]  e2_order;

  logic [15:0]  hash;
  logic         stage3_clk;
  logic [511:0] e3_header;
  logic [39:0]  e3_user;
  logic [7:0]   e3_flags;
  logic [4:0]   e3_cluster;
  logic [3:0]   e3_thread;
  logic [31:0]  e3_order;
  logic [15:0]  e3_hash;

  logic         stage4_clk;
  logic [511:0] e4_header;
  logic [39:0]  e4_user;
  logic [7:0]   e4_flags;
  logic [4:0]   e4_cluster;
  logic [3:0]   e4_thread;
  logic [31:0]  e4_order;
  logic [15:0]  e4_hash;
  logic [31:0]  e4_sequence;

  logic         stage5_clk;

  // Valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
      hb_valid <= '0;
    end else begin
      e1_valid <= admit;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
      hb_valid <= {4{e4_valid}} & (4'b0001 << e4_cluster[4:3]);
    end
  end

  // E1, parse and admission
  // E1 loads every cycle. admit drives only the valid flop to keep its load
  // to one, and the head's own valid is not a port here. The head holds
  // while it waits, so the idle loads do not toggle the data.
  pdu_parser u_parser (
    .header        (head_data),
    .length        (head_user[39:24]),
    .flags         (parse_flags),
    .address_select(address_select),
    .port_select   (port_select)
  );

  always_ff @(posedge clk) begin
    e1_header <= head_data;
    e1_user <= head_user;
    e1_flags <= parse_flags;
    e1_address_select <= address_select;
    e1_port_select <= port_select;
  end

  // E2, hash stage 1
  pdu_clock_gate u_stage2_gate (
    .clk      (clk),
    .enable   (e1_valid),
    .scan_en  (scan_en),
    .gated_clk(stage2_clk)
  );

  pdu_flow_hash u_flow_hash (
    .stage_clk     (stage2_clk),
    .header        (e1_header),
    .address_select(e1_address_select),
    .port_select   (e1_port_select),
    .hash_seed     (hash_seed),
    .hash          (hash)
  );

  always_ff @(posedge stage2_clk) begin
    e2_header <= e1_header;
    e2_user <= e1_user;
    e2_flags <= e1_flags;
    e2_cluster <= claim_cluster;
    e2_thread <= claim_thread;
    e2_order <= claim_order;
  end

  // E3, hash stage 2 and sequence-table read
  pdu_clock_gate u_stage3_gate (
    .clk      (clk),
    .enable   (e2_valid),
    .scan_en  (scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    e3_header <= e2_header;
    e3_user <= e2_user;
    e3_flags <= e2_flags;
    e3_cluster <= e2_cluster;
    e3_thread <= e2_thread;
    e3_order <= e2_order;
    e3_hash <= hash;
  end

  // E4, sequence number
  pdu_clock_gate u_stage4_gate (
    .clk      (clk),
    .enable   (e3_valid),
    .scan_en  (scan_en),
    .gated_clk(stage4_clk)
  );

  pdu_tagger u_tagger (
    .clk            (clk),
    .stage_clk      (stage4_clk),
    .rst_n          (rst_n),
    .read_valid     (e2_valid),
    .read_bucket    (hash[9:1]),
    .write_valid    (e3_valid),
    .write_bucket   (e3_hash[9:0]),
    .previous_valid (e4_valid),
    .previous_row   (e4_hash[9:1]),
    .pipeline_busy  (e1_valid || e2_valid || e3_valid || e4_valid),
    .sequence_number(e4_sequence),
    .seq_clear      (seq_clear),
    .admit_block    (admit_block),
    .init_busy      (init_busy),
    .clear_busy     (clear_busy)
  );

  always_ff @(posedge stage4_clk) begin
    e4_header <= e3_header;
    e4_user <= e3_user;
    e4_flags <= e3_flags;
    e4_cluster <= e3_cluster;
    e4_thread <= e3_thread;
    e4_order <= e3_order;
    e4_hash <= e3_hash;
  end

  // E5, header bus register
  pdu_clock_gate u_stage5_gate (
    .clk      (clk),
    .enable   (e4_valid),
    .scan_en  (scan_en),
    .gated_clk(stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    hb_cluster <= e4_cluster[2:0];
    hb_thread <= e4_thread;
    hb_header <= e4_header;
    hb_meta[META_ORDER_LSB +: 32] <= e4_order;
    hb_meta[META_SEQUENCE_LSB +: 32] <= e4_sequence;
    hb_meta[META_HASH_LSB +: 16] <= e4_hash;
    hb_meta[META_HANDLE_LSB +: HANDLE_BITS] <= e4_user[HANDLE_BITS-1:0];
    hb_meta[META_LENGTH_LSB +: LENGTH_BITS] <= e4_user[RX_USER_BITS-1:HANDLE_BITS];
    hb_meta[META_FLAGS_LSB +: 8] <= e4_flags;
  end

  // Checks start once the logic has been held in reset for four cycles. A
  // gate-level run begins from a random state, and the reset synchronizer
  // first passes on random values, so a single low cycle proves nothing.
  // These flags feed only assertions, so synthesis removes them.
  logic [1:0] reset_cycles;
  logic       checked;

  initial reset_cycles = '0;
  initial checked = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end
    else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
    else begin
      checked <= 1'b1;
    end
  end

  // Checks
  // The arbiter registers its claim with the same admit, so the two valids
  // must agree.
  always_ff @(posedge clk) begin
    if (rst_n && checked) begin
      assert (claim_valid == e1_valid);
      assert (!(admit && admit_block));
    end
  end

endmodule
