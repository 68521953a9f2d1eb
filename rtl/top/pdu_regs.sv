// Register file. The registers and the AXI4-Lite port run on axi_clk, and the
// core domain gets a registered copy of each setting. A command flips a
// toggle on axi_clk and the core domain turns every change into one pulse,
// so commands in consecutive axi_clk cycles each give their own pulse.
// Counters and busy flags are core registers, read directly by the axi_clk
// read mux because both clocks come from one source.
module pdu_regs
  import pdu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  axi_clk,
  input  logic                  axi_rst_n,
  input  logic                  axi_rst_early_n,

  input  logic [11:0]           s_axil_awaddr,
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  output logic [1:0]            s_axil_bresp,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  // Bits 1:0 of a byte address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]           s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,

  // Settings and commands in the core domain
  output logic                  dispatch_enable,
  output logic [CLUSTERS-1:0]   cluster_enable,
  output logic [CLUSTERS-1:0]   reclaim_request,
  input  logic [CLUSTERS-1:0]   reclaim_busy,
  output logic [31:0]           hash_seed,
  output logic                  seq_clear,
  input  logic                  clear_busy,

  // Events
  input  logic                  admit,
  input  logic [2*GROUPS-1:0]   done_valid,
  input  logic [CLUSTERS-1:0]   rel_valid,
  input  logic [CLUSTERS-1:0]   rel_error
);

  // Register map, word address
  localparam logic [11:2] ID_ADDRESS = 10'h000;
  localparam logic [11:2] CONTROL_ADDRESS = 10'h001;
  localparam logic [11:2] STATUS_ADDRESS = 10'h002;
  localparam logic [11:2] CLUSTER_ENABLE_ADDRESS = 10'h003;
  localparam logic [11:2] RECLAIM_ADDRESS = 10'h004;
  localparam logic [11:2] HASH_SEED_ADDRESS = 10'h005;
  localparam logic [11:2] ADMITTED_ADDRESS = 10'h008;
  localparam logic [11:2] DISPATCHED_ADDRESS = 10'h009;
  localparam logic [11:2] GROUP_DISPATCHED_ADDRESS = 10'h00A;
  localparam logic [11:2] RELEASES_ADDRESS = 10'h00E;
  localparam logic [11:2] RELEASE_ERRORS_ADDRESS = 10'h00F;

  localparam logic [31:0] ID_VALUE = 32'h5044_0001;

  // AXI4-Lite port
  logic        write;
  logic [11:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [31:0] read_value;

  pdu_regs_axil u_axil (
    .clk           (axi_clk),
    .rst_n         (axi_rst_n),
    .rst_early_n   (axi_rst_early_n),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .read_value    (read_value)
  );

  // Registers on axi_clk
  logic                dispatch_enable_setting;
  logic [CLUSTERS-1:0] cluster_enable_setting;
  logic [31:0]         hash_seed_setting;
  logic                seq_clear_toggle;
  logic                counter_clear_toggle;
  logic [CLUSTERS-1:0] reclaim_toggle;

  logic                control_write;
  logic                cluster_enable_write;
  logic                reclaim_write;
  logic                hash_seed_write;

  assign control_write = write && write_address == CONTROL_ADDRESS;
  assign cluster_enable_write = write && write_address == CLUSTER_ENABLE_ADDRESS;
  assign reclaim_write = write && write_address == RECLAIM_ADDRESS;
  assign hash_seed_write = write && write_address == HASH_SEED_ADDRESS;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      dispatch_enable_setting <= 1'b1;
      cluster_enable_setting <= '1;
      hash_seed_setting <= '1;
      seq_clear_toggle <= 1'b0;
      counter_clear_toggle <= 1'b0;
      reclaim_toggle <= '0;
    end else begin
      if (control_write && write_strobe[0]) begin
        dispatch_enable_setting <= write_data[0];
        seq_clear_toggle <= seq_clear_toggle ^ write_data[1];
        counter_clear_toggle <= counter_clear_toggle ^ write_data[2];
      end
      for (int b = 0; b < 4; b++) begin
        if (cluster_enable_write && write_strobe[b]) begin
          cluster_enable_setting[8*b +: 8] <= write_data[8*b +: 8];
        end
        if (reclaim_write && write_strobe[b]) begin
          reclaim_toggle[8*b +: 8] <= reclaim_toggle[8*b +: 8] ^ write_data[8*b +: 8];
        end
        if (hash_seed_write && write_strobe[b]) begin
          hash_seed_setting[8*b +: 8] <= write_data[8*b +: 8];
        end
      end
    end
  end

  // Settings in the core domain
  // The copies follow the axi_clk registers every cycle, which carry the
  // reset values, so they need no reset of their own.
  always_ff @(posedge clk) begin
    dispatch_enable <= dispatch_enable_setting;
    cluster_enable <= cluster_enable_setting;
    hash_seed <= hash_seed_setting;
  end

  // Command pulses in the core domain
  // The seen copies follow the toggles and need no reset. The axi reset
  // clears the toggles, which must not count as commands, so every change is
  // masked while the synchronized axi reset is low. That reset spans several
  // axi_clk edges, so the copies have caught up when the mask lifts.
  logic                seq_clear_seen;
  logic                counter_clear_seen;
  logic [CLUSTERS-1:0] reclaim_seen;
  logic                counter_clear;

  always_ff @(posedge clk) begin
    seq_clear_seen <= seq_clear_toggle;
    counter_clear_seen <= counter_clear_toggle;
    reclaim_seen <= reclaim_toggle;
  end

  assign counter_clear = (counter_clear_toggle ^ counter_clear_seen) && axi_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_clear <= 1'b0;
      reclaim_request <= '0;
    end else begin
      seq_clear <= (seq_clear_toggle ^ seq_clear_seen) && axi_rst_n;
      reclaim_request <= (reclaim_toggle ^ reclaim_seen) & {CLUSTERS{axi_rst_n}};
    end
  end

  // Event counters
  logic [31:0]             admitted;
  logic [31:0]             dispatched;
  logic [GROUPS-1:0][31:0] group_dispatched;
  logic [31:0]             releases;
  logic [31:0]             release_errors;
  logic                    counters_clearing;

  pdu_regs_counters u_counters (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (counter_clear),
    .admit           (admit),
    .done_valid      (done_valid),
    .rel_valid       (rel_valid),
    .rel_error       (rel_error),
    .admitted        (admitted),
    .dispatched      (dispatched),
    .group_dispatched(group_dispatched),
    .releases        (releases),
    .release_errors  (release_errors),
    .clearing        (counters_clearing)
  );

  // Read values
  // A reclaim request reads as pending in the cycle that the arbiter takes
  // it, before its busy bit is set, so software polling RECLAIM or STATUS
  // right after the write never sees the cluster as finished.
  logic [CLUSTERS-1:0] reclaim_pending;
  logic [31:0]         status;

  assign reclaim_pending = reclaim_busy | (reclaim_request & ~cluster_enable);
  assign status = {30'd0, |reclaim_pending, clear_busy};

  // Counter reads
  // While a clear is still in the counter pipeline the counters read zero,
  // which is the value they have once the clear arrives.
  logic [31:0] counter_value;

  always_comb begin
    counter_value = '0;
    case (s_axil_araddr[11:2])
      ADMITTED_ADDRESS: counter_value = admitted;
      DISPATCHED_ADDRESS: counter_value = dispatched;
      RELEASES_ADDRESS: counter_value = releases;
      RELEASE_ERRORS_ADDRESS: counter_value = release_errors;
      default: begin
        for (int g = 0; g < GROUPS; g++) begin
          if (s_axil_araddr[11:2] == GROUP_DISPATCHED_ADDRESS + 10'(g)) begin
            counter_value = group_dispatched[g];
          end
        end
      end
    endcase
    if (counters_clearing) begin
      counter_value = '0;
    end
  end

  always_comb begin
    case (s_axil_araddr[11:2])
      ID_ADDRESS: read_value = ID_VALUE;
      CONTROL_ADDRESS: read_value = {31'd0, dispatch_enable_setting};
      STATUS_ADDRESS: read_value = status;
      CLUSTER_ENABLE_ADDRESS: read_value = cluster_enable_setting;
      RECLAIM_ADDRESS: read_value = reclaim_pending;
      HASH_SEED_ADDRESS: read_value = hash_seed_setting;
      default: read_value = counter_value;
    endcase
  end

endmodule
