// Lowest set bit of a free-thread map, as a thread number
module pdu_arbiter_first
  import pdu_pkg::*;
(
  input  logic [THREADS-1:0] map,
  output logic [3:0]         thread,
  output logic               found
);

  logic [THREADS-1:0] below;
  logic [THREADS-1:0] first;

  always_comb begin
    for (int i = 0; i < THREADS; i++) begin
      below[i] = |(map & ((THREADS'(1) << i) - 1'b1));
    end
  end

  assign first = map & ~below;

  always_comb begin
    thread = '0;
    for (int i = 0; i < THREADS; i++) begin
      thread |= first[i] ? 4'(i) : 4'd0;
    end
  end

  assign found = |map;

endmodule
