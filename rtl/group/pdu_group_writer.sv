// Writer bank: header store of one bank and the writer that empties it.
// The writer takes the bank's four queues round robin and sends one header
// at a time as three reads, one per cycle: the first SRAM, the second SRAM,
// then the shared metadata port. A header write to the bank takes both SRAMs
// and wins, so a queued header waits for the bank's writes to pause. A
// header that finds the bank's queues empty is also kept in a staging
// register and sent from there, so writes behind it never delay it. Read
// data is selected in the cycle after the read and loaded into the cluster's
// output register.
module pdu_group_writer
  import pdu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Header write from the input register
  input  logic            header_write,
  input  logic [1:0]      header_cluster,
  input  logic [5:0]      header_slot,
  input  logic [511:0]    header,

  // Dispatch queues of the bank's clusters
  input  logic [3:0]      queue_ready,
  input  logic [3:0][5:0] queue_slot,
  input  logic [3:0][3:0] queue_thread,
  output logic [3:0]      queue_pop,

  // Shared metadata read port
  output logic            meta_request,
  output logic [5:0]      meta_slot,
  input  logic            meta_grant,
  input  logic [127:0]    meta_data,

  // Beat for the output registers, loaded at the next edge
  output logic            beat_valid,
  output logic [1:0]      beat_cluster,
  output logic [3:0]      beat_thread,
  output logic [1:0]      beat_index,
  output logic [255:0]    beat_data,

  // Completion
  output logic            return_valid,
  output logic [5:0]      return_slot,
  output logic            done_valid,
  output logic [1:0]      done_cluster,
  output logic [3:0]      done_thread
);

  typedef enum logic [1:0] {
    PHASE_FIRST,
    PHASE_SECOND,
    PHASE_THIRD
  } phase_t;

  phase_t     phase;
  logic [1:0] cluster;
  logic [5:0] slot;
  logic [3:0] thread;
  logic [1:0] last_cluster;

  // Round robin over non-empty queues
  logic       found;
  logic [1:0] next_cluster;

  always_comb begin
    found = 1'b0;
    next_cluster = last_cluster;
    for (int step = 1; step <= 4; step++) begin
      if (!found && queue_ready[last_cluster + 2'(step)]) begin
        found = 1'b1;
        next_cluster = last_cluster + 2'(step);
      end
    end
  end

  // Staging register
  // A header written while the bank's queues are empty is captured here as
  // well as in the header store. It is the only header queued, so it goes
  // next, and both of its header beats come from this register. The header
  // store is then free for the writes that follow it.
  logic         staged;
  logic [1:0]   staged_cluster;
  logic         staged_clk;
  logic [511:0] staged_header;
  logic         capture;
  logic         from_stage;
  logic [1:0]   chosen;

  assign capture = header_write && !found && !staged;
  assign chosen = staged ? staged_cluster : next_cluster;

  pdu_clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (capture),
    .scan_en  (scan_en),
    .gated_clk(staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_header <= header;
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      staged_cluster <= header_cluster;
    end
  end

  // Reads of this cycle
  logic start;
  logic second;
  logic third;

  assign start = (phase == PHASE_FIRST) && found && (staged || !header_write);
  assign second = (phase == PHASE_SECOND) && (from_stage || !header_write);
  assign third = (phase == PHASE_THIRD) && meta_grant;

  assign queue_pop = start ? (4'b0001 << chosen) : 4'b0000;
  assign meta_request = (phase == PHASE_THIRD);
  assign meta_slot = slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end
    else if (capture) begin
      staged <= 1'b1;
    end
    else if (second && from_stage) begin
      staged <= 1'b0;
    end
  end

  // Header store, single port
  logic [255:0] first_data;
  logic [255:0] second_data;

  pdu_ram_64x256 u_first (
    .clk       (clk),
    .enable    (header_write || (start && !staged)),
    .write     (header_write),
    .row       (header_write ? header_slot : queue_slot[chosen]),
    .write_data(header[255:0]),
    .read_data (first_data)
  );

  pdu_ram_64x256 u_second (
    .clk       (clk),
    .enable    (header_write || (second && !from_stage)),
    .write     (header_write),
    .row       (header_write ? header_slot : slot),
    .write_data(header[511:256]),
    .read_data (second_data)
  );

  // Header in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_FIRST;
      last_cluster <= '0;
    end
    else if (start) begin
      phase <= PHASE_SECOND;
      last_cluster <= chosen;
    end
    else if (second) begin
      phase <= PHASE_THIRD;
    end
    else if (third) begin
      phase <= PHASE_FIRST;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cluster <= chosen;
      slot <= queue_slot[chosen];
      thread <= queue_thread[chosen];
      from_stage <= staged;
    end
  end

  // Read in flight
  logic       read_valid;
  logic       read_stage;
  logic [1:0] read_beat;
  logic [1:0] read_cluster;
  logic [3:0] read_thread;
  logic [5:0] read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end
    else begin
      read_valid <= start || second || third;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_stage <= staged;
      read_beat <= 2'd0;
      read_cluster <= chosen;
      read_thread <= queue_thread[chosen];
      read_slot <= queue_slot[chosen];
    end
    else if (second || third) begin
      read_stage <= second && from_stage;
      read_beat <= second ? 2'd1 : 2'd2;
      read_cluster <= cluster;
      read_thread <= thread;
      read_slot <= slot;
    end
  end

  // Beat data
  always_comb begin
    case (read_beat)
      2'd0: beat_data = read_stage ? staged_header[255:0] : first_data;
      2'd1: beat_data = read_stage ? staged_header[511:256] : second_data;
      default: beat_data = {128'b0, meta_data};
    endcase
  end

  assign beat_valid = read_valid;
  assign beat_cluster = read_cluster;
  assign beat_thread = read_thread;
  assign beat_index = read_beat;

  // Completion, with the slot back at the edge that launches beat 2
  assign return_valid = read_valid && (read_beat == 2'd2);
  assign return_slot = read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end
    else begin
      done_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_cluster <= read_cluster;
    done_thread <= read_thread;
  end

  // Checks start once the logic has been held in reset for four cycles. A
  // gate-level run begins from a random state, and the reset synchronizer
  // first passes on random values, so a single low cycle proves nothing.
  // These flags feed only assertions, so synthesis removes them.
  logic [1:0] reset_cycles;
  logic       checked;
  logic [5:0] staged_slot;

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

  always_ff @(posedge clk) begin
    if (capture) begin
      staged_slot <= header_slot;
    end
  end

  // The staged header is the head of its queue when it starts
  always_ff @(posedge clk) begin
    if (rst_n && checked && start && staged) begin
      assert (queue_ready[chosen]);
      assert (queue_slot[chosen] == staged_slot);
    end
  end

endmodule
