// Event counters in the core domain. The events are registered, counted per
// byte, summed and then added, so every counter lags its events by four
// edges. The clear travels down the same stages, which drops exactly the
// events of the cycle in which it arrives and counts every later one.
module pdu_regs_counters
  import pdu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  clear,
  input  logic                  admit,
  input  logic [2*GROUPS-1:0]   done_valid,
  input  logic [CLUSTERS-1:0]   rel_valid,
  input  logic [CLUSTERS-1:0]   rel_error,

  output logic [31:0]           admitted,
  output logic [31:0]           dispatched,
  output logic [GROUPS-1:0][31:0] group_dispatched,
  output logic [31:0]           releases,
  output logic [31:0]           release_errors,

  // Set while a clear is on its way to the counters
  output logic                  clearing
);

  localparam int BYTES = CLUSTERS / 8;

  // Event register
  logic                  clear_event;
  logic                  admit_event;
  logic [2*GROUPS-1:0]   done_event;
  logic [CLUSTERS-1:0]   release_event;
  logic [CLUSTERS-1:0]   error_event;

  // Partial counts
  logic                    clear_partial;
  logic                    admit_partial;
  logic [GROUPS-1:0][1:0]  group_partial;
  logic [BYTES-1:0][3:0]   release_partial;
  logic [BYTES-1:0][3:0]   error_partial;

  // Sums
  logic                    clear_sum;
  logic                    admit_sum;
  logic [3:0]              dispatched_sum;
  logic [GROUPS-1:0][1:0]  group_sum;
  logic [5:0]              release_sum;
  logic [5:0]              error_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_event <= 1'b0;
      admit_event <= 1'b0;
      done_event <= '0;
      release_event <= '0;
      error_event <= '0;
    end else begin
      clear_event <= clear;
      admit_event <= admit;
      done_event <= done_valid;
      release_event <= rel_valid;
      error_event <= rel_error;
    end
  end

  // Per-byte counts
  function automatic logic [3:0] count_byte(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + {3'd0, bits[i]};
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_partial <= 1'b0;
      admit_partial <= 1'b0;
      group_partial <= '0;
      release_partial <= '0;
      error_partial <= '0;
    end else begin
      clear_partial <= clear_event;
      admit_partial <= admit_event;
      for (int g = 0; g < GROUPS; g++) begin
        group_partial[g] <= {1'b0, done_event[2*g]} + {1'b0, done_event[2*g+1]};
      end
      for (int b = 0; b < BYTES; b++) begin
        release_partial[b] <= count_byte(release_event[8*b +: 8]);
        error_partial[b] <= count_byte(error_event[8*b +: 8]);
      end
    end
  end

  // Sums of the partial counts
  logic [3:0] dispatched_total;
  logic [5:0] release_total;
  logic [5:0] error_total;

  always_comb begin
    dispatched_total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      dispatched_total = dispatched_total + {2'd0, group_partial[g]};
    end
    release_total = '0;
    error_total = '0;
    for (int b = 0; b < BYTES; b++) begin
      release_total = release_total + {2'd0, release_partial[b]};
      error_total = error_total + {2'd0, error_partial[b]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_sum <= 1'b0;
      admit_sum <= 1'b0;
      dispatched_sum <= '0;
      group_sum <= '0;
      release_sum <= '0;
      error_sum <= '0;
    end else begin
      clear_sum <= clear_partial;
      admit_sum <= admit_partial;
      dispatched_sum <= dispatched_total;
      group_sum <= group_partial;
      release_sum <= release_total;
      error_sum <= error_total;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n || clear_sum) begin
      admitted <= '0;
      dispatched <= '0;
      group_dispatched <= '0;
      releases <= '0;
      release_errors <= '0;
    end else begin
      admitted <= admitted + {31'd0, admit_sum};
      dispatched <= dispatched + {28'd0, dispatched_sum};
      for (int g = 0; g < GROUPS; g++) begin
        group_dispatched[g] <= group_dispatched[g] + {30'd0, group_sum[g]};
      end
      releases <= releases + {26'd0, release_sum};
      release_errors <= release_errors + {26'd0, error_sum};
    end
  end

  assign clearing = clear_event || clear_partial || clear_sum;

endmodule
