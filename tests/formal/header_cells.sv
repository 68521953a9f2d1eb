// Sequence-table SRAM as a black box
// The proof replaces it with free outputs. Only the sequence number depends
// on them, and no check reads it.
(* blackbox *)
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);
endmodule
