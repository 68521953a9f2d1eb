// Release forward. We keep a delivered bit per thread of the eight clusters,
// set two edges after beat 2 of the thread's header was launched and
// cleared by an accepted release or a reclaim. A registered release passes
// to the arbiter only for a delivered thread, and any other is flagged as an
// error, so a stray release can never free a thread whose header is on its way.
module pdu_group_release
  import pdu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Pins
  input  logic [7:0]  cr_valid,
  input  logic [31:0] cr_thread,
  input  logic [7:0]  reclaim,

  // Completions from the writers
  input  logic [1:0]  done_valid,
  input  logic [3:0]  done_cluster,
  input  logic [7:0]  done_thread,

  // To the arbiter
  output logic [7:0]  rel_valid,
  output logic [31:0] rel_thread,
  output logic [7:0]  rel_error
);

  // Input registers
  logic [7:0]  release_valid;
  logic [31:0] release_thread;
  logic [7:0]  reclaim_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= '0;
      reclaim_valid <= '0;
    end
    else begin
      release_valid <= cr_valid;
      reclaim_valid <= reclaim;
    end
  end

  always_ff @(posedge clk) begin
    release_thread <= cr_thread;
  end

  // Check against the delivered bits
  logic [8*THREADS-1:0] delivered;
  logic [7:0]           hit;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      hit[c] = delivered[{3'(c), release_thread[4*c +: 4]}];
    end
  end

  assign rel_valid = release_valid & hit;
  assign rel_error = release_valid & ~hit;
  assign rel_thread = release_thread;

  // Deliveries, one edge after the writers report them
  // Beat 2 launched at edge j is seen by the cluster at j+1, so the earliest
  // release that answers it is sampled here at j+2. A release sampled at j+1
  // was sent before the cluster had the header and must be refused.
  logic [1:0] deliver_valid;
  logic [3:0] deliver_cluster;
  logic [7:0] deliver_thread;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deliver_valid <= '0;
    end
    else begin
      deliver_valid <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    deliver_cluster <= done_cluster;
    deliver_thread <= done_thread;
  end

  // Delivered bits
  // A new delivery is applied after the clears, so it wins if both ever meet.
  logic [8*THREADS-1:0] delivered_next;

  always_comb begin
    delivered_next = delivered;
    for (int c = 0; c < 8; c++) begin
      if (reclaim_valid[c]) begin
        delivered_next[THREADS*c +: THREADS] = '0;
      end
      if (rel_valid[c]) begin
        delivered_next[{3'(c), release_thread[4*c +: 4]}] = 1'b0;
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (deliver_valid[b]) begin
        delivered_next[{1'(b), deliver_cluster[2*b +: 2], deliver_thread[4*b +: 4]}] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivered <= '0;
    end
    else begin
      delivered <= delivered_next;
    end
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

  // A thread is claimed again only after its release
  always_ff @(posedge clk) begin
    if (rst_n && checked) begin
      for (int b = 0; b < 2; b++) begin
        assert (!(deliver_valid[b] && delivered[{1'(b), deliver_cluster[2*b +: 2], deliver_thread[4*b +: 4]}]));
      end
    end
  end

endmodule
