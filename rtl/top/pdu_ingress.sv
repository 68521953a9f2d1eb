// Ingress skid register and body cutter. Segments are written into two
// entries by a write pointer and leave by a read pointer, so admit only moves
// the pointer and the count and never steers the entry data. Each entry keeps
// whether it opened a packet: a first segment at the head waits for admit,
// any other moves to the body output register with the packet's handle.
module pdu_ingress
  import pdu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_early_n,
  input  logic                    init_busy,

  input  logic [SEGMENT_BITS-1:0] rx_tdata,
  input  logic [KEEP_BITS-1:0]    rx_tkeep,
  input  logic                    rx_tlast,
  input  logic [RX_USER_BITS-1:0] rx_tuser,
  input  logic                    rx_tvalid,
  output logic                    rx_tready,

  output logic [SEGMENT_BITS-1:0] body_tdata,
  output logic [KEEP_BITS-1:0]    body_tkeep,
  output logic                    body_tlast,
  output logic [HANDLE_BITS-1:0]  body_tuser,
  output logic                    body_tvalid,
  input  logic                    body_tready,

  output logic                    head_valid,
  output logic [SEGMENT_BITS-1:0] head_data,
  output logic [RX_USER_BITS-1:0] head_user,
  input  logic                    admit
);

  logic [1:0][SEGMENT_BITS-1:0] entry_data;
  logic [1:0][KEEP_BITS-1:0]    entry_keep;
  logic [1:0]                   entry_last;
  logic [1:0][RX_USER_BITS-1:0] entry_user;
  logic [1:0]                   entry_first;

  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       space;
  logic       expect_first;

  logic       accept;
  logic       head_present;
  logic       head_first;
  logic       body_load;
  logic       body_move;
  logic       leave;

  logic [HANDLE_BITS-1:0] handle;

  // Ready and acceptance
  // init_busy is folded into the space register, which keeps the tagger's
  // flop off the port path and delays the first ready by one cycle only.
  assign rx_tready = space && rst_early_n;
  assign accept = rx_tvalid && rx_tready;

  // Skid entries
  // The entry under the write pointer is empty whenever space is set, so it
  // loads on space alone and rx_tvalid only reaches the pointers and count.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (space && write_pointer == i) begin
        entry_data[i] <= rx_tdata;
        entry_keep[i] <= rx_tkeep;
        entry_last[i] <= rx_tlast;
        entry_user[i] <= rx_tuser;
        entry_first[i] <= expect_first;
      end
    end
  end

  // Head of the skid
  assign head_present = count != 2'd0;
  assign head_first = entry_first[read_pointer];
  assign head_valid = head_present && head_first;
  assign head_data = entry_data[read_pointer];
  assign head_user = entry_user[read_pointer];

  // Body output register
  // body_tready comes straight from the pin into the load enable, because
  // a registered ready could not tell whether the beat on the port was taken.
  assign body_load = !body_tvalid || body_tready;
  assign body_move = head_present && !head_first && body_load;

  always_ff @(posedge clk) begin
    if (body_load) begin
      body_tdata <= entry_data[read_pointer];
      body_tkeep <= entry_keep[read_pointer];
      body_tlast <= entry_last[read_pointer];
      body_tuser <= handle;
    end
  end

  // Packet handle for the body
  // It is taken while the first segment sits at the head, which gives the
  // value at the admit edge without putting the late admit on its enable.
  always_ff @(posedge clk) begin
    if (head_valid) begin
      handle <= head_user[HANDLE_BITS-1:0];
    end
  end

  // Pointers and count
  assign leave = admit || body_move;

  always_comb begin
    count_next = count;
    if (accept && !leave) begin
      count_next = count + 2'd1;
    end
    if (!accept && leave) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      space <= 1'b0;
      expect_first <= 1'b1;
      body_tvalid <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ leave;
      count <= count_next;
      space <= count_next < 2'd2 && !init_busy;
      if (accept) begin
        expect_first <= rx_tlast;
      end
      if (body_load) begin
        body_tvalid <= head_present && !head_first;
      end
    end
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
  admit_needs_head : assert property (@(posedge clk) disable iff (!rst_n || !checked)
    !admit || head_valid);

  count_in_range : assert property (@(posedge clk) disable iff (!rst_n || !checked)
    count <= 2'd2);

endmodule
