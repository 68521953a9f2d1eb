// Slot credit and occupancy invariants of the arbiter from reset
module pdu_arbiter_credit
  import pdu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  head_valid,
  input  logic                  admit_block,
  input  logic                  dispatch_enable,
  input  logic [CLUSTERS-1:0]   cluster_enable,
  input  logic [CLUSTERS-1:0]   reclaim_request,
  input  logic [CLUSTERS-1:0]   rel_valid,
  input  logic [4*CLUSTERS-1:0] rel_thread,
  input  logic [BANKS-1:0]      done_valid,
  input  logic [2*BANKS-1:0]    done_cluster
);

  localparam int OCCUPANCY_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int COUNT_BITS = 8;

  // Reclaim sequencer states, in the order of its enum
  localparam logic [1:0] RECLAIM_WAIT_REQUEST = 2'd0;
  localparam logic [1:0] RECLAIM_SETTLE = 2'd2;

  logic                  admit;
  logic                  claim_valid;
  logic [4:0]            claim_cluster;
  logic [3:0]            claim_thread;
  logic [31:0]           claim_order;
  logic [CLUSTERS-1:0]   reclaim_busy;
  logic [CLUSTERS-1:0]   reclaim;

  pdu_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_valid     (head_valid),
    .admit_block    (admit_block),
    .dispatch_enable(dispatch_enable),
    .admit          (admit),
    .claim_valid    (claim_valid),
    .claim_cluster  (claim_cluster),
    .claim_thread   (claim_thread),
    .claim_order    (claim_order),
    .cluster_enable (cluster_enable),
    .reclaim_request(reclaim_request),
    .reclaim_busy   (reclaim_busy),
    .reclaim        (reclaim),
    .rel_valid      (rel_valid),
    .rel_thread     (rel_thread),
    .done_valid     (done_valid),
    .done_cluster   (done_cluster)
  );

  // Reset in the first cycle
  // The reset may be asserted again at any later cycle. Checks start in the
  // second cycle, because the first has the state before any reset.
  logic started;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      first_cycle_reset: assume (!rst_n);
    end
  end

  // Headers claimed and not yet reported written, per cluster
  // A claim counts from the cycle in which claim_valid shows it. A report
  // may come in that same cycle, earlier than any partition can send one,
  // so every real latency is covered.
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    localparam int BANK = c / BANK_CLUSTERS;
    localparam int POSITION = c % BANK_CLUSTERS;

    logic                      claim_seen;
    logic                      done_seen;
    logic [COUNT_BITS-1:0]     outstanding;
    logic [COUNT_BITS-1:0]     pending;
    logic [OCCUPANCY_BITS-1:0] occupancy;
    logic                      credit_left;

    assign claim_seen = claim_valid && claim_cluster == 5'(c);
    assign done_seen = done_valid[BANK] && done_cluster[2*BANK +: 2] == 2'(POSITION);
    assign pending = outstanding + COUNT_BITS'(claim_seen);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding <= '0;
      end else begin
        outstanding <= pending - COUNT_BITS'(done_seen);
      end
    end

    always_comb begin
      if (rst_n) begin
        done_claimed: assume (!done_seen || pending != '0);
      end
    end

    assign occupancy = u_arbiter.g_cluster[c].u_cluster.occupancy;
    assign credit_left = u_arbiter.g_bank[BANK].credit != '0;

    // Targets
    always_comb begin
      if (started) begin
        occupancy_limit: assert (occupancy <= OCCUPANCY_BITS'(QUEUE_DEPTH));
        margin_credit: assert (!(occupancy <= OCCUPANCY_BITS'(QUEUE_DEPTH - 3))
                               || u_arbiter.g_cluster[c].u_cluster.bank_margin);
        room_credit: assert (!(occupancy < OCCUPANCY_BITS'(QUEUE_DEPTH))
                             || u_arbiter.g_cluster[c].u_cluster.bank_credit);
      end
    end

    // Strengthening
    // The occupancy is the environment's count plus the claim on its way
    // out and the report in the arbiter's return register. The sum is one
    // bit wider than the count so that it cannot wrap.
    always_comb begin
      if (started) begin
        occupancy_count: assert ((COUNT_BITS+1)'(occupancy)
                                 == (COUNT_BITS+1)'(pending) + (COUNT_BITS+1)'(u_arbiter.done[c]));
        claimable_room: assert (!u_arbiter.claimable[c]
                                || (occupancy < OCCUPANCY_BITS'(QUEUE_DEPTH) && credit_left));
        reclaim_not_claimable: assert (!reclaim_busy[c] || !u_arbiter.claimable[c]);
        reclaim_pending: assert (u_arbiter.u_reclaim.state == RECLAIM_WAIT_REQUEST
                                 || u_arbiter.u_reclaim.current != 5'(c) || reclaim_busy[c]);
        reclaim_idle: assert (u_arbiter.u_reclaim.state != RECLAIM_SETTLE
                              || u_arbiter.u_reclaim.current != 5'(c) || occupancy == '0);
      end
    end
  end

  // Credit and occupancies of each bank
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [COUNT_BITS-1:0] total;

    assign total = COUNT_BITS'(u_arbiter.g_bank[b].credit)
                 + COUNT_BITS'(g_cluster[BANK_CLUSTERS*b].occupancy)
                 + COUNT_BITS'(g_cluster[BANK_CLUSTERS*b+1].occupancy)
                 + COUNT_BITS'(g_cluster[BANK_CLUSTERS*b+2].occupancy)
                 + COUNT_BITS'(g_cluster[BANK_CLUSTERS*b+3].occupancy);

    always_comb begin
      if (started) begin
        credit_total: assert (total == COUNT_BITS'(BANK_SLOTS));
      end
    end
  end

  // One claimed cluster at a time
  for (genvar g = 0; g < GROUPS; g++) begin : g_partition
    always_comb begin
      if (started) begin
        partition_winner: assert (u_arbiter.partition_winner[g] == '0
                                  || u_arbiter.partition_winner[g]
                                     == GROUP_CLUSTERS'(1) << u_arbiter.partition_index[g]);
      end
    end
  end

  always_comb begin
    if (started) begin
      chosen_one: assert (u_arbiter.chosen == '0
                          || u_arbiter.chosen == CLUSTERS'(1) << u_arbiter.chosen_index);
    end
  end

endmodule
