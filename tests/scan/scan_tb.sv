// Scan shift through every chain of one level's netlist at 100 MHz
`timescale 1ns/1ps

module scan_tb;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 10.0;
  localparam int WALK = 32;
  localparam int TAIL = 256;
  localparam int CYCLES = LONGEST + WALK + TAIL;
  localparam int MIN_WINDOW = 64;

  logic clk;
  logic axi_clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // Clocks
  // Both clocks change in the same step of one process, as in shift mode
  // where they run from one tester clock.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      clk = ~clk;
      axi_clk = ~axi_clk;
    end
  end

  // Patterns
  // Each chain gets a walking one in zeros, then a xorshift sequence seeded
  // by its index.
  logic [CYCLES-1:0] pattern [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < WALK) begin
          pattern[chain][cycle] = (cycle == 5 + chain % 16);
        end else begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          pattern[chain][cycle] = state[0];
        end
      end
    end
  end

  // Shift
  // Scan inputs change at the falling edge, and scan outputs are sampled just
  // before the rising edge, so seen[k][c] holds what scan_out[k] shows before
  // rising edge c. A chain of length n then gives seen[k][c] = pattern[k][c-n].
  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    @(negedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 2.0 - 0.1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      @(negedge clk);
    end
    check;
    $finish;
  end

  // Delay of a chain measured from its output alone: the smallest shift at
  // which every compared bit matches, true or inverted (-1 if none does)
  task automatic measure(input int chain, output int delay, output bit inverted);
    logic [CYCLES-1:0] expected;
    logic [CYCLES-1:0] mask;
    logic [CYCLES-1:0] difference;
    delay = -1;
    inverted = 1'b0;
    for (int shift = 0; shift <= CYCLES - MIN_WINDOW && delay < 0; shift++) begin
      expected = pattern[chain] << shift;
      mask = ~(CYCLES'(0)) << shift;
      difference = (seen[chain] ^ expected) & mask;
      if (difference === '0) begin
        delay = shift;
      end else if (difference === mask) begin
        delay = shift;
        inverted = 1'b1;
      end
    end
  endtask

  task automatic check;
    int failures;
    int delay;
    bit inverted;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain, delay, inverted);
      if (chain_length(chain) == 0) begin
        $display("SCAN ERROR chain %0d has length 0", chain);
        failures++;
      end else if (delay < 0) begin
        $display("SCAN ERROR chain %0d: no delay up to %0d cycles matches the pattern (first bits seen %b)",
                 chain, CYCLES - MIN_WINDOW, seen[chain][chain_length(chain) +: 16]);
        failures++;
      end else if (delay != chain_length(chain) || inverted != PARITY[chain]) begin
        $display("SCAN ERROR chain %0d: measured %0d cycles %0s, netlist has %0d flops %0s",
                 chain, delay, inverted ? "inverted" : "true",
                 chain_length(chain), PARITY[chain] ? "inverted" : "true");
        failures++;
      end else begin
        $display("SCAN SHIFT chain %0d: %0d cycles, %0s, %0d bits compared",
                 chain, delay, inverted ? "inverted" : "true", CYCLES - delay);
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, CYCLES);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end
  endtask

endmodule
