// Done reports of the partition against beat 2 at its cluster write ports
module pdu_group_done
  import pdu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  input  logic         hb_valid,
  input  logic [2:0]   hb_cluster,
  input  logic [3:0]   hb_thread,
  input  logic [511:0] hb_header,
  input  logic [127:0] hb_meta,
  input  logic [7:0]   reclaim,
  input  logic [7:0]   cr_valid,
  input  logic [31:0]  cr_thread
);

  logic [7:0]    scan_out;
  logic [7:0]    cw_valid;
  logic [47:0]   cw_addr;
  logic [2047:0] cw_data;
  logic [7:0]    rel_valid;
  logic [31:0]   rel_thread;
  logic [7:0]    rel_error;
  logic [1:0]    done_valid;
  logic [3:0]    done_cluster;

  pdu_group u_group (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .hb_valid    (hb_valid),
    .hb_cluster  (hb_cluster),
    .hb_thread   (hb_thread),
    .hb_header   (hb_header),
    .hb_meta     (hb_meta),
    .reclaim     (reclaim),
    .cw_valid    (cw_valid),
    .cw_addr     (cw_addr),
    .cw_data     (cw_data),
    .cr_valid    (cr_valid),
    .cr_thread   (cr_thread),
    .rel_valid   (rel_valid),
    .rel_thread  (rel_thread),
    .rel_error   (rel_error),
    .done_valid  (done_valid),
    .done_cluster(done_cluster)
  );

  // Reset in the first cycle
  // The reset may be asserted again at any later cycle.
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

  // Checks start after the partition's first reset
  // The partition resets from its own register of rst_n, so its logic is
  // reset only at the edge after that register shows the reset. The register
  // has no initial value either, which is why the flag watches it and not rst_n.
  logic checked;

  initial checked = 1'b0;

  always_ff @(posedge clk) begin
    if (!u_group.group_rst_n) begin
      checked <= 1'b1;
    end
  end

  // Done report and beat 2, per cluster
  // Both are loaded at the same edge, from the writer's read in flight, so
  // they must show in the same cycle. Across the four positions of a bank
  // this also gives at most one beat 2 per bank and cycle.
  for (genvar c = 0; c < GROUP_CLUSTERS; c++) begin : g_cluster
    localparam int BANK = c / BANK_CLUSTERS;
    localparam int POSITION = c % BANK_CLUSTERS;

    logic done_seen;
    logic beat_seen;

    assign done_seen = done_valid[BANK] && done_cluster[2*BANK +: 2] == 2'(POSITION);
    assign beat_seen = cw_valid[c] && cw_addr[6*c +: 2] == 2'd2;

    always_comb begin
      if (checked) begin
        done_beat: assert (done_seen == beat_seen);
      end
    end
  end

endmodule
