// Simulation model of the kit's 64 x 256 single-port SRAM, with the pins of
// its LEF. A write cycle leaves the read data unknown; the output holds
// while ce_in is low.
module fakeram7_64x256 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [5:0]   addr_in,
  input  [255:0] wd_in,
  output [255:0] rd_out
);

  reg [255:0] mem [0:63];
  reg [255:0] rdata;

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rdata <= 256'bx;
      end
      else begin
        rdata <= mem[addr_in];
      end
    end
  end

  assign rd_out = rdata;

endmodule
