// AXI4-Lite master and monitor of the testbench

  // Request queues, one per channel, so that AW, W and AR run independently
  logic [11:0] aw_queue_addr [$];
  int aw_queue_delay [$];
  int aw_queue_id [$];
  logic [31:0] w_queue_data [$];
  logic [3:0] w_queue_strb [$];
  int w_queue_delay [$];
  int w_queue_id [$];
  logic [11:0] ar_queue_addr [$];
  int ar_queue_delay [$];
  int ar_queue_id [$];
  int read_outstanding [$];
  bit aw_loaded;
  bit w_loaded;
  bit ar_loaded;
  int aw_count;
  int w_count;
  int ar_count;

  int write_issued;
  int writes_completed;
  int aw_handshakes;
  int w_handshakes;
  int read_issued;
  int reads_completed;
  int axi_epoch;
  int write_b_edge [RING];
  int write_b_axi_edge [RING];
  int write_take_edge [RING];
  logic [31:0] read_data [RING];
  int read_ar_edge [RING];
  int read_r_axi_edge [RING];

  int b_mode;
  int r_mode;
  bit axi_garbage;
  bit core_garbage;
  bit b_last_valid;
  bit b_last_ready;
  logic [1:0] b_last_resp;
  bit r_last_valid;
  bit r_last_ready;
  logic [31:0] r_last_data;
  logic [1:0] r_last_resp;

  function automatic void clear_axi_state();
    aw_queue_addr.delete();
    aw_queue_delay.delete();
    aw_queue_id.delete();
    w_queue_data.delete();
    w_queue_strb.delete();
    w_queue_delay.delete();
    w_queue_id.delete();
    ar_queue_addr.delete();
    ar_queue_delay.delete();
    ar_queue_id.delete();
    read_outstanding.delete();
    aw_loaded = 1'b0;
    w_loaded = 1'b0;
    ar_loaded = 1'b0;
    aw_count = 0;
    w_count = 0;
    ar_count = 0;
    write_issued = 0;
    writes_completed = 0;
    aw_handshakes = 0;
    w_handshakes = 0;
    read_issued = 0;
    reads_completed = 0;
    axi_epoch = 0;
    for (int i = 0; i < RING; i++) begin
      write_b_edge[i] = 0;
      write_b_axi_edge[i] = 0;
      write_take_edge[i] = 0;
      read_data[i] = '0;
      read_ar_edge[i] = 0;
      read_r_axi_edge[i] = 0;
    end
    b_mode = 0;
    r_mode = 0;
    axi_garbage = 1'b0;
    core_garbage = 1'b0;
    b_last_valid = 1'b0;
    b_last_ready = 1'b0;
    b_last_resp = '0;
    r_last_valid = 1'b0;
    r_last_ready = 1'b0;
    r_last_data = '0;
    r_last_resp = '0;
  endfunction

  // The master goes down with axi_rst_n: everything not answered is dropped
  function automatic void axi_master_reset();
    axi_resets++;
    axi_epoch++;
    aw_queue_addr.delete();
    aw_queue_delay.delete();
    aw_queue_id.delete();
    w_queue_data.delete();
    w_queue_strb.delete();
    w_queue_delay.delete();
    w_queue_id.delete();
    ar_queue_addr.delete();
    ar_queue_delay.delete();
    ar_queue_id.delete();
    read_outstanding.delete();
    aw_loaded = 1'b0;
    w_loaded = 1'b0;
    ar_loaded = 1'b0;
    writes_completed = write_issued;
    aw_handshakes = write_issued;
    w_handshakes = write_issued;
    reads_completed = read_issued;
    b_last_valid = 1'b0;
    r_last_valid = 1'b0;
  endfunction

  function automatic void axi_sample();
    int id;
    if (s_axil_awvalid && s_axil_awready) begin
      id = aw_queue_id.pop_front();
      void'(aw_queue_addr.pop_front());
      void'(aw_queue_delay.pop_front());
      aw_handshakes++;
      aw_loaded = 1'b0;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      id = w_queue_id.pop_front();
      void'(w_queue_data.pop_front());
      void'(w_queue_strb.pop_front());
      void'(w_queue_delay.pop_front());
      w_handshakes++;
      w_loaded = 1'b0;
    end

    // Write responses
    if (b_last_valid && !b_last_ready)
      check(s_axil_bvalid === 1'b1 && s_axil_bresp === b_last_resp,
            "s_axil_bvalid or bresp changed while bready was low");
    if (s_axil_bvalid && axi_cycle > axi_release_edge + 1)
      check(aw_handshakes > writes_completed && w_handshakes > writes_completed,
            "s_axil_bvalid with no write waiting for its response");
    // bvalid rises at the edge where the write takes place, one axi_clk cycle before it is seen here
    if (s_axil_bvalid && (!b_last_valid || b_last_ready))
      write_take_edge[(writes_completed + 1) % RING] = cycle - 2;
    if (s_axil_bvalid && s_axil_bready && aw_handshakes > writes_completed && w_handshakes > writes_completed) begin
      check(s_axil_bresp === 2'b00, "s_axil_bresp not OKAY");
      writes_completed++;
      write_b_edge[writes_completed % RING] = cycle;
      write_b_axi_edge[writes_completed % RING] = axi_cycle;
    end
    b_last_valid = s_axil_bvalid;
    b_last_ready = s_axil_bready;
    b_last_resp = s_axil_bresp;

    // Reads
    if (s_axil_arvalid && s_axil_arready) begin
      id = ar_queue_id.pop_front();
      void'(ar_queue_addr.pop_front());
      void'(ar_queue_delay.pop_front());
      read_ar_edge[id % RING] = cycle;
      read_outstanding.push_back(id);
      ar_loaded = 1'b0;
    end
    if (r_last_valid && !r_last_ready)
      check(s_axil_rvalid === 1'b1 && s_axil_rdata === r_last_data && s_axil_rresp === r_last_resp,
            "s_axil_rvalid, rdata or rresp changed while rready was low");
    if (s_axil_rvalid && axi_cycle > axi_release_edge + 1)
      check(read_outstanding.size() > 0, "s_axil_rvalid with no read waiting for its data");
    if (s_axil_rvalid && s_axil_rready && read_outstanding.size() > 0) begin
      id = read_outstanding.pop_front();
      check(s_axil_rresp === 2'b00, "s_axil_rresp not OKAY");
      read_data[id % RING] = s_axil_rdata;
      read_r_axi_edge[id % RING] = axi_cycle;
      reads_completed++;
    end
    r_last_valid = s_axil_rvalid;
    r_last_ready = s_axil_rready;
    r_last_data = s_axil_rdata;
    r_last_resp = s_axil_rresp;
  endfunction

  function automatic logic ready_for(int mode, logic current);
    case (mode)
      0: return 1'b1;
      1: return ~current;
      2: return chance(50);
      default: return 1'b0;
    endcase
  endfunction

  function automatic void axi_drive();
    if (aw_queue_id.size() > 0) begin
      if (!aw_loaded) begin
        aw_count = aw_queue_delay[0];
        aw_loaded = 1'b1;
        // A good release from the named cluster just ahead of this write
        if (aw_queue_id[0] == hook_write_id)
          for (int t = 0; t < THREADS; t++)
            if (thread_state[hook_cluster][t] == DELIVERED && hook_fired_edge < 0) begin
              inject_release(hook_cluster, t);
              hook_fired_edge = cycle;
            end
      end
      if (aw_count > 0) begin
        aw_count--;
        s_axil_awvalid <= 1'b0;
      end else begin
        s_axil_awvalid <= 1'b1;
        s_axil_awaddr <= aw_queue_addr[0];
      end
    end else begin
      s_axil_awvalid <= 1'b0;
    end
    if (w_queue_id.size() > 0) begin
      if (!w_loaded) begin
        w_count = w_queue_delay[0];
        w_loaded = 1'b1;
      end
      if (w_count > 0) begin
        w_count--;
        s_axil_wvalid <= 1'b0;
      end else begin
        s_axil_wvalid <= 1'b1;
        s_axil_wdata <= w_queue_data[0];
        s_axil_wstrb <= w_queue_strb[0];
      end
    end else begin
      s_axil_wvalid <= 1'b0;
    end
    if (ar_queue_id.size() > 0) begin
      if (!ar_loaded) begin
        ar_count = ar_queue_delay[0];
        ar_loaded = 1'b1;
      end
      if (ar_count > 0) begin
        ar_count--;
        s_axil_arvalid <= 1'b0;
      end else begin
        s_axil_arvalid <= 1'b1;
        s_axil_araddr <= ar_queue_addr[0];
      end
    end else begin
      s_axil_arvalid <= 1'b0;
    end
    s_axil_bready <= ready_for(b_mode, s_axil_bready);
    s_axil_rready <= ready_for(r_mode, s_axil_rready);
  endfunction

  function automatic void axi_drive_garbage();
    s_axil_awvalid <= chance(50);
    s_axil_awaddr <= 12'(random32());
    s_axil_wvalid <= chance(50);
    s_axil_wdata <= random32();
    s_axil_wstrb <= 4'(random32());
    s_axil_arvalid <= chance(50);
    s_axil_araddr <= 12'(random32());
    s_axil_bready <= chance(50);
    s_axil_rready <= chance(50);
  endfunction

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      if (!axi_in_reset) begin
        axi_in_reset = 1'b1;
        axi_reset_edge = axi_cycle;
        axi_master_reset();
      end
      if (axi_cycle > axi_reset_edge + 1)
        check(s_axil_awready === 1'b0 && s_axil_wready === 1'b0 && s_axil_arready === 1'b0,
              $sformatf("an s_axil ready output is high at the %0d. axi_clk edge that sampled axi_rst_n low", axi_cycle - axi_reset_edge + 1));
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_arvalid <= 1'b0;
      s_axil_bready <= chance(50);
      s_axil_rready <= chance(50);
    end else begin
      if (axi_in_reset) begin
        axi_in_reset = 1'b0;
        axi_release_edge = axi_cycle;
        axi_judging = 1'b1;
      end
      if (axi_judging) begin
        if (axi_cycle <= axi_release_edge + 1)
          check(s_axil_awready === 1'b0 && s_axil_wready === 1'b0 && s_axil_arready === 1'b0,
                $sformatf("an s_axil ready output is high %0d edges after axi_rst_n rose",
                          axi_cycle - axi_release_edge));
        axi_sample();
        axi_drive();
      end else if (axi_garbage) begin
        axi_drive_garbage();
      end
    end
    axi_cycle <= axi_cycle + 1;
  end

  // Requests from the test sequence
  function automatic int write_push(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int aw_delay,
                                    int w_delay);
    write_issued++;
    aw_queue_addr.push_back(address);
    aw_queue_delay.push_back(aw_delay);
    aw_queue_id.push_back(write_issued);
    w_queue_data.push_back(data);
    w_queue_strb.push_back(strobe);
    w_queue_delay.push_back(w_delay);
    w_queue_id.push_back(write_issued);
    return write_issued;
  endfunction

  function automatic int read_push(logic [11:0] address, int delay);
    read_issued++;
    ar_queue_addr.push_back(address);
    ar_queue_delay.push_back(delay);
    ar_queue_id.push_back(read_issued);
    return read_issued;
  endfunction

  task automatic write_wait(int id);
    int epoch;
    int waited;
    epoch = axi_epoch;
    waited = 0;
    while (writes_completed < id && axi_epoch == epoch && waited < 400) begin
      @(posedge axi_clk);
      waited++;
    end
    if (waited >= 400)
      error($sformatf("AXI write %0d got no response", id));
  endtask

  task automatic read_wait(int id, output logic [31:0] data);
    int epoch;
    int waited;
    epoch = axi_epoch;
    waited = 0;
    while (reads_completed < id && axi_epoch == epoch && waited < 400) begin
      @(posedge axi_clk);
      waited++;
    end
    if (waited >= 400)
      error($sformatf("AXI read %0d got no data", id));
    data = read_data[id % RING];
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    write_wait(write_push(address, data, strobe, random_range(0, 1), random_range(0, 1)));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    read_wait(read_push(address, 0), data);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] value, string name);
    logic [31:0] data;
    reg_read(address, data);
    check(data === value, $sformatf("%s reads %08h, expected %08h", name, data, value));
  endtask
