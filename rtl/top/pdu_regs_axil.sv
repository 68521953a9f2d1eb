// AXI4-Lite handshake of the register file. Write address and write data
// each wait in a two-entry holding register, and a write is performed once
// both are there and the response register is free or being taken. A read
// samples its value at the edge that takes the address, into the read-data
// register or, while that one waits, into a spare, so every ready can be a
// plain register and still take one transfer per cycle.
module pdu_regs_axil (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_early_n,

  // Bits 1:0 of a byte address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // Register bank side
  output logic        write,
  output logic [11:2] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic [31:0] read_value
);

  // Write address holding
  logic [1:0][11:2] address_entry;
  logic             address_write_pointer;
  logic             address_read_pointer;
  logic [1:0]       address_count;
  logic [1:0]       address_count_next;
  logic             address_space;
  logic             address_accept;

  // Write data holding
  logic [1:0][31:0] data_entry;
  logic [1:0][3:0]  strobe_entry;
  logic             data_write_pointer;
  logic             data_read_pointer;
  logic [1:0]       data_count;
  logic [1:0]       data_count_next;
  logic             data_space;
  logic             data_accept;

  // Read data
  logic        read_space;
  logic        read_accept;
  logic        read_load;
  logic        spare_valid;
  logic        spare_valid_next;
  logic [31:0] spare_data;

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // Readies
  assign s_axil_awready = address_space && rst_early_n;
  assign s_axil_wready = data_space && rst_early_n;
  assign s_axil_arready = read_space && rst_early_n;

  assign address_accept = s_axil_awvalid && s_axil_awready;
  assign data_accept = s_axil_wvalid && s_axil_wready;
  assign read_accept = s_axil_arvalid && s_axil_arready;

  // Holding entries
  // The entry under a write pointer is empty whenever its space bit is set.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (address_space && address_write_pointer == i) begin
        address_entry[i] <= s_axil_awaddr[11:2];
      end
      if (data_space && data_write_pointer == i) begin
        data_entry[i] <= s_axil_wdata;
        strobe_entry[i] <= s_axil_wstrb;
      end
    end
  end

  // Write and response
  // bready comes straight from the pin, so a response taken in this cycle
  // makes room for the next write at the same edge. No write is performed
  // once rst_early_n has fallen, so that the settings and command toggles
  // never move in the cycles just before the reset returns them.
  assign write = address_count != 2'd0 && data_count != 2'd0 && (!s_axil_bvalid || s_axil_bready)
              && rst_early_n;
  assign write_address = address_entry[address_read_pointer];
  assign write_data = data_entry[data_read_pointer];
  assign write_strobe = strobe_entry[data_read_pointer];

  always_comb begin
    address_count_next = address_count;
    if (address_accept && !write) begin
      address_count_next = address_count + 2'd1;
    end
    if (!address_accept && write) begin
      address_count_next = address_count - 2'd1;
    end
  end

  always_comb begin
    data_count_next = data_count;
    if (data_accept && !write) begin
      data_count_next = data_count + 2'd1;
    end
    if (!data_accept && write) begin
      data_count_next = data_count - 2'd1;
    end
  end

  // Read data register and spare
  // rready comes straight from the pin into the load of the output register.
  // The spare takes the sample only while the output register holds data
  // that is not taken, and a read address is never accepted with it full.
  assign read_load = !s_axil_rvalid || s_axil_rready;
  assign spare_valid_next = !read_load && (spare_valid || read_accept);

  always_ff @(posedge clk) begin
    if (read_load) begin
      s_axil_rdata <= spare_valid ? spare_data : read_value;
    end
    if (!spare_valid) begin
      spare_data <= read_value;
    end
  end

  // Control state
  // A ready register takes rst_early_n in reset, so it is set by the last
  // reset edge and the first edge out of reset can already take a transfer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_write_pointer <= 1'b0;
      address_read_pointer <= 1'b0;
      address_count <= 2'd0;
      address_space <= rst_early_n;
      data_write_pointer <= 1'b0;
      data_read_pointer <= 1'b0;
      data_count <= 2'd0;
      data_space <= rst_early_n;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      spare_valid <= 1'b0;
      read_space <= rst_early_n;
    end else begin
      address_write_pointer <= address_write_pointer ^ address_accept;
      address_read_pointer <= address_read_pointer ^ write;
      address_count <= address_count_next;
      address_space <= address_count_next < 2'd2;
      data_write_pointer <= data_write_pointer ^ data_accept;
      data_read_pointer <= data_read_pointer ^ write;
      data_count <= data_count_next;
      data_space <= data_count_next < 2'd2;
      if (write || s_axil_bready) begin
        s_axil_bvalid <= write;
      end
      if (read_load) begin
        s_axil_rvalid <= spare_valid || read_accept;
      end
      spare_valid <= spare_valid_next;
      read_space <= !spare_valid_next;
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
  no_read_into_full_spare : assert property (@(posedge clk) disable iff (!rst_n || !checked)
    !read_accept || !spare_valid);

  spare_behind_output : assert property (@(posedge clk) disable iff (!rst_n || !checked)
    !spare_valid || s_axil_rvalid);

endmodule
