// Reset synchronizer of one clock domain. The raw reset is sampled as data
// by two flops, because the kit's scan flops have no asynchronous reset.
// The synchronized reset gates the domain's ready outputs at once, and the
// logic resets from one register later, so no port accepts a transfer at the
// edge that resets the logic behind it.
module pdu_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic early_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic logic_rst_n;

  always_ff @(posedge clk) begin
    stage1 <= raw_rst_n;
    stage2 <= stage1;
    logic_rst_n <= stage2;
  end

  assign early_n = stage2;
  assign rst_n = logic_rst_n;

endmodule
