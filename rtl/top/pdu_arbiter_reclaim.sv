// Thread reclaim, one shared sequencer serving the clusters one at a time.
// A request is taken only for a disabled cluster and stays pending in busy.
// We wait for the cluster's occupancy to reach zero, pulse reclaim so that the
// partition forgets the delivered threads, let the release pipeline empty and
// then free the whole map.
module pdu_arbiter_reclaim
  import pdu_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(CLUSTERS)
)
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [CLUSTERS-1:0] request,
  input  logic [CLUSTERS-1:0] cluster_enable,
  input  logic [CLUSTERS-1:0] idle,
  output logic [CLUSTERS-1:0] busy,
  output logic [CLUSTERS-1:0] busy_next,
  output logic [CLUSTERS-1:0] reclaim,
  output logic [CLUSTERS-1:0] free_all
);

  // A release accepted by the partition at the edge that clears its
  // delivered bits (at most two edges after the pulse) reaches the map two
  // edges later. Six cycles after the pulse covers it with margin.
  localparam int SETTLE_CYCLES = 6;

  typedef enum logic [1:0] {
    WAIT_REQUEST,
    WAIT_IDLE,
    SETTLE
  } reclaim_state_t;

  reclaim_state_t          state;
  logic [INDEX_BITS-1:0]   current;
  logic [2:0]              count;

  // Lowest pending cluster
  logic [INDEX_BITS-1:0] pending_index;

  always_comb begin
    pending_index = '0;
    for (int c = CLUSTERS - 1; c >= 0; c--) begin
      if (busy[c]) begin
        pending_index = INDEX_BITS'(c);
      end
    end
  end

  logic current_idle;
  logic finish;

  assign current_idle = idle[current];
  assign finish = (state == SETTLE) && (count == '0);

  always_comb begin
    free_all = '0;
    free_all[current] = finish;
  end

  assign busy_next = (busy | (request & ~cluster_enable)) & ~free_all;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_REQUEST;
      current <= '0;
      count <= '0;
      busy <= '0;
      reclaim <= '0;
    end else begin
      busy <= busy_next;
      reclaim <= '0;
      case (state)
        WAIT_REQUEST: begin
          current <= pending_index;
          if (|busy) begin
            state <= WAIT_IDLE;
          end
        end
        WAIT_IDLE: begin
          count <= 3'(SETTLE_CYCLES);
          if (current_idle) begin
            reclaim[current] <= 1'b1;
            state <= SETTLE;
          end
        end
        SETTLE: begin
          count <= count - 1'b1;
          if (finish) begin
            state <= WAIT_REQUEST;
          end
        end
        default: begin
          state <= WAIT_REQUEST;
        end
      endcase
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

  current_is_pending: assert property (@(posedge clk) disable iff (!rst_n || !checked)
    state == WAIT_REQUEST || busy[current]);

endmodule
