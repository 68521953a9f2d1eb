// Cluster-group partition: eight clusters, two writer banks.
module pdu_group
  import pdu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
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

endmodule
