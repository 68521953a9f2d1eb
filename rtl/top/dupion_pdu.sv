// Dupion-PDU top level: ingress, arbiter and header path on the spine,
// register file by the AXI4-Lite port, and four cluster-group partitions.
module dupion_pdu
  import pdu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          axi_clk,
  input  logic          axi_rst_n,

  // Ingress
  input  logic [511:0]  rx_tdata,
  input  logic [63:0]   rx_tkeep,
  input  logic          rx_tlast,
  input  logic [39:0]   rx_tuser,
  input  logic          rx_tvalid,
  output logic          rx_tready,

  // Body to the packet buffer
  output logic [511:0]  body_tdata,
  output logic [63:0]   body_tkeep,
  output logic          body_tlast,
  output logic [23:0]   body_tuser,
  output logic          body_tvalid,
  input  logic          body_tready,

  // Cluster writes and releases, cluster c on bits of index c
  output logic [31:0]   cw_valid,
  output logic [191:0]  cw_addr,
  output logic [8191:0] cw_data,
  input  logic [31:0]   cr_valid,
  input  logic [127:0]  cr_thread,

  // Configuration
  input  logic [11:0]   s_axil_awaddr,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  output logic [1:0]    s_axil_bresp,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  input  logic [11:0]   s_axil_araddr,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,

  // Scan, chains 8g..8g+7 in partition g, 32..39 at the top
  input  logic          scan_en,
  input  logic [39:0]   scan_in,
  output logic [39:0]   scan_out
);

  // Resets
  logic core_rst_n;
  logic core_rst_early_n;
  logic axi_sync_rst_n;
  logic axi_rst_early_n;

  pdu_reset_sync u_core_reset (
    .clk      (clk),
    .raw_rst_n(rst_n),
    .early_n  (core_rst_early_n),
    .rst_n    (core_rst_n)
  );

  pdu_reset_sync u_axi_reset (
    .clk      (axi_clk),
    .raw_rst_n(axi_rst_n),
    .early_n  (axi_rst_early_n),
    .rst_n    (axi_sync_rst_n)
  );

  // Ingress and body
  logic         head_valid;
  logic [511:0] head_data;
  logic [39:0]  head_user;
  logic         admit;
  logic         init_busy;

  pdu_ingress u_ingress (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rst_early_n(core_rst_early_n),
    .init_busy  (init_busy),
    .rx_tdata   (rx_tdata),
    .rx_tkeep   (rx_tkeep),
    .rx_tlast   (rx_tlast),
    .rx_tuser   (rx_tuser),
    .rx_tvalid  (rx_tvalid),
    .rx_tready  (rx_tready),
    .body_tdata (body_tdata),
    .body_tkeep (body_tkeep),
    .body_tlast (body_tlast),
    .body_tuser (body_tuser),
    .body_tvalid(body_tvalid),
    .body_tready(body_tready),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_user  (head_user),
    .admit      (admit)
  );

  // Returns from the partitions
  logic [31:0]  rel_valid;
  logic [127:0] rel_thread;
  logic [31:0]  rel_error;
  logic [7:0]   done_valid;
  logic [15:0]  done_cluster;
  logic [31:0]  reclaim;

  // Configuration in the core domain
  logic        dispatch_enable;
  logic [31:0] cluster_enable;
  logic [31:0] reclaim_request;
  logic [31:0] reclaim_busy;
  logic [31:0] hash_seed;
  logic        seq_clear;
  logic        clear_busy;
  logic        admit_block;

  // Thread claim
  logic        claim_valid;
  logic [4:0]  claim_cluster;
  logic [3:0]  claim_thread;
  logic [31:0] claim_order;

  pdu_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (core_rst_n),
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

  // Parse, hash, sequence and the header bus register at the hub
  logic [3:0]   hb_valid;
  logic [2:0]   hb_cluster;
  logic [3:0]   hb_thread;
  logic [511:0] hb_header;
  logic [127:0] hb_meta;

  pdu_header_path u_header (
    .clk          (clk),
    .rst_n        (core_rst_n),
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

  // Register file and counters
  pdu_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_sync_rst_n),
    .axi_rst_early_n(axi_rst_early_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .dispatch_enable(dispatch_enable),
    .cluster_enable (cluster_enable),
    .reclaim_request(reclaim_request),
    .reclaim_busy   (reclaim_busy),
    .hash_seed      (hash_seed),
    .seq_clear      (seq_clear),
    .clear_busy     (clear_busy),
    .admit          (admit),
    .done_valid     (done_valid),
    .rel_valid      (rel_valid),
    .rel_error      (rel_error)
  );

  // Top's own scan chains are stitched after placement
  assign scan_out[39:32] = '0;

  // Cluster-group partitions
  pdu_group u_group0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0]),
    .hb_valid    (hb_valid[0]),
    .hb_cluster  (hb_cluster),
    .hb_thread   (hb_thread),
    .hb_header   (hb_header),
    .hb_meta     (hb_meta),
    .reclaim     (reclaim[7:0]),
    .cw_valid    (cw_valid[7:0]),
    .cw_addr     (cw_addr[47:0]),
    .cw_data     (cw_data[2047:0]),
    .cr_valid    (cr_valid[7:0]),
    .cr_thread   (cr_thread[31:0]),
    .rel_valid   (rel_valid[7:0]),
    .rel_thread  (rel_thread[31:0]),
    .rel_error   (rel_error[7:0]),
    .done_valid  (done_valid[1:0]),
    .done_cluster(done_cluster[3:0])
  );

  pdu_group u_group1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8]),
    .hb_valid    (hb_valid[1]),
    .hb_cluster  (hb_cluster),
    .hb_thread   (hb_thread),
    .hb_header   (hb_header),
    .hb_meta     (hb_meta),
    .reclaim     (reclaim[15:8]),
    .cw_valid    (cw_valid[15:8]),
    .cw_addr     (cw_addr[95:48]),
    .cw_data     (cw_data[4095:2048]),
    .cr_valid    (cr_valid[15:8]),
    .cr_thread   (cr_thread[63:32]),
    .rel_valid   (rel_valid[15:8]),
    .rel_thread  (rel_thread[63:32]),
    .rel_error   (rel_error[15:8]),
    .done_valid  (done_valid[3:2]),
    .done_cluster(done_cluster[7:4])
  );

  pdu_group u_group2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16]),
    .hb_valid    (hb_valid[2]),
    .hb_cluster  (hb_cluster),
    .hb_thread   (hb_thread),
    .hb_header   (hb_header),
    .hb_meta     (hb_meta),
    .reclaim     (reclaim[23:16]),
    .cw_valid    (cw_valid[23:16]),
    .cw_addr     (cw_addr[143:96]),
    .cw_data     (cw_data[6143:4096]),
    .cr_valid    (cr_valid[23:16]),
    .cr_thread   (cr_thread[95:64]),
    .rel_valid   (rel_valid[23:16]),
    .rel_thread  (rel_thread[95:64]),
    .rel_error   (rel_error[23:16]),
    .done_valid  (done_valid[5:4]),
    .done_cluster(done_cluster[11:8])
  );

  pdu_group u_group3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24]),
    .hb_valid    (hb_valid[3]),
    .hb_cluster  (hb_cluster),
    .hb_thread   (hb_thread),
    .hb_header   (hb_header),
    .hb_meta     (hb_meta),
    .reclaim     (reclaim[31:24]),
    .cw_valid    (cw_valid[31:24]),
    .cw_addr     (cw_addr[191:144]),
    .cw_data     (cw_data[8191:6144]),
    .cr_valid    (cr_valid[31:24]),
    .cr_thread   (cr_thread[127:96]),
    .rel_valid   (rel_valid[31:24]),
    .rel_thread  (rel_thread[127:96]),
    .rel_error   (rel_error[31:24]),
    .done_valid  (done_valid[7:6]),
    .done_cluster(done_cluster[15:12])
  );

endmodule
