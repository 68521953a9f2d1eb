// Load-aware thread arbiter. Two pipelined stages pick a cluster from state
// that is two cycles old: the least-occupied eligible cluster of each
// partition, then the least occupied of the four, with rotating tie-breaks.
// The claim stage re-checks the chosen cluster against flags and a lowest
// free thread that were registered one cycle earlier, so admit is a short
// AND-OR of flops. Releases and completed headers are registered here once.
module pdu_arbiter
  import pdu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Admission
  input  logic                  head_valid,
  input  logic                  admit_block,
  input  logic                  dispatch_enable,
  output logic                  admit,
  output logic                  claim_valid,
  output logic [4:0]            claim_cluster,
  output logic [3:0]            claim_thread,
  output logic [31:0]           claim_order,

  // Configuration and reclaim
  input  logic [CLUSTERS-1:0]   cluster_enable,
  input  logic [CLUSTERS-1:0]   reclaim_request,
  output logic [CLUSTERS-1:0]   reclaim_busy,
  output logic [CLUSTERS-1:0]   reclaim,

  // Returns from the partitions
  input  logic [CLUSTERS-1:0]   rel_valid,
  input  logic [4*CLUSTERS-1:0] rel_thread,
  input  logic [BANKS-1:0]      done_valid,
  input  logic [2*BANKS-1:0]    done_cluster
);

  localparam int OCCUPANCY_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(BANK_SLOTS + 1);
  localparam int GROUP_INDEX_BITS = $clog2(GROUP_CLUSTERS);
  localparam int PARTITION_BITS = $clog2(GROUPS);
  localparam int KEY_BITS = OCCUPANCY_BITS + 1;

  // Return registers
  logic [CLUSTERS-1:0]   release_valid;
  logic [4*CLUSTERS-1:0] release_thread;
  logic [BANKS-1:0]      done_bank;
  logic [2*BANKS-1:0]    done_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= '0;
      done_bank <= '0;
    end else begin
      release_valid <= rel_valid;
      done_bank <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_thread <= rel_thread;
    done_position <= done_cluster;
  end

  logic [CLUSTERS-1:0] done;

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      done[c] = done_bank[c / BANK_CLUSTERS] && (done_position[2*(c/BANK_CLUSTERS) +: 2] == 2'(c % BANK_CLUSTERS));
    end
  end

  // Claim stage
  logic [CLUSTERS-1:0]   chosen;
  logic [4:0]            chosen_index;
  logic [CLUSTERS-1:0]   claimable;
  logic [3:0]            lowest_thread [CLUSTERS];
  logic                  ready;
  logic [CLUSTERS-1:0]   claim;
  logic [BANKS-1:0]      chosen_bank;
  logic [BANKS-1:0]      bank_claim;

  assign ready = |(chosen & claimable & cluster_enable);
  assign admit = head_valid & ~admit_block & dispatch_enable & ready;
  assign claim = chosen & {CLUSTERS{admit}};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      chosen_bank[b] = |chosen[b*BANK_CLUSTERS +: BANK_CLUSTERS];
    end
  end

  assign bank_claim = chosen_bank & {BANKS{admit}};

  logic [3:0]         chosen_thread;
  logic [THREADS-1:0] offered [CLUSTERS];
  logic [THREADS-1:0] chosen_offered;

  always_comb begin
    chosen_thread = '0;
    chosen_offered = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      chosen_thread |= chosen[c] ? lowest_thread[c] : 4'd0;
      chosen_offered |= chosen[c] ? offered[c] : '0;
    end
  end

  // Claimed thread and the next lowest of the chosen cluster
  logic [THREADS-1:0] claim_taken;
  logic [THREADS-1:0] chosen_remaining;
  logic [3:0]         claim_lowest;
  logic               claim_any;

  always_comb begin
    claim_taken = '0;
    claim_taken[chosen_thread] = 1'b1;
  end

  assign chosen_remaining = chosen_offered & ~claim_taken;

  pdu_arbiter_first u_claim_first (
    .map   (chosen_remaining),
    .thread(claim_lowest),
    .found (claim_any)
  );

  // Order tag
  logic [31:0] order;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order <= '0;
      claim_valid <= 1'b0;
    end else begin
      if (admit) begin
        order <= order + 1'b1;
      end
      claim_valid <= admit;
    end
  end

  always_ff @(posedge clk) begin
    claim_cluster <= chosen_index;
    claim_thread <= chosen_thread;
    claim_order <= order;
  end

  // Slot credits per writer bank
  logic [BANKS-1:0]       bank_credit;
  logic [BANKS-1:0]       bank_margin;
  logic [BANKS-1:0]       bank_credit_next;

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

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [CREDIT_BITS-1:0] credit;
    logic [CREDIT_BITS-1:0] returned;

    assign returned = credit + CREDIT_BITS'(done_bank[b]);
    assign bank_credit[b] = credit != '0;
    assign bank_margin[b] = credit >= CREDIT_BITS'(3);
    assign bank_credit_next[b] = bank_claim[b] ? (returned >= CREDIT_BITS'(2)) : (returned != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit <= CREDIT_BITS'(BANK_SLOTS);
      end else begin
        credit <= bank_claim[b] ? returned - 1'b1 : returned;
      end
    end

    credit_limit: assert property (@(posedge clk) disable iff (!rst_n || !checked)
      credit <= CREDIT_BITS'(BANK_SLOTS) && !(done_bank[b] && credit == CREDIT_BITS'(BANK_SLOTS)));
    credit_underflow: assert property (@(posedge clk) disable iff (!rst_n || !checked)
      !bank_claim[b] || credit != '0);
  end

  // Reclaim
  logic [CLUSTERS-1:0] idle;
  logic [CLUSTERS-1:0] busy_next;
  logic [CLUSTERS-1:0] free_all;

  pdu_arbiter_reclaim u_reclaim (
    .clk           (clk),
    .rst_n         (rst_n),
    .request       (reclaim_request),
    .cluster_enable(cluster_enable),
    .idle          (idle),
    .busy          (reclaim_busy),
    .busy_next     (busy_next),
    .reclaim       (reclaim),
    .free_all      (free_all)
  );

  // Cluster state
  logic [CLUSTERS-1:0]               eligible;
  logic [CLUSTERS-1:0]               preferred;
  logic [CLUSTERS*OCCUPANCY_BITS-1:0] occupancy;

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    pdu_arbiter_cluster u_cluster (
      .clk             (clk),
      .rst_n           (rst_n),
      .release_valid   (release_valid[c]),
      .release_thread  (release_thread[4*c +: 4]),
      .claim           (claim[c]),
      .claim_taken     (claim_taken),
      .claim_lowest    (claim_lowest),
      .claim_any       (claim_any),
      .done            (done[c]),
      .free_all        (free_all[c]),
      .available       (cluster_enable[c] & ~reclaim_busy[c]),
      .bank_credit     (bank_credit[c / BANK_CLUSTERS]),
      .bank_margin     (bank_margin[c / BANK_CLUSTERS]),
      .bank_credit_next(bank_credit_next[c / BANK_CLUSTERS]),
      .busy_next       (busy_next[c]),
      .eligible        (eligible[c]),
      .preferred       (preferred[c]),
      .occupancy       (occupancy[c*OCCUPANCY_BITS +: OCCUPANCY_BITS]),
      .offered         (offered[c]),
      .claimable       (claimable[c]),
      .lowest_thread   (lowest_thread[c]),
      .idle            (idle[c])
    );
  end

  // Rotating tie-breaks
  // The partition order turns every cycle and the cluster order inside a
  // partition every fourth, so that a run of equal keys visits all clusters.
  logic [PARTITION_BITS+GROUP_INDEX_BITS-1:0] rotate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate <= '0;
    end else begin
      rotate <= rotate + 1'b1;
    end
  end

  // Selection stage 1
  logic [GROUPS-1:0]           partition_valid;
  logic [KEY_BITS-1:0]         partition_key [GROUPS];
  logic [GROUP_CLUSTERS-1:0]   partition_winner [GROUPS];
  logic [GROUP_INDEX_BITS-1:0] partition_index [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_partition
    pdu_arbiter_select u_select (
      .clk      (clk),
      .rst_n    (rst_n),
      .eligible (eligible[g*GROUP_CLUSTERS +: GROUP_CLUSTERS]),
      .preferred(preferred[g*GROUP_CLUSTERS +: GROUP_CLUSTERS]),
      .occupancy(occupancy[g*GROUP_CLUSTERS*OCCUPANCY_BITS +: GROUP_CLUSTERS*OCCUPANCY_BITS]),
      .rotate   (rotate[PARTITION_BITS +: GROUP_INDEX_BITS]),
      .valid    (partition_valid[g]),
      .key      (partition_key[g]),
      .winner   (partition_winner[g]),
      .index    (partition_index[g])
    );
  end

  // Selection stage 2
  logic [GROUPS-1:0]    partition_wins;
  logic [CLUSTERS-1:0]  chosen_next;
  logic [4:0]           chosen_index_next;

  always_comb begin
    for (int i = 0; i < GROUPS; i++) begin
      partition_wins[i] = partition_valid[i];
      for (int j = 0; j < GROUPS; j++) begin
        if (i != j) begin
          logic [PARTITION_BITS-1:0] rank_i;
          logic [PARTITION_BITS-1:0] rank_j;
          rank_i = PARTITION_BITS'(i) - rotate[PARTITION_BITS-1:0];
          rank_j = PARTITION_BITS'(j) - rotate[PARTITION_BITS-1:0];
          partition_wins[i] &= ~partition_valid[j]
                             | (partition_key[i] < partition_key[j])
                             | ((partition_key[i] == partition_key[j]) & (rank_i < rank_j));
        end
      end
    end
  end

  always_comb begin
    chosen_index_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      chosen_next[g*GROUP_CLUSTERS +: GROUP_CLUSTERS] = partition_winner[g] & {GROUP_CLUSTERS{partition_wins[g]}};
      chosen_index_next |= partition_wins[g] ? {PARTITION_BITS'(g), partition_index[g]} : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen <= '0;
    end else begin
      chosen <= chosen_next;
    end
  end

  always_ff @(posedge clk) begin
    chosen_index <= chosen_index_next;
  end

  one_choice: assert property (@(posedge clk) disable iff (!rst_n || !checked)
    (chosen & (chosen - 1'b1)) == '0);

endmodule
