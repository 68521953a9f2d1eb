// Release forward. We keep a delivered bit per thread of the eight clusters,
// set at the edge after beat 2 of the thread's header was launched and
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
      if (done_valid[b]) begin
        delivered_next[{1'(b), done_cluster[2*b +: 2], done_thread[4*b +: 4]}] = 1'b1;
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

  // A thread is claimed again only after its release
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 2; b++) begin
        assert (!(done_valid[b] && delivered[{1'(b), done_cluster[2*b +: 2], done_thread[4*b +: 4]}]));
      end
    end
  end

endmodule
