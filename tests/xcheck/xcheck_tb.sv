// Four-state reset check: no control output of dupion_pdu or pdu_group is unknown after reset
`timescale 1ns/1fs

module xcheck_tb;

  localparam realtime PERIOD = 1.17647;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 500;
  localparam int WAIT_LIMIT = 300;
  localparam int SINGLE_PACKETS = 4;
  localparam int HEADERS = SINGLE_PACKETS + 1;
  localparam int RELEASES = 2;
  localparam int ERROR_LIMIT = 20;

  // A reset reaches the logic through three flops of its clock, so the core
  // logic resets at clk edge 4, the partitions behind their own reset
  // register at edge 5, and the AXI logic at axi_clk edge 4 (clk edge 7).
  // Every control output must be known from edge 8 on.
  localparam int CHECK_FROM_EDGE = 8;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_HASH_SEED = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h5044_0001;

  logic          clk;
  logic          axi_clk;
  logic          rst_n;
  logic          axi_rst_n;
  logic [511:0]  rx_tdata;
  logic [63:0]   rx_tkeep;
  logic          rx_tlast;
  logic [39:0]   rx_tuser;
  logic          rx_tvalid;
  logic          rx_tready;
  logic [511:0]  body_tdata;
  logic [63:0]   body_tkeep;
  logic          body_tlast;
  logic [23:0]   body_tuser;
  logic          body_tvalid;
  logic          body_tready;
  logic [31:0]   cw_valid;
  logic [191:0]  cw_addr;
  logic [8191:0] cw_data;
  logic [31:0]   cr_valid;
  logic [127:0]  cr_thread;
  logic [11:0]   s_axil_awaddr;
  logic          s_axil_awvalid;
  logic          s_axil_awready;
  logic [31:0]   s_axil_wdata;
  logic [3:0]    s_axil_wstrb;
  logic          s_axil_wvalid;
  logic          s_axil_wready;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_bvalid;
  logic          s_axil_bready;
  logic [11:0]   s_axil_araddr;
  logic          s_axil_arvalid;
  logic          s_axil_arready;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          s_axil_rvalid;
  logic          s_axil_rready;
  logic          scan_en;
  logic [39:0]   scan_in;
  logic [39:0]   scan_out;

  dupion_pdu dut (.*);

  // Clocks
  // Both clocks change in the same step of one process, so no flop of either
  // domain can see the other clock's edge late.
  int edge_count = 0;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      edge_count = edge_count + 1;
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  // Bench steps run at falling clk edges, away from both rising edges
  task automatic core_step();
    @(negedge clk);
  endtask

  task automatic axi_step();
    do @(negedge clk); while (axi_clk);
  endtask

  // Any X or Z bit makes the reduction X. We avoid $isunknown because Icarus
  // 13 reported known indexed part-selects as unknown with it.
  function automatic logic unknown(input logic [1023:0] value);
    return (^value) === 1'bx;
  endfunction

  // X check
  localparam int SIGNALS = 10;

  int errors = 0;
  int checked_edges = 0;
  int signal_errors[SIGNALS];
  int signal_first[SIGNALS];
  string signal_name[SIGNALS];

  task automatic check_known(input int index, input string name, input logic [31:0] value);
    signal_name[index] = name;
    if (unknown(1024'(value))) begin
      errors++;
      if (signal_errors[index] == 0) begin
        signal_first[index] = edge_count;
      end
      signal_errors[index]++;
      if (errors <= ERROR_LIMIT) begin
        $display("XCHECK ERROR: %s = %0b unknown at clk edge %0d (%0t)", name, value, edge_count, $realtime);
      end
    end
  endtask

  // Sampled at the falling edge, which is the value the next rising edge sees
  always @(negedge clk) begin
    if (edge_count >= CHECK_FROM_EDGE) begin
      checked_edges++;
      check_known(0, "rx_tready", 32'(rx_tready));
      check_known(1, "body_tvalid", 32'(body_tvalid));
      check_known(2, "cw_valid", cw_valid);
      check_known(3, "s_axil_awready", 32'(s_axil_awready));
      check_known(4, "s_axil_wready", 32'(s_axil_wready));
      check_known(5, "s_axil_bvalid", 32'(s_axil_bvalid));
      check_known(6, "s_axil_bresp", 32'(s_axil_bresp));
      check_known(7, "s_axil_arready", 32'(s_axil_arready));
      check_known(8, "s_axil_rvalid", 32'(s_axil_rvalid));
      check_known(9, "s_axil_rresp", 32'(s_axil_rresp));
    end
  end

  // Data seen at transfers, reported but not failed on
  int unknown_data = 0;

  always @(negedge clk) begin
    if (edge_count >= CHECK_FROM_EDGE) begin
      if (body_tvalid === 1'b1 && unknown({body_tdata, body_tkeep, body_tlast, body_tuser})) begin
        unknown_data++;
        $display("XCHECK NOTE: body data unknown during a transfer at clk edge %0d", edge_count);
      end
      for (int c = 0; c < 32; c++) begin
        if (cw_valid[c] === 1'b1 && unknown({cw_addr[6*c +: 6], cw_data[256*c +: 256]})) begin
          unknown_data++;
          $display("XCHECK NOTE: cw_addr/cw_data of cluster %0d unknown during a beat at clk edge %0d",
                   c, edge_count);
        end
      end
    end
  end

  // Header beats seen on the cluster ports
  int beats = 0;
  int headers = 0;
  int delivered_cluster[$];
  int delivered_thread[$];

  always @(negedge clk) begin
    for (int c = 0; c < 32; c++) begin
      if (cw_valid[c] === 1'b1) begin
        beats++;
        if (cw_addr[6*c +: 2] === 2'd2) begin
          headers++;
          delivered_cluster.push_back(c);
          delivered_thread.push_back(int'(cw_addr[6*c+2 +: 4]));
        end
      end
    end
  end

  int body_beats = 0;

  always @(negedge clk) begin
    if (body_tvalid === 1'b1 && body_tready) begin
      body_beats++;
    end
  end

  // Ingress
  task automatic send_segment(input int index, input logic last);
    rx_tdata = {8{64'h0800_4500_0000_0000 | 64'(index)}};
    rx_tkeep = '1;
    rx_tlast = last;
    rx_tuser = {16'd128, 24'(24'h100 + index)};
    rx_tvalid = 1'b1;
    for (int wait_cycles = 0; rx_tready !== 1'b1; wait_cycles++) begin
      if (wait_cycles == WAIT_LIMIT) begin
        finish_run($sformatf("rx_tready not high for %0d cycles at clk edge %0d", WAIT_LIMIT, edge_count));
      end
      core_step();
    end
    core_step();
    rx_tvalid = 1'b0;
  endtask

  task automatic ingress();
    for (int p = 0; p < SINGLE_PACKETS; p++) begin
      send_segment(p, 1'b1);
    end
    send_segment(SINGLE_PACKETS, 1'b0);
    send_segment(SINGLE_PACKETS + 1, 1'b1);
  endtask

  // Releases of the first delivered threads
  int releases = 0;

  task automatic release_threads();
    for (int r = 0; r < RELEASES; r++) begin
      for (int wait_cycles = 0; delivered_cluster.size() == 0; wait_cycles++) begin
        if (wait_cycles == RUN_CYCLES) begin
          finish_run($sformatf("no header delivered to release by clk edge %0d", edge_count));
        end
        core_step();
      end
      repeat (4) core_step();
      cr_valid[delivered_cluster[0]] = 1'b1;
      cr_thread[4*delivered_cluster[0] +: 4] = 4'(delivered_thread[0]);
      void'(delivered_cluster.pop_front());
      void'(delivered_thread.pop_front());
      core_step();
      cr_valid = '0;
      releases++;
    end
  endtask

  // AXI4-Lite, one write and one read
  logic [31:0] read_value;
  int responses = 0;

  always @(negedge clk) begin
    if (!axi_clk && s_axil_bvalid === 1'b1 && s_axil_bready) begin
      responses++;
    end
  end

  task automatic axi_wait(input string what);
    if (edge_count > RUN_CYCLES) begin
      finish_run($sformatf("AXI %s not done by clk edge %0d", what, edge_count));
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    axi_step();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      automatic logic address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
      automatic logic data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
      axi_step();
      if (address_taken) s_axil_awvalid = 1'b0;
      if (data_taken) s_axil_wvalid = 1'b0;
      axi_wait("write");
    end
    while (responses == 0) begin
      axi_step();
      axi_wait("write response");
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    axi_step();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (s_axil_arvalid) begin
      automatic logic taken = s_axil_arready === 1'b1;
      axi_step();
      if (taken) s_axil_arvalid = 1'b0;
      axi_wait("read");
    end
    while (s_axil_rvalid !== 1'b1) begin
      axi_step();
      axi_wait("read data");
    end
    data = s_axil_rdata;
  endtask

  // Summary and verdict
  task automatic finish_run(input string problem);
    string never_written = "";

    $display("XCHECK: %0d clk edges checked from edge %0d, %0d errors", checked_edges, CHECK_FROM_EDGE, errors);
    $display("XCHECK: %0d headers (%0d beats), %0d body beats, %0d releases, %0d write responses, ID read 0x%08h",
             headers, beats, body_beats, releases, responses, read_value);
    if (unknown_data != 0) begin
      $display("XCHECK NOTE: %0d transfers carried unknown data", unknown_data);
    end
    for (int c = 0; c < 32; c++) begin
      if (unknown(cw_data[256*c +: 256])) begin
        never_written = {never_written, $sformatf(" %0d", c)};
      end
    end
    if (never_written != "") begin
      $display("XCHECK NOTE: cw_data still unknown (cluster never written):%s", never_written);
    end

    for (int i = 0; i < SIGNALS; i++) begin
      if (signal_errors[i] != 0) begin
        $display("XCHECK FAIL: %s unknown at %0d edges, first at clk edge %0d",
                 signal_name[i], signal_errors[i], signal_first[i]);
      end
    end
    if (problem != "") begin
      $display("XCHECK FAIL: %s", problem);
    end

    if (errors == 0 && problem == "") begin
      if (headers != HEADERS || body_beats != 1 || responses != 1 || read_value !== ID_VALUE) begin
        $display("XCHECK FAIL: traffic did not complete (expected %0d headers, 1 body beat, 1 write response, ID 0x%08h)",
                 HEADERS, ID_VALUE);
      end
      else begin
        $display("XCHECK PASS");
      end
    end
    $finish;
  endtask

  // Run
  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    rx_tdata = '0;
    rx_tkeep = '0;
    rx_tlast = 1'b0;
    rx_tuser = '0;
    rx_tvalid = 1'b0;
    body_tready = 1'b1;
    cr_valid = '0;
    cr_thread = '0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // Both resets at their minimum length, 16 clk and 8 axi_clk cycles
    wait (edge_count == CORE_RESET_CYCLES);
    core_step();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    fork
      ingress();
      release_threads();
      begin
        axi_write(REG_HASH_SEED, 32'h1234_5678);
        axi_read(REG_ID, read_value);
      end
    join

    wait (edge_count == RUN_CYCLES);
    core_step();

    finish_run("");
  end

endmodule

module xcheck_group_tb;

  localparam realtime PERIOD = 1.17647;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 200;
  localparam int ERROR_LIMIT = 20;

  // The partition registers its reset once, so its logic resets at edge 2
  localparam int CHECK_FROM_EDGE = 3;

  // Headers sent: cluster and thread, across both writer banks
  localparam int HEADERS = 4;
  localparam logic [3*HEADERS-1:0] HEADER_CLUSTERS = {3'd7, 3'd2, 3'd5, 3'd0};
  localparam logic [4*HEADERS-1:0] HEADER_THREADS = {4'd9, 4'd15, 4'd0, 4'd3};

  logic          clk;
  logic          rst_n;
  logic          scan_en;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;
  logic          hb_valid;
  logic [2:0]    hb_cluster;
  logic [3:0]    hb_thread;
  logic [511:0]  hb_header;
  logic [127:0]  hb_meta;
  logic [7:0]    reclaim;
  logic [7:0]    cw_valid;
  logic [47:0]   cw_addr;
  logic [2047:0] cw_data;
  logic [7:0]    cr_valid;
  logic [31:0]   cr_thread;
  logic [7:0]    rel_valid;
  logic [31:0]   rel_thread;
  logic [7:0]    rel_error;
  logic [1:0]    done_valid;
  logic [3:0]    done_cluster;

  pdu_group dut (.*);

  int edge_count = 0;

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      edge_count = edge_count + 1;
      clk = 1'b1;
      #(PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  // Any X or Z bit makes the reduction X. We avoid $isunknown because Icarus
  // 13 reported known indexed part-selects as unknown with it.
  function automatic logic unknown(input logic [1023:0] value);
    return (^value) === 1'bx;
  endfunction

  // X check
  localparam int SIGNALS = 4;

  int errors = 0;
  int checked_edges = 0;
  int signal_errors[SIGNALS];
  int signal_first[SIGNALS];
  string signal_name[SIGNALS];

  task automatic check_known(input int index, input string name, input logic [7:0] value);
    signal_name[index] = name;
    if (unknown(1024'(value))) begin
      errors++;
      if (signal_errors[index] == 0) begin
        signal_first[index] = edge_count;
      end
      signal_errors[index]++;
      if (errors <= ERROR_LIMIT) begin
        $display("XCHECK ERROR: %s = %0b unknown at clk edge %0d (%0t)", name, value, edge_count, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (edge_count >= CHECK_FROM_EDGE) begin
      checked_edges++;
      check_known(0, "cw_valid", cw_valid);
      check_known(1, "rel_valid", rel_valid);
      check_known(2, "rel_error", rel_error);
      check_known(3, "done_valid", 8'(done_valid));
    end
  end

  // Counts at the ports
  int headers = 0;
  int completions = 0;
  int accepted_releases = 0;
  int dropped_releases = 0;
  int unknown_data = 0;

  always @(negedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (cw_valid[c] === 1'b1) begin
        if (unknown({cw_addr[6*c +: 6], cw_data[256*c +: 256]})) begin
          unknown_data++;
          $display("XCHECK NOTE: cw_addr/cw_data of cluster %0d unknown during a beat at clk edge %0d",
                   c, edge_count);
        end
        if (cw_addr[6*c +: 2] === 2'd2) begin
          headers++;
        end
      end
      if (rel_valid[c] === 1'b1) accepted_releases++;
      if (rel_error[c] === 1'b1) dropped_releases++;
    end
    for (int b = 0; b < 2; b++) begin
      if (done_valid[b] === 1'b1) completions++;
    end
  end

  task automatic release_thread(input int cluster, input int thread);
    cr_valid[cluster] = 1'b1;
    cr_thread[4*cluster +: 4] = 4'(thread);
    @(negedge clk);
    cr_valid = '0;
  endtask

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    hb_valid = 1'b0;
    hb_cluster = '0;
    hb_thread = '0;
    hb_header = '0;
    hb_meta = '0;
    reclaim = '0;
    cr_valid = '0;
    cr_thread = '0;

    wait (edge_count == RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Headers, one per cycle
    for (int h = 0; h < HEADERS; h++) begin
      hb_valid = 1'b1;
      hb_cluster = HEADER_CLUSTERS[3*h +: 3];
      hb_thread = HEADER_THREADS[4*h +: 4];
      hb_header = {16{32'hC0DE_0000 | 32'(h)}};
      hb_meta = {4{32'hA5A5_0000 | 32'(h)}};
      @(negedge clk);
    end
    hb_valid = 1'b0;

    // Two good releases and one of a thread never delivered
    wait (headers == HEADERS || edge_count > RUN_CYCLES / 2);
    repeat (4) @(negedge clk);
    release_thread(int'(HEADER_CLUSTERS[2:0]), int'(HEADER_THREADS[3:0]));
    release_thread(int'(HEADER_CLUSTERS[5:3]), int'(HEADER_THREADS[7:4]));
    release_thread(1, 6);

    wait (edge_count == RUN_CYCLES);
    @(negedge clk);

    $display("XCHECK: %0d clk edges checked from edge %0d, %0d errors", checked_edges, CHECK_FROM_EDGE, errors);
    $display("XCHECK: %0d headers, %0d completions, %0d releases accepted, %0d dropped",
             headers, completions, accepted_releases, dropped_releases);
    if (unknown_data != 0) begin
      $display("XCHECK NOTE: %0d beats carried unknown data", unknown_data);
    end

    for (int i = 0; i < SIGNALS; i++) begin
      if (signal_errors[i] != 0) begin
        $display("XCHECK FAIL: %s unknown at %0d edges, first at clk edge %0d",
                 signal_name[i], signal_errors[i], signal_first[i]);
      end
    end

    if (errors != 0) begin
      $display("XCHECK FAIL: %0d unknown control output samples", errors);
    end
    else if (headers != HEADERS || completions != HEADERS || accepted_releases != 2 || dropped_releases != 1) begin
      $display("XCHECK FAIL: traffic did not complete (expected %0d headers and completions, 2 releases, 1 dropped)",
               HEADERS);
    end
    else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
