// Free list of one header-store bank. We keep the slot for the next header
// in a register of its own, taken out of the free map, so that a header
// finds its slot without a search in its own cycle. The register is refilled
// with the lowest free slot whenever it is used or empty, which keeps up
// with one header per cycle.
module pdu_group_slots
  import pdu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       allocate,
  output logic [5:0] allocate_slot,
  input  logic       return_valid,
  input  logic [5:0] return_slot
);

  logic [BANK_SLOTS-1:0] free;
  logic                  next_valid;
  logic [5:0]            next_slot;

  // Lowest set bit of eight, as a one-hot mask
  function automatic logic [7:0] lowest(input logic [7:0] bits);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      lowest[i] = bits[i] && !seen;
      seen = seen || bits[i];
    end
  endfunction

  // Lowest free slot, two levels of eight
  logic [7:0]            group_free;
  logic [7:0]            group_first;
  logic [BANK_SLOTS-1:0] found_mask;
  logic [5:0]            found_slot;
  logic                  found;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_free[g] = |free[8*g +: 8];
    end
    group_first = lowest(group_free);
    for (int g = 0; g < 8; g++) begin
      found_mask[8*g +: 8] = group_first[g] ? lowest(free[8*g +: 8]) : 8'b0;
    end
    found_slot = '0;
    for (int i = 0; i < BANK_SLOTS; i++) begin
      found_slot = found_slot | (found_mask[i] ? 6'(i) : 6'd0);
    end
  end

  assign found = |group_free;

  // Refill and returns
  logic                  take;
  logic [BANK_SLOTS-1:0] return_mask;

  assign take = found && (allocate || !next_valid);
  assign return_mask = return_valid ? (BANK_SLOTS'(1) << return_slot) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
      next_valid <= 1'b0;
    end
    else begin
      free <= (take ? (free & ~found_mask) : free) | return_mask;
      if (allocate || !next_valid) begin
        next_valid <= found;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      next_slot <= found_slot;
    end
  end

  assign allocate_slot = next_slot;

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

  // Slot credits guarantee a slot, and a slot in use is returned once
  always_ff @(posedge clk) begin
    if (rst_n && checked) begin
      assert (!(allocate && !next_valid));
      assert (!(return_valid && free[return_slot]));
      assert (!(return_valid && next_valid && next_slot == return_slot));
    end
  end

endmodule
