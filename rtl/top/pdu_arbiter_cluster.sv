// Arbiter state of one cluster: the free-thread map, its lowest free thread,
// the occupancy and a claimable flag. All four are registered together, so the
// claim stage reads its re-check and its thread straight from flops. The next
// values are computed for both outcomes of the claim and the claim selects one.
module pdu_arbiter_cluster
  import pdu_pkg::*;
#(
  localparam int OCCUPANCY_BITS = $clog2(QUEUE_DEPTH + 1)
)
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Events of this cycle
  input  logic                      release_valid,
  input  logic [3:0]                release_thread,
  input  logic                      claim,
  input  logic [THREADS-1:0]        claim_taken,
  input  logic [3:0]                claim_lowest,
  input  logic                      claim_any,
  input  logic                      done,
  input  logic                      free_all,

  // Bank and reclaim context
  input  logic                      available,
  input  logic                      bank_credit,
  input  logic                      bank_margin,
  input  logic                      bank_credit_next,
  input  logic                      busy_next,

  // To selection
  output logic                      eligible,
  output logic                      preferred,
  output logic [OCCUPANCY_BITS-1:0] occupancy,

  // To the claim stage and reclaim
  output logic [THREADS-1:0]        offered,
  output logic                      claimable,
  output logic [3:0]                lowest_thread,
  output logic                      idle
);

  localparam int NIBBLES = THREADS / 4;

  // At least three bits set, from per-nibble counts
  function automatic logic at_least_three(input logic [THREADS-1:0] map);
    logic [NIBBLES-1:0] one;
    logic [NIBBLES-1:0] two;
    logic [NIBBLES-1:0] three;
    logic               result;
    for (int n = 0; n < NIBBLES; n++) begin
      logic a;
      logic b;
      logic c;
      logic d;
      a = map[4*n];
      b = map[4*n+1];
      c = map[4*n+2];
      d = map[4*n+3];
      one[n] = a | b | c | d;
      two[n] = ((a | b) & (c | d)) | (a & b) | (c & d);
      three[n] = (a & b & (c | d)) | (c & d & (a | b));
    end
    result = |three;
    for (int i = 0; i < NIBBLES; i++) begin
      for (int j = 0; j < NIBBLES; j++) begin
        if (i != j) begin
          result |= two[i] & one[j];
        end
        for (int k = 0; k < NIBBLES; k++) begin
          if (i < j && j < k) begin
            result |= one[i] & one[j] & one[k];
          end
        end
      end
    end
    return result;
  endfunction

  logic [THREADS-1:0] map;

  // Free threads this cycle
  logic [THREADS-1:0] released;

  always_comb begin
    released = '0;
    released[release_thread] = release_valid;
  end

  assign offered = map | released;

  // Selection flags
  // Selection reads this state two cycles before the claim, and two claims
  // can land on the cluster in between, so a margin of three threads, queue
  // entries and bank credits makes a cluster preferred.
  assign eligible = available & (|offered) & (occupancy < OCCUPANCY_BITS'(QUEUE_DEPTH)) & bank_credit;
  assign preferred = at_least_three(offered) & (occupancy <= OCCUPANCY_BITS'(QUEUE_DEPTH - 3)) & bank_margin;

  // Next lowest thread without a claim
  // With a claim it comes from the one search in the claim stage, because
  // only the chosen cluster can be claimed.
  logic [3:0] keep_lowest;
  logic       keep_any;

  pdu_arbiter_first u_first (
    .map   (offered),
    .thread(keep_lowest),
    .found (keep_any)
  );

  // Occupancy for both outcomes
  logic [OCCUPANCY_BITS-1:0] occupancy_less;
  logic [OCCUPANCY_BITS-1:0] occupancy_more;
  logic                      keep_room;
  logic                      claim_room;

  assign occupancy_less = occupancy - OCCUPANCY_BITS'(done);
  assign occupancy_more = occupancy_less + 1'b1;
  assign keep_room = occupancy_less < OCCUPANCY_BITS'(QUEUE_DEPTH);
  assign claim_room = occupancy_less < OCCUPANCY_BITS'(QUEUE_DEPTH - 1);

  assign idle = occupancy == '0;

  // State update
  // The claim is the late input, so every value below is a select between
  // two results already computed from registers.
  logic claimable_next;

  always_comb begin
    if (free_all) begin
      claimable_next = bank_credit_next & ~busy_next;
    end else if (claim) begin
      claimable_next = claim_any & claim_room & bank_credit_next & ~busy_next;
    end else begin
      claimable_next = keep_any & keep_room & bank_credit_next & ~busy_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map <= '1;
      lowest_thread <= '0;
      claimable <= 1'b1;
      occupancy <= '0;
    end else begin
      if (free_all) begin
        map <= '1;
        lowest_thread <= '0;
      end else if (claim) begin
        map <= offered & ~claim_taken;
        lowest_thread <= claim_lowest;
      end else begin
        map <= offered;
        lowest_thread <= keep_lowest;
      end
      claimable <= claimable_next;
      occupancy <= claim ? occupancy_more : occupancy_less;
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

  // Checks
  occupancy_limit: assert property (@(posedge clk) disable iff (!rst_n || !checked)
    occupancy <= OCCUPANCY_BITS'(QUEUE_DEPTH));
  occupancy_underflow: assert property (@(posedge clk) disable iff (!rst_n || !checked)
    !done || occupancy != '0);
  claimed_thread_free: assert property (@(posedge clk) disable iff (!rst_n || !checked)
    !claim || (claimable && claim_taken == (THREADS'(1) << lowest_thread) && map[lowest_thread]));
  lowest_is_first: assert property (@(posedge clk) disable iff (!rst_n || !checked)
    map == '0 || (map[lowest_thread] && (map & ((THREADS'(1) << lowest_thread) - 1'b1)) == '0));

endmodule
