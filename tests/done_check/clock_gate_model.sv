// Behavioural model of the kit's clock gate, for the bench built outside
// the sign-off: the enable passes while CLK is low and is held while it is high.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic enabled;

  always_latch begin
    if (!CLK)
      enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule
