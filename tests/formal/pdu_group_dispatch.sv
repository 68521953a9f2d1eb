// Headers in against beats 2 out, per cluster of the partition
module pdu_group_dispatch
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

  localparam int COUNT_BITS = 8;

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
  // The partition resets from its own register of rst_n, which has no
  // initial value, so the flag watches that register.
  logic checked;

  initial checked = 1'b0;

  always_ff @(posedge clk) begin
    if (!u_group.group_rst_n) begin
      checked <= 1'b1;
    end
  end

  // Headers of each cluster that came in and have not yet left as beat 2
  // The input register drops a header at the edge that resets it, so the
  // count follows the same reset.
  for (genvar c = 0; c < GROUP_CLUSTERS; c++) begin : g_cluster
    localparam int BANK = c / BANK_CLUSTERS;
    localparam int POSITION = c % BANK_CLUSTERS;

    logic                  header_in;
    logic                  beat_out;
    logic [COUNT_BITS-1:0] outstanding;

    assign header_in = hb_valid && hb_cluster == 3'(c);
    assign beat_out = cw_valid[c] && cw_addr[6*c +: 2] == 2'd2;

    always_ff @(posedge clk) begin
      if (!u_group.group_rst_n) begin
        outstanding <= '0;
      end else begin
        outstanding <= outstanding + COUNT_BITS'(header_in) - COUNT_BITS'(beat_out);
      end
    end

    // The top's credits keep each cluster's headers between claim and done
    // report to the queue depth, and a done report comes with beat 2.
    always_comb begin
      if (checked) begin
        queue_room: assume (!header_in || outstanding < COUNT_BITS'(QUEUE_DEPTH));
      end
    end

    // Where the cluster's headers are
    logic [COUNT_BITS-1:0] in_register;
    logic [COUNT_BITS-1:0] in_queue;
    logic [COUNT_BITS-1:0] in_writer;
    logic [COUNT_BITS-1:0] in_read;
    logic [COUNT_BITS-1:0] at_port;

    assign in_register = COUNT_BITS'(u_group.header_valid && u_group.header_cluster == 3'(c));
    assign in_queue = COUNT_BITS'(u_group.g_queues[c].u_queue.count);
    assign in_writer = COUNT_BITS'(u_group.g_writers[BANK].u_writer.phase != 2'd0
                                   && u_group.g_writers[BANK].u_writer.cluster == 2'(POSITION));
    assign in_read = COUNT_BITS'(u_group.g_writers[BANK].u_writer.read_valid
                                 && u_group.g_writers[BANK].u_writer.read_beat == 2'd2
                                 && u_group.g_writers[BANK].u_writer.read_cluster == 2'(POSITION));
    assign at_port = COUNT_BITS'(beat_out);

    // Target
    // A beat 2 at the cluster's port always closes a header that came in for
    // that cluster.
    always_comb begin
      if (checked) begin
        beat_has_header: assert (!beat_out || outstanding != '0);
      end
    end

    // Strengthening
    // The planted fault's run leaves it out, so that only the target can
    // fail there.
`ifndef TARGET_ONLY
    always_comb begin
      if (checked) begin
        header_places: assert (outstanding == in_register + in_queue + in_writer + in_read + at_port);
        queue_depth: assert (in_queue <= COUNT_BITS'(QUEUE_DEPTH));
      end
    end
`endif
  end

  // Writer phases
`ifndef TARGET_ONLY
  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_comb begin
      if (checked) begin
        phase_known: assert (u_group.g_writers[b].u_writer.phase != 2'd3);
        third_read_after_phase: assert (u_group.g_writers[b].u_writer.phase == 2'd0
                                        || !(u_group.g_writers[b].u_writer.read_valid
                                             && u_group.g_writers[b].u_writer.read_beat == 2'd2));
        staged_queued: assert (!u_group.g_writers[b].u_writer.staged
                               || u_group.g_writers[b].u_writer.queue_ready[u_group.g_writers[b].u_writer.staged_cluster]
                               || (u_group.g_writers[b].u_writer.phase == 2'd1
                                   && u_group.g_writers[b].u_writer.from_stage
                                   && u_group.g_writers[b].u_writer.cluster
                                      == u_group.g_writers[b].u_writer.staged_cluster));
      end
    end
  end
`endif

endmodule
