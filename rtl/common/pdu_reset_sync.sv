// Two-flop reset synchronizer. The raw reset is sampled as data, because
// the kit's scan flops have no asynchronous reset. early_n is the first
// stage and gates the ready outputs of the domain.
module pdu_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic early_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= raw_rst_n;
    stage2 <= stage1;
  end

  assign early_n = stage1;
  assign rst_n = stage2;

endmodule
