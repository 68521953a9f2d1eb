// Dispatch queue of one cluster, entries of {slot, thread}
module pdu_group_queue
  import pdu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [5:0] push_slot,
  input  logic [3:0] push_thread,
  input  logic       pop,
  output logic       ready,
  output logic [5:0] head_slot,
  output logic [3:0] head_thread
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(QUEUE_DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(QUEUE_DEPTH);

  logic [9:0]              entries [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end
    else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end
      else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= {push_slot, push_thread};
    end
  end

  assign ready = (count != '0);
  assign {head_slot, head_thread} = entries[read_pointer];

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

  // The top's occupancy limit keeps the queue from overflowing
  always_ff @(posedge clk) begin
    if (rst_n && checked) begin
      assert (!(push && !pop && count == FULL));
      assert (!(pop && count == '0));
    end
  end

endmodule
