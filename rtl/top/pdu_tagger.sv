// Flow tagger: 1,024 32-bit counts in four 128 x 64 register files (SRAM
// bucket[9:8], row bucket[7:1], half bucket[0]). A packet reads its row at
// E3, adds one to its half and writes the whole row back at E4, where its
// count before the increment is registered as the sequence number. A clear,
// and the reset, block admission, wait for E1 to E4 to drain and then write
// zero to every row in 128 cycles.
module pdu_tagger (
  input  logic        clk,
  input  logic        stage_clk,
  input  logic        rst_n,

  // Read at E3, bucket before the E3 register
  input  logic        read_valid,
  input  logic [9:1]  read_bucket,

  // Write at E4, bucket in the E3 register
  input  logic        write_valid,
  input  logic [9:0]  write_bucket,

  // Packet in E4, the previous writer
  input  logic        previous_valid,
  input  logic [9:1]  previous_row,

  input  logic        pipeline_busy,
  output logic [31:0] sequence_number,

  // Clear
  input  logic        seq_clear,
  output logic        admit_block,
  output logic        init_busy,
  output logic        clear_busy
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    SWEEP
  } clear_state_t;

  clear_state_t     clear_state;
  logic [6:0]       sweep_row;
  logic             sweep;
  logic [63:0]      read_data [4];
  logic             bypass;
  logic [63:0]      row;
  logic [31:0]      count;
  logic [31:0]      count_next;
  logic [63:0]      row_next;
  logic [63:0]      last_row;

  // Clear sequence
  // The reset enters the drain state, so the reset sweep is the same as a
  // commanded one. A command that comes while any sweep is pending is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_state <= DRAIN;
      sweep_row <= '0;
      init_busy <= 1'b1;
    end else begin
      case (clear_state)
        IDLE: begin
          if (seq_clear) begin
            clear_state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!pipeline_busy) begin
            clear_state <= SWEEP;
          end
        end
        SWEEP: begin
          sweep_row <= sweep_row + 7'd1;
          if (sweep_row == 7'd127) begin
            clear_state <= IDLE;
            init_busy <= 1'b0;
          end
        end
        default: begin
          clear_state <= IDLE;
        end
      endcase
    end
  end

  assign sweep = clear_state == SWEEP;
  assign admit_block = seq_clear || clear_state != IDLE;
  assign clear_busy = admit_block && !init_busy;

  // Row read, bypass and increment
  // The packet one behind reads its row at the edge where this one writes
  // it, and the SRAM returns X then, so a match on bucket[9:1] takes the row
  // from last_row instead.
  assign bypass = previous_valid && previous_row == write_bucket[9:1];
  assign row = bypass ? last_row : read_data[write_bucket[9:8]];
  assign count = write_bucket[0] ? row[63:32] : row[31:0];
  assign count_next = count + 32'd1;
  assign row_next = write_bucket[0] ? {count_next, row[31:0]} : {row[63:32], count_next};

  always_ff @(posedge stage_clk) begin
    last_row <= row_next;
    sequence_number <= count;
  end

  // Sequence table
  genvar s;
  for (s = 0; s < 4; s++) begin : g_ram
    pdu_ram_128x64 u_ram (
      .clk         (clk),
      .read_enable (read_valid && read_bucket[9:8] == s),
      .read_row    (read_bucket[7:1]),
      .read_data   (read_data[s]),
      .write_enable(sweep || (write_valid && write_bucket[9:8] == s)),
      .write_row   (sweep ? sweep_row : write_bucket[7:1]),
      .write_data  (sweep ? 64'd0 : row_next)
    );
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

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n && checked) begin
      assert (!(sweep && (read_valid || write_valid)));
    end
  end

endmodule
