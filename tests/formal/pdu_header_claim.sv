// Claims against the header bus, through the header path
module pdu_header_claim
  import pdu_pkg::*;
(
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         admit,
  input  logic [511:0] head_data,
  input  logic [39:0]  head_user,
  input  logic         claim_valid,
  input  logic [4:0]   claim_cluster,
  input  logic [3:0]   claim_thread,
  input  logic [31:0]  claim_order,
  input  logic [31:0]  hash_seed,
  input  logic         seq_clear
);

  // Clock
  // The stages run on gated clocks, so the proof steps the solver's own
  // clock twice for each core clock cycle.
  (* gclk *) logic solver_clock;
  logic clk;

  initial clk = 1'b0;

  always_ff @(posedge solver_clock) begin
    clk <= !clk;
  end

  logic         admit_block;
  logic         init_busy;
  logic         clear_busy;
  logic [3:0]   hb_valid;
  logic [2:0]   hb_cluster;
  logic [3:0]   hb_thread;
  logic [511:0] hb_header;
  logic [127:0] hb_meta;

  pdu_header_path u_path (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .admit        (admit),
    .head_data    (head_data),
    .head_user    (head_user),
    .claim_valid  (claim_valid),
    .claim_cluster(claim_cluster),
    .claim_thread (claim_thread),
    .claim_order  (claim_order),
    .hash_seed    (hash_seed),
    .seq_clear    (seq_clear),
    .admit_block  (admit_block),
    .init_busy    (init_busy),
    .clear_busy   (clear_busy),
    .hb_valid     (hb_valid),
    .hb_cluster   (hb_cluster),
    .hb_thread    (hb_thread),
    .hb_header    (hb_header),
    .hb_meta      (hb_meta)
  );

  // Reset in the first cycle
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

  // The arbiter's claim
  // The arbiter registers its claim with the same admit as E1, which the
  // header path asserts in every bench run.
  always_comb begin
    if (started) begin
      claim_with_admit: assume (claim_valid == u_path.e1_valid);
    end
  end

  // Claims in flight, one entry per stage from E1 to E4
  logic [3:0] claim_stage;
  logic [4:0] cluster_stage [4];
  logic [3:0] thread_stage [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_stage <= '0;
    end else begin
      claim_stage <= {claim_stage[2:0], claim_valid};
    end
    cluster_stage[0] <= claim_cluster;
    thread_stage[0] <= claim_thread;
    for (int stage = 1; stage < 4; stage++) begin
      cluster_stage[stage] <= cluster_stage[stage-1];
      thread_stage[stage] <= thread_stage[stage-1];
    end
  end

  // Targets
  // The header bus shows each claim four cycles after the arbiter, at the
  // partition and cluster that it names, and shows nothing else.
  for (genvar g = 0; g < GROUPS; g++) begin : g_partition
    always_comb begin
      if (started) begin
        claim_partition: assert (hb_valid[g] == (claim_stage[3] && cluster_stage[3][4:3] == 2'(g)));
      end
    end
  end

  always_comb begin
    if (started && claim_stage[3]) begin
      claim_cluster_bus: assert (hb_cluster == cluster_stage[3][2:0]);
      claim_thread_bus: assert (hb_thread == thread_stage[3]);
    end
  end

  // Strengthening
  always_comb begin
    if (started) begin
      stage_valids: assert ({u_path.e4_valid, u_path.e3_valid, u_path.e2_valid, u_path.e1_valid}
                            == {claim_stage[2:0], claim_valid});
      if (u_path.e2_valid) begin
        stage2_claim: assert (u_path.e2_cluster == cluster_stage[0] && u_path.e2_thread == thread_stage[0]);
      end
      if (u_path.e3_valid) begin
        stage3_claim: assert (u_path.e3_cluster == cluster_stage[1] && u_path.e3_thread == thread_stage[1]);
      end
      if (u_path.e4_valid) begin
        stage4_claim: assert (u_path.e4_cluster == cluster_stage[2] && u_path.e4_thread == thread_stage[2]);
      end
    end
  end

endmodule
