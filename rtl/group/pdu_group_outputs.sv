// Cluster write port of one cluster, data register on a gated clock
module pdu_group_outputs
  import pdu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic [3:0]   thread,
  input  logic [1:0]   beat,
  input  logic [255:0] data,
  output logic         cw_valid,
  output logic [5:0]   cw_addr,
  output logic [255:0] cw_data
);

  logic data_clk;

  pdu_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (load),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_valid <= 1'b0;
    end
    else begin
      cw_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cw_addr <= {thread, beat};
    end
  end

  always_ff @(posedge data_clk) begin
    cw_data <= data;
  end

  // Beats 1 and 2 follow the previous beat of the same thread
  always_ff @(posedge clk) begin
    if (rst_n && load && beat != 2'd0) begin
      assert (beat != 2'd3);
      assert (cw_addr == {thread, beat - 2'd1});
    end
  end

endmodule
