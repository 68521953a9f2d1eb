// First selection stage: the least-loaded eligible cluster of one partition
module pdu_arbiter_select
  import pdu_pkg::*;
#(
  localparam int OCCUPANCY_BITS = $clog2(QUEUE_DEPTH + 1),
  localparam int INDEX_BITS = $clog2(GROUP_CLUSTERS)
)
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic [GROUP_CLUSTERS-1:0]                eligible,
  input  logic [GROUP_CLUSTERS-1:0]                preferred,
  input  logic [GROUP_CLUSTERS*OCCUPANCY_BITS-1:0] occupancy,
  input  logic [INDEX_BITS-1:0]                    rotate,
  output logic                                     valid,
  output logic [OCCUPANCY_BITS:0]                  key,
  output logic [GROUP_CLUSTERS-1:0]                winner,
  output logic [INDEX_BITS-1:0]                    index
);

  // Sort keys, preferred clusters first
  logic [OCCUPANCY_BITS:0] keys [GROUP_CLUSTERS];

  always_comb begin
    for (int i = 0; i < GROUP_CLUSTERS; i++) begin
      keys[i] = {~preferred[i], occupancy[i*OCCUPANCY_BITS +: OCCUPANCY_BITS]};
    end
  end

  // Pairwise order
  // Every pair is compared at once rather than in a tree of two-input
  // stages, which would put three compare-and-select steps in series.
  // The rank after the rotation makes the order strict, so one compare
  // serves both directions of a pair.
  logic [GROUP_CLUSTERS-1:0] ahead [GROUP_CLUSTERS];

  always_comb begin
    for (int i = 0; i < GROUP_CLUSTERS; i++) begin
      ahead[i] = '0;
    end
    for (int i = 0; i < GROUP_CLUSTERS; i++) begin
      for (int j = 0; j < GROUP_CLUSTERS; j++) begin
        if (j > i) begin
          logic [INDEX_BITS-1:0] rank_i;
          logic [INDEX_BITS-1:0] rank_j;
          rank_i = INDEX_BITS'(i) - rotate;
          rank_j = INDEX_BITS'(j) - rotate;
          ahead[i][j] = {keys[i], rank_i} < {keys[j], rank_j};
          ahead[j][i] = ~ahead[i][j];
        end
      end
    end
  end

  logic [GROUP_CLUSTERS-1:0] wins;

  always_comb begin
    for (int i = 0; i < GROUP_CLUSTERS; i++) begin
      wins[i] = eligible[i];
      for (int j = 0; j < GROUP_CLUSTERS; j++) begin
        if (i != j) begin
          wins[i] &= ~eligible[j] | ahead[i][j];
        end
      end
    end
  end

  // Winner key and index
  logic [OCCUPANCY_BITS:0] winner_key;
  logic [INDEX_BITS-1:0]   winner_index;

  always_comb begin
    winner_key = '0;
    winner_index = '0;
    for (int i = 0; i < GROUP_CLUSTERS; i++) begin
      winner_key |= wins[i] ? keys[i] : '0;
      winner_index |= wins[i] ? INDEX_BITS'(i) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      winner <= '0;
    end else begin
      valid <= |eligible;
      winner <= wins;
    end
  end

  always_ff @(posedge clk) begin
    key <= winner_key;
    index <= winner_index;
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

  single_winner: assert property (@(posedge clk) disable iff (!rst_n || !checked)
    (wins & (wins - 1'b1)) == '0 && (|eligible) == (|wins));

endmodule
