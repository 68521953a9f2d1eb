// Simulation model of the kit's 128 x 64 two-port register file, with the
// pins of its LEF. Read data is registered at rclk and holds while ren_in is
// low. A read of the row written at the same edge returns X, so any logic
// that relies on write-through shows up in simulation.
module fakeregfile_128x64 (
  input         rclk,
  input         ren_in,
  input  [6:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  reg [63:0] mem [0:127];
  reg [63:0] rdata;
  wire collide = wen_in && (waddr_in == raddr_in);

  always @(posedge rclk) begin
    if (ren_in) begin
      if (collide)
        rdata <= 64'bx;
      else
        rdata <= mem[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

  assign rdata_out = rdata;

endmodule
