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

  // Beats 1 and 2 follow the previous beat of the same thread
  always_ff @(posedge clk) begin
    if (rst_n && checked && load && beat != 2'd0) begin
      assert (beat != 2'd3);
      assert (cw_addr == {thread, beat - 2'd1});
    end
  end

endmodule
