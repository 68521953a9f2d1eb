// Cluster-group partition: eight clusters, two writer banks. A header from
// the hub takes a free slot of its bank's header store and is queued for its
// cluster, and the bank's writer sends it to the cluster as three beats.
// Releases from the clusters reach the arbiter only for delivered threads.
module pdu_group
  import pdu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  // Chains are stitched after placement, so scan_in has no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out,

  // Header bus from the hub
  input  logic          hb_valid,
  input  logic [2:0]    hb_cluster,
  input  logic [3:0]    hb_thread,
  input  logic [511:0]  hb_header,
  input  logic [127:0]  hb_meta,

  // Thread reclaim, one pulse per cluster
  input  logic [7:0]    reclaim,

  // Cluster writes and releases
  output logic [7:0]    cw_valid,
  output logic [47:0]   cw_addr,
  output logic [2047:0] cw_data,
  input  logic [7:0]    cr_valid,
  input  logic [31:0]   cr_thread,

  // Returns to the arbiter
  output logic [7:0]    rel_valid,
  output logic [31:0]   rel_thread,
  output logic [7:0]    rel_error,
  output logic [1:0]    done_valid,
  output logic [3:0]    done_cluster
);

  // Partition reset register
  logic group_rst_n;

  always_ff @(posedge clk) begin
    group_rst_n <= rst_n;
  end

  // Chains stitched after placement
  assign scan_out = '0;

  // Header bus input register
  logic         header_valid;
  logic [2:0]   header_cluster;
  logic [3:0]   header_thread;
  logic [511:0] header;
  logic [127:0] meta;

  always_ff @(posedge clk) begin
    if (!group_rst_n) begin
      header_valid <= 1'b0;
    end
    else begin
      header_valid <= hb_valid;
    end
  end

  always_ff @(posedge clk) begin
    header_cluster <= hb_cluster;
    header_thread <= hb_thread;
    header <= hb_header;
    meta <= hb_meta;
  end

  // Slot allocators
  logic [1:0]      allocate;
  logic [1:0][5:0] allocate_slot;
  logic [1:0]      return_valid;
  logic [1:0][5:0] return_slot;
  logic [5:0]      header_slot;

  for (genvar b = 0; b < 2; b++) begin : g_slots
    assign allocate[b] = header_valid && (header_cluster[2] == 1'(b));

    pdu_group_slots u_slots (
      .clk          (clk),
      .rst_n        (group_rst_n),
      .allocate     (allocate[b]),
      .allocate_slot(allocate_slot[b]),
      .return_valid (return_valid[b]),
      .return_slot  (return_slot[b])
    );
  end

  assign header_slot = allocate_slot[header_cluster[2]];

  // Dispatch queues
  logic [7:0]      queue_ready;
  logic [7:0]      queue_pop;
  logic [7:0][5:0] queue_slot;
  logic [7:0][3:0] queue_thread;

  for (genvar c = 0; c < GROUP_CLUSTERS; c++) begin : g_queues
    pdu_group_queue u_queue (
      .clk        (clk),
      .rst_n      (group_rst_n),
      .push       (header_valid && (header_cluster == 3'(c))),
      .push_slot  (header_slot),
      .push_thread(header_thread),
      .pop        (queue_pop[c]),
      .ready      (queue_ready[c]),
      .head_slot  (queue_slot[c]),
      .head_thread(queue_thread[c])
    );
  end

  // Metadata store, row {bank, slot}
  // The read port is shared, with the tie going to each writer in turn.
  logic [1:0]      meta_request;
  logic [1:0]      meta_grant;
  logic [1:0][5:0] meta_slot;
  logic            meta_turn;
  logic [127:0]    meta_data;

  assign meta_grant[0] = meta_request[0] && (!meta_request[1] || !meta_turn);
  assign meta_grant[1] = meta_request[1] && (!meta_request[0] || meta_turn);

  always_ff @(posedge clk) begin
    if (!group_rst_n) begin
      meta_turn <= 1'b0;
    end
    else if (&meta_request) begin
      meta_turn <= !meta_turn;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_meta
    pdu_ram_128x64 u_meta (
      .clk         (clk),
      .read_enable (|meta_grant),
      .read_row    ({meta_grant[1], meta_grant[1] ? meta_slot[1] : meta_slot[0]}),
      .read_data   (meta_data[64*half +: 64]),
      .write_enable(header_valid),
      .write_row   ({header_cluster[2], header_slot}),
      .write_data  (meta[64*half +: 64])
    );
  end

  // Writer banks
  logic [1:0]        beat_valid;
  logic [1:0][1:0]   beat_cluster;
  logic [1:0][3:0]   beat_thread;
  logic [1:0][1:0]   beat_index;
  logic [1:0][255:0] beat_data;
  logic [7:0]        done_thread;

  for (genvar b = 0; b < 2; b++) begin : g_writers
    pdu_group_writer u_writer (
      .clk           (clk),
      .rst_n         (group_rst_n),
      .scan_en       (scan_en),
      .header_write  (allocate[b]),
      .header_cluster(header_cluster[1:0]),
      .header_slot   (allocate_slot[b]),
      .header        (header),
      .queue_ready   (queue_ready[4*b +: 4]),
      .queue_slot    (queue_slot[4*b +: 4]),
      .queue_thread  (queue_thread[4*b +: 4]),
      .queue_pop     (queue_pop[4*b +: 4]),
      .meta_request  (meta_request[b]),
      .meta_slot     (meta_slot[b]),
      .meta_grant    (meta_grant[b]),
      .meta_data     (meta_data),
      .beat_valid    (beat_valid[b]),
      .beat_cluster  (beat_cluster[b]),
      .beat_thread   (beat_thread[b]),
      .beat_index    (beat_index[b]),
      .beat_data     (beat_data[b]),
      .return_valid  (return_valid[b]),
      .return_slot   (return_slot[b]),
      .done_valid    (done_valid[b]),
      .done_cluster  (done_cluster[2*b +: 2]),
      .done_thread   (done_thread[4*b +: 4])
    );
  end

  // Cluster write ports
  for (genvar c = 0; c < GROUP_CLUSTERS; c++) begin : g_outputs
    pdu_group_outputs u_outputs (
      .clk     (clk),
      .rst_n   (group_rst_n),
      .scan_en (scan_en),
      .load    (beat_valid[c / BANK_CLUSTERS] && (beat_cluster[c / BANK_CLUSTERS] == 2'(c % BANK_CLUSTERS))),
      .thread  (beat_thread[c / BANK_CLUSTERS]),
      .beat    (beat_index[c / BANK_CLUSTERS]),
      .data    (beat_data[c / BANK_CLUSTERS]),
      .cw_valid(cw_valid[c]),
      .cw_addr (cw_addr[6*c +: 6]),
      .cw_data (cw_data[256*c +: 256])
    );
  end

  // Releases and reclaim
  pdu_group_release u_release (
    .clk         (clk),
    .rst_n       (group_rst_n),
    .cr_valid    (cr_valid),
    .cr_thread   (cr_thread),
    .reclaim     (reclaim),
    .done_valid  (done_valid),
    .done_cluster(done_cluster),
    .done_thread (done_thread),
    .rel_valid   (rel_valid),
    .rel_thread  (rel_thread),
    .rel_error   (rel_error)
  );

endmodule
