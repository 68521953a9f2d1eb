// Self-checking top-level testbench of dupion_pdu
`timescale 1ns/1ps

module dupion_pdu_tb;

  localparam int CLUSTERS = 32;
  localparam int THREADS = 16;
  localparam int PARTITIONS = 4;
  localparam int BANKS = 8;
  localparam int ROM_SIZE = 1280;
  localparam int ROM_MIN = 0;
  localparam int ROM_MIXED = 512;
  localparam int ROM_ROWS = 1024;
  localparam int MAX_PACKETS = 16384;
  localparam int MAX_CYCLES = 65536;
  localparam int RING = 1024;
  localparam logic [31:0] ALTERNATE_SEED = 32'h2C3A94E1;
  localparam logic [31:0] ID_VALUE = 32'h5044_0001;
  localparam int HEADER_LATENCY_LIMIT = 13;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CLUSTER_ENABLE = 12'h00C;
  localparam logic [11:0] REG_RECLAIM = 12'h010;
  localparam logic [11:0] REG_HASH_SEED = 12'h014;
  localparam logic [11:0] REG_ADMITTED = 12'h020;

  // Counter index: register 0x020 + 4 * index
  localparam int C_ADMITTED = 0;
  localparam int C_DISPATCHED = 1;
  localparam int C_GROUP0 = 2;
  localparam int C_RELEASES = 6;
  localparam int C_RELEASE_ERRORS = 7;
  localparam int COUNTERS = 8;

  // Port event histories: accepted first segments, beat 0 seen, beat 2 seen, beat 2 per partition,
  // accepted releases, dropped releases
  localparam int E_ACCEPTED = 0;
  localparam int E_BEAT0 = 1;
  localparam int E_BEAT2 = 2;
  localparam int E_GROUP0 = 3;
  localparam int E_RELEASES = 7;
  localparam int E_ERRORS = 8;
  localparam int EVENTS = 9;

  localparam int FREE = 0;
  localparam int CLAIMED = 1;
  localparam int DELIVERED = 2;
  localparam int RELEASING = 3;

  localparam int P_ACCEPTED = 1;
  localparam int P_DELIVERED = 2;
  localparam int P_DISCARDED = 3;

  // Clocks
  real period_ns;
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  // Ports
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

  dupion_pdu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .rx_tdata       (rx_tdata),
    .rx_tkeep       (rx_tkeep),
    .rx_tlast       (rx_tlast),
    .rx_tuser       (rx_tuser),
    .rx_tvalid      (rx_tvalid),
    .rx_tready      (rx_tready),
    .body_tdata     (body_tdata),
    .body_tkeep     (body_tkeep),
    .body_tlast     (body_tlast),
    .body_tuser     (body_tuser),
    .body_tvalid    (body_tvalid),
    .body_tready    (body_tready),
    .cw_valid       (cw_valid),
    .cw_addr        (cw_addr),
    .cw_data        (cw_data),
    .cr_valid       (cr_valid),
    .cr_thread      (cr_thread),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Packet streams from the reference model
  logic [631:0] rom [ROM_SIZE];

  // Error reporting
  int errors;

  function automatic void error(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition)
      error(text);
  endfunction

  // Random numbers (xorshift), so that every simulator draws the same stream
  logic [63:0] random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // Body segment contents, a function of the packet and segment number
  function automatic logic [511:0] body_word(int packet, int segment);
    logic [511:0] word;
    logic [31:0] mix;
    for (int i = 0; i < 16; i++) begin
      mix = packet * 32'h9E3779B1 + segment * 32'h85EBCA77 + i * 32'hC2B2AE3D;
      mix ^= mix >> 15;
      mix *= 32'h2C1B3C6D;
      mix ^= mix >> 12;
      word[32 * i +: 32] = mix;
    end
    return word;
  endfunction

  function automatic logic [63:0] keep_for(int bytes);
    if (bytes >= 64)
      return '1;
    if (bytes <= 0)
      return 64'h1;
    return (64'h1 << bytes) - 1;
  endfunction

  // Record fields
  function automatic logic [511:0] rom_header(int index);
    return rom[index][511:0];
  endfunction

  function automatic logic [23:0] rom_handle(int index);
    return rom[index][535:512];
  endfunction

  function automatic logic [15:0] rom_length(int index);
    return rom[index][551:536];
  endfunction

  function automatic int rom_segments(int index);
    return int'(rom[index][559:552]);
  endfunction

  function automatic logic [7:0] rom_flags(int index);
    return rom[index][567:560];
  endfunction

  function automatic logic [31:0] rom_crc(int index, bit alternate);
    return alternate ? rom[index][631:600] : rom[index][599:568];
  endfunction

  // Time and resets as the bench sees them
  int cycle;
  int axi_cycle;
  bit core_in_reset;
  int core_reset_edge;
  int core_release_edge;
  bit core_sweep_wait;
  bit judging;
  int core_resets;
  bit axi_in_reset;
  int axi_reset_edge;
  int axi_release_edge;
  bit axi_judging;
  int axi_resets;

  // Packet table, indexed by the global acceptance number
  int accepted_total;
  int delivered_total;
  int discarded_total;
  int epoch_base;
  int pkt_rom [MAX_PACKETS];
  int pkt_state [MAX_PACKETS];
  int pkt_accept_edge [MAX_PACKETS];
  int pkt_beat0_edge [MAX_PACKETS];
  int pkt_beat1_edge [MAX_PACKETS];
  int pkt_body_last_edge [MAX_PACKETS];
  int pkt_seed_mode [MAX_PACKETS];
  bit pkt_seed_used [MAX_PACKETS];
  int pkt_bucket [MAX_PACKETS];
  logic [31:0] pkt_sequence [MAX_PACKETS];
  int pkt_cluster [MAX_PACKETS];
  int pkt_beat2_edge [MAX_PACKETS];
  int pkt_release_edge [MAX_PACKETS];
  int pkt_left_by [MAX_PACKETS];
  int pkt_epoch [MAX_PACKETS];

  // Segments in acceptance order: a first segment has left the two-entry skid once the second
  // segment after it is accepted
  int segments_accepted;
  int segment_packet [RING];

  // Sequence splits: a reset (exact) or a clear (somewhere in a window of acceptance numbers)
  int split_low [64];
  int split_high [64];
  int splits;

  // Ingress source
  bit src_enable;
  int src_base;
  int src_count;
  int src_next;
  int src_packets_left;
  int src_valid_percent;
  int src_seed_mode;
  bit src_active;
  int src_rom_index;
  int src_segment;
  int src_segments;
  int src_packet;
  int packets_sent;

  // Body receiver
  int body_mode;
  int body_percent;
  int body_queue_packet [$];
  int body_queue_segment [$];
  bit body_last_valid;
  bit body_last_ready;
  logic [511:0] body_last_data;
  logic [63:0] body_last_keep;
  logic body_last_last;
  logic [23:0] body_last_user;
  int body_segments_seen;

  // Cluster models
  int thread_state [CLUSTERS][THREADS];
  int thread_release_edge [CLUSTERS][THREADS];
  int thread_hold_until [CLUSTERS][THREADS];
  int thread_packet [CLUSTERS][THREADS];
  int write_beat [CLUSTERS];
  int write_thread [CLUSTERS];
  logic [255:0] write_data0 [CLUSTERS];
  logic [255:0] write_data1 [CLUSTERS];
  int write_beat0_edge [CLUSTERS];
  int write_beat1_edge [CLUSTERS];
  int cluster_last_tag [CLUSTERS];
  logic [5:0] cluster_last_addr [CLUSTERS];
  logic [255:0] cluster_last_data [CLUSTERS];
  bit cluster_hold_known [CLUSTERS];
  bit cluster_release_enable [CLUSTERS];
  bit cluster_reclaimed [CLUSTERS];
  int cluster_enabled_until [CLUSTERS];
  logic [31:0] enable_possible;
  int hold_min;
  int hold_max;
  bit withhold;
  int inject_queue [$];
  int injected_errors;
  bit release_drive_valid [CLUSTERS];
  int release_drive_thread [CLUSTERS];
  int release_rotate;
  int hook_write_id;
  int hook_cluster;
  int hook_fired_edge;

  // Writer banks and their shared metadata port
  int bank_beat1_edge [BANKS];
  int bank_beat2_edge [BANKS];
  int metadata_winner [PARTITIONS];
  int metadata_ties;

  // Headers open at each cluster's write port, beat 0 seen and beat 2 not yet
  int headers_open [CLUSTERS];

  // Event histories and counter expectations
  int event_total [EVENTS];
  int event_history [EVENTS][MAX_CYCLES];
  int counter_base_low [COUNTERS];
  int counter_base_high [COUNTERS];

  // Measurements
  int latency_probe_packet;
  int header_latency_max;
  int header_latency_samples;
  int release_latency_max;
  int release_latency_samples;
  int probe_release_edge;
  int probe_release_cluster;
  int probe_release_thread;
  bit probe_release_armed;

  `include "pdu_tb_axi.svh"

  // Clocks: axi_clk rises with every other clk rising edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.17647;
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Bench state at time zero, so that no variable is left to the simulator's start values
  task automatic clear_bench_state();
    errors = 0;
    cycle = 0;
    axi_cycle = 0;
    core_in_reset = 1'b0;
    core_reset_edge = 0;
    core_release_edge = 0;
    core_sweep_wait = 1'b0;
    judging = 1'b0;
    core_resets = 0;
    axi_in_reset = 1'b0;
    axi_reset_edge = 0;
    axi_release_edge = 0;
    axi_judging = 1'b0;
    axi_resets = 0;
    accepted_total = 0;
    delivered_total = 0;
    discarded_total = 0;
    epoch_base = 0;
    for (int i = 0; i < MAX_PACKETS; i++) begin
      pkt_rom[i] = 0;
      pkt_state[i] = 0;
      pkt_accept_edge[i] = 0;
      pkt_beat0_edge[i] = 0;
      pkt_beat1_edge[i] = 0;
      pkt_body_last_edge[i] = -1;
      pkt_seed_mode[i] = 0;
      pkt_seed_used[i] = 1'b0;
      pkt_bucket[i] = 0;
      pkt_sequence[i] = '0;
      pkt_cluster[i] = -1;
      pkt_beat2_edge[i] = 0;
      pkt_release_edge[i] = -1;
      pkt_left_by[i] = -1;
      pkt_epoch[i] = 0;
    end
    segments_accepted = 0;
    for (int i = 0; i < RING; i++)
      segment_packet[i] = -1;
    for (int i = 0; i < 64; i++) begin
      split_low[i] = 0;
      split_high[i] = 0;
    end
    splits = 0;
    src_enable = 1'b0;
    src_base = ROM_MIN;
    src_count = 512;
    src_next = 0;
    src_packets_left = 0;
    src_valid_percent = 100;
    src_seed_mode = 0;
    src_active = 1'b0;
    src_rom_index = 0;
    src_segment = 0;
    src_segments = 1;
    src_packet = 0;
    packets_sent = 0;
    body_mode = 0;
    body_percent = 100;
    body_queue_packet.delete();
    body_queue_segment.delete();
    body_last_valid = 1'b0;
    body_last_ready = 1'b0;
    body_last_data = '0;
    body_last_keep = '0;
    body_last_last = 1'b0;
    body_last_user = '0;
    body_segments_seen = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int t = 0; t < THREADS; t++) begin
        thread_state[c][t] = FREE;
        thread_release_edge[c][t] = -100;
        thread_hold_until[c][t] = 0;
        thread_packet[c][t] = -1;
      end
      write_beat[c] = 0;
      write_thread[c] = 0;
      write_data0[c] = '0;
      write_data1[c] = '0;
      write_beat0_edge[c] = 0;
      write_beat1_edge[c] = 0;
      cluster_last_tag[c] = -1;
      cluster_last_addr[c] = '0;
      cluster_last_data[c] = '0;
      cluster_hold_known[c] = 1'b0;
      cluster_release_enable[c] = 1'b1;
      cluster_reclaimed[c] = 1'b0;
      cluster_enabled_until[c] = 0;
      release_drive_valid[c] = 1'b0;
      release_drive_thread[c] = 0;
      headers_open[c] = 0;
    end
    enable_possible = '1;
    hold_min = 2;
    hold_max = 40;
    withhold = 1'b0;
    inject_queue.delete();
    injected_errors = 0;
    release_rotate = 0;
    hook_write_id = -1;
    hook_cluster = 0;
    hook_fired_edge = -1;
    clear_metadata_turns();
    metadata_ties = 0;
    for (int k = 0; k < EVENTS; k++) begin
      event_total[k] = 0;
      for (int i = 0; i < MAX_CYCLES; i++)
        event_history[k][i] = 0;
    end
    for (int k = 0; k < COUNTERS; k++) begin
      counter_base_low[k] = 0;
      counter_base_high[k] = 0;
    end
    latency_probe_packet = -1;
    header_latency_max = 0;
    header_latency_samples = 0;
    release_latency_max = 0;
    release_latency_samples = 0;
    probe_release_edge = 0;
    probe_release_cluster = 0;
    probe_release_thread = 0;
    probe_release_armed = 1'b0;
    clear_axi_state();
  endtask

  // Reset of the core domain's neighbours: source, body receiver and clusters go with rst_n
  function automatic void core_reset_seen();
    core_resets++;
    for (int g = epoch_base; g < accepted_total; g++)
      if (pkt_state[g] == P_ACCEPTED) begin
        pkt_state[g] = P_DISCARDED;
        discarded_total++;
      end
    epoch_base = accepted_total;
    for (int i = 1; i <= 2; i++)
      if (segments_accepted >= i)
        segment_packet[(segments_accepted - i) % RING] = -1;
    if (splits < 64) begin
      split_low[splits] = accepted_total;
      split_high[splits] = accepted_total;
      splits++;
    end
    src_active = 1'b0;
    body_queue_packet.delete();
    body_queue_segment.delete();
    body_last_valid = 1'b0;
    inject_queue.delete();
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int t = 0; t < THREADS; t++) begin
        thread_state[c][t] = FREE;
        thread_release_edge[c][t] = cycle;
        thread_packet[c][t] = -1;
      end
      write_beat[c] = 0;
      cluster_last_tag[c] = -1;
      cluster_hold_known[c] = 1'b0;
      release_drive_valid[c] = 1'b0;
      headers_open[c] = 0;
    end
    clear_metadata_turns();
    // Counters restart from zero
    for (int k = 0; k < COUNTERS; k++) begin
      counter_base_low[k] = counter_event_total(k);
      counter_base_high[k] = counter_event_total(k);
    end
  endfunction

  function automatic int counter_event(int counter);
    case (counter)
      C_ADMITTED: return E_ACCEPTED;
      C_DISPATCHED: return E_BEAT2;
      C_RELEASES: return E_RELEASES;
      C_RELEASE_ERRORS: return E_ERRORS;
      default: return E_GROUP0 + counter - C_GROUP0;
    endcase
  endfunction

  function automatic int counter_event_total(int counter);
    return event_total[counter_event(counter)];
  endfunction

  function automatic int history(int kind, int edge_number);
    if (edge_number < 0)
      return 0;
    if (edge_number > cycle)
      edge_number = cycle;
    return event_history[kind][edge_number % MAX_CYCLES];
  endfunction

  // Ingress: record a handshake at this edge
  function automatic void source_sample();
    int g;
    if (!(rx_tvalid && rx_tready))
      return;
    if (!src_active) begin
      error("rx handshake while the source offers nothing");
      return;
    end
    if (segments_accepted >= 2 && segment_packet[(segments_accepted - 2) % RING] >= 0)
      pkt_left_by[segment_packet[(segments_accepted - 2) % RING]] = cycle;
    segment_packet[segments_accepted % RING] = (src_segment == 0) ? accepted_total : -1;
    segments_accepted++;
    if (src_segment == 0) begin
      g = accepted_total;
      if (g >= MAX_PACKETS) begin
        error("packet table full");
        return;
      end
      accepted_total++;
      src_packet = g;
      pkt_rom[g] = src_rom_index;
      pkt_state[g] = P_ACCEPTED;
      pkt_accept_edge[g] = cycle;
      pkt_body_last_edge[g] = -1;
      pkt_seed_mode[g] = src_seed_mode;
      pkt_bucket[g] = int'(rom_crc(src_rom_index, src_seed_mode == 1) & 32'h3FF);
      pkt_cluster[g] = -1;
      pkt_release_edge[g] = -1;
      pkt_left_by[g] = -1;
      pkt_epoch[g] = core_resets;
      event_total[E_ACCEPTED]++;
    end else begin
      body_queue_packet.push_back(src_packet);
      body_queue_segment.push_back(src_segment);
    end
    src_segment++;
    if (src_segment >= src_segments) begin
      src_active = 1'b0;
      packets_sent++;
    end
  endfunction

  // Ingress: drive for the next cycle
  function automatic void source_drive(bit in_reset);
    bit hold;
    hold = rx_tvalid && !rx_tready && src_active && !in_reset;
    if (!src_active && src_enable && src_packets_left > 0) begin
      src_active = 1'b1;
      src_rom_index = src_base + src_next;
      src_next = (src_next + 1) % src_count;
      src_packets_left--;
      src_segment = 0;
      src_segments = rom_segments(src_rom_index);
      if (src_segments < 1)
        src_segments = 1;
    end
    if (hold)
      return;
    if (!src_active || !chance(src_valid_percent)) begin
      rx_tvalid <= 1'b0;
      rx_tdata <= {16{random32()}};
      rx_tkeep <= {random32(), random32()};
      rx_tlast <= random32() % 2;
      rx_tuser <= {random32(), random32()};
      return;
    end
    rx_tvalid <= 1'b1;
    rx_tlast <= (src_segment == src_segments - 1);
    if (src_segment == 0) begin
      rx_tdata <= rom_header(src_rom_index);
      rx_tuser <= {rom_length(src_rom_index), rom_handle(src_rom_index)};
      rx_tkeep <= (src_segments == 1) ? keep_for(int'(rom_length(src_rom_index))) : '1;
    end else begin
      rx_tdata <= body_word(src_packet, src_segment);
      rx_tuser <= {random32(), random32()};
      rx_tkeep <= (src_segment == src_segments - 1)
                  ? keep_for(int'(rom_length(src_rom_index)) - 64 * src_segment) : '1;
    end
  endfunction

  // Body port: scoreboard and AXI4-Stream hold rules
  function automatic void body_sample();
    int g;
    int segment;
    int rom_index;
    logic [63:0] keep;
    if (body_last_valid && !body_last_ready) begin
      check(body_tvalid === 1'b1, "body_tvalid fell without a handshake");
      check(body_tdata === body_last_data && body_tkeep === body_last_keep && body_tlast === body_last_last
            && body_tuser === body_last_user, "body segment changed while body_tready was low");
    end
    if (body_tvalid && body_queue_packet.size() > 0) begin
      g = body_queue_packet[0];
      segment = body_queue_segment[0];
      if (segment == rom_segments(pkt_rom[g]) - 1 && pkt_body_last_edge[g] < 0)
        pkt_body_last_edge[g] = cycle;
    end
    if (body_tvalid && body_tready) begin
      body_segments_seen++;
      if (body_queue_packet.size() == 0) begin
        error($sformatf("body segment with handle %06h that no packet sent", body_tuser));
      end else begin
        g = body_queue_packet.pop_front();
        segment = body_queue_segment.pop_front();
        rom_index = pkt_rom[g];
        keep = (segment == rom_segments(rom_index) - 1)
               ? keep_for(int'(rom_length(rom_index)) - 64 * segment) : '1;
        check(body_tdata === body_word(g, segment),
              $sformatf("body data of packet %0d segment %0d", g, segment));
        check(body_tkeep === keep, $sformatf("body_tkeep of packet %0d segment %0d", g, segment));
        check(body_tlast === (segment == rom_segments(rom_index) - 1),
              $sformatf("body_tlast of packet %0d segment %0d", g, segment));
        check(body_tuser === rom_handle(rom_index),
              $sformatf("body_tuser %06h of packet %0d, expected %06h", body_tuser, g, rom_handle(rom_index)));
      end
    end
    body_last_valid = body_tvalid;
    body_last_ready = body_tready;
    body_last_data = body_tdata;
    body_last_keep = body_tkeep;
    body_last_last = body_tlast;
    body_last_user = body_tuser;
  endfunction

  function automatic void body_drive();
    case (body_mode)
      0: body_tready <= 1'b1;
      1: body_tready <= ~body_tready;
      2: body_tready <= chance(body_percent);
      default: body_tready <= 1'b0;
    endcase
  endfunction

  // Metadata port turns, cleared by rst_n
  function automatic void clear_metadata_turns();
    for (int b = 0; b < BANKS; b++) begin
      bank_beat1_edge[b] = -100;
      bank_beat2_edge[b] = -100;
    end
    for (int p = 0; p < PARTITIONS; p++)
      metadata_winner[p] = -1;
  endfunction

  // Beat 2 comes on the edge after beat 1, unless both writers of the partition sent beat 1 at the
  // same edge and so wanted the metadata port in the same cycle. The port then goes to each writer in
  // turn, and the other sends its beat 2 one edge later.
  function automatic void metadata_turn(int c);
    int bank;
    int other;
    int partition;
    int gap;
    bank = c / 4;
    other = bank ^ 1;
    partition = c / 8;
    gap = cycle - bank_beat1_edge[bank];
    bank_beat2_edge[bank] = cycle;
    if (bank_beat1_edge[other] != bank_beat1_edge[bank]) begin
      check(gap == 1, $sformatf("cluster %0d: beat 2 came %0d edges after beat 1, and the other writer of partition %0d sent no beat 1 with it",
                                c, gap, partition));
    end else if (gap == 1) begin
      metadata_ties++;
      check(metadata_winner[partition] != bank % 2,
            $sformatf("partition %0d: writer %0d had the metadata port on two ties in a row", partition, bank % 2));
      metadata_winner[partition] = bank % 2;
    end else begin
      check(gap == 2 && bank_beat2_edge[other] == cycle - 1,
            $sformatf("cluster %0d: beat 2 came %0d edges after a beat 1 that tied with writer %0d, whose beat 2 came %0d edges after it",
                      c, gap, other % 2, bank_beat2_edge[other] - bank_beat1_edge[bank]));
    end
  endfunction

  // Beat 2: compare the header and metadata with the packet that the order tag names
  function automatic void header_complete(int c, logic [255:0] metadata_beat);
    logic [127:0] metadata;
    logic [31:0] tag;
    logic [31:0] crc;
    int g;
    int rom_index;
    int thread;
    int launch;
    metadata = metadata_beat[127:0];
    tag = metadata[31:0];
    thread = write_thread[c];
    check(metadata_beat[255:128] == '0, $sformatf("cluster %0d beat 2 bits 255:128 not zero", c));
    if (tag >= 32'(accepted_total - epoch_base)) begin
      error($sformatf("cluster %0d thread %0d: order tag %0d was never accepted (%0d accepted)", c, thread,
                      tag, accepted_total - epoch_base));
      return;
    end
    g = epoch_base + int'(tag);
    rom_index = pkt_rom[g];
    if (pkt_state[g] != P_ACCEPTED) begin
      error($sformatf("cluster %0d: header of order tag %0d delivered twice", c, tag));
      return;
    end
    pkt_state[g] = P_DELIVERED;
    delivered_total++;
    pkt_cluster[g] = c;
    pkt_beat0_edge[g] = write_beat0_edge[c];
    pkt_beat1_edge[g] = write_beat1_edge[c];
    pkt_beat2_edge[g] = cycle;
    thread_packet[c][thread] = g;

    check({write_data1[c], write_data0[c]} === rom_header(rom_index),
          $sformatf("cluster %0d: header bytes of order tag %0d", c, tag));
    check(metadata[103:80] === rom_handle(rom_index),
          $sformatf("cluster %0d: handle %06h of order tag %0d, expected %06h", c, metadata[103:80], tag,
                    rom_handle(rom_index)));
    check(metadata[119:104] === rom_length(rom_index),
          $sformatf("cluster %0d: length %0d of order tag %0d, expected %0d", c, metadata[119:104], tag,
                    rom_length(rom_index)));
    check(metadata[127:120] === rom_flags(rom_index),
          $sformatf("cluster %0d: flags %02h of order tag %0d, expected %02h", c, metadata[127:120], tag,
                    rom_flags(rom_index)));

    // Hash: a seed change in flight may leave either seed, resolved here
    if (pkt_seed_mode[g] == 2) begin
      if (metadata[79:64] === rom_crc(rom_index, 1'b1)[15:0])
        pkt_seed_used[g] = 1'b1;
      else
        pkt_seed_used[g] = 1'b0;
    end else begin
      pkt_seed_used[g] = (pkt_seed_mode[g] == 1);
    end
    crc = rom_crc(rom_index, pkt_seed_used[g]);
    pkt_bucket[g] = int'(crc & 32'h3FF);
    check(metadata[79:64] === crc[15:0],
          $sformatf("cluster %0d: hash %04h of order tag %0d, expected %04h", c, metadata[79:64], tag, crc[15:0]));
    pkt_sequence[g] = metadata[63:32];

    // Admission order per cluster
    check(int'(tag) > cluster_last_tag[c],
          $sformatf("cluster %0d: order tag %0d after %0d", c, tag, cluster_last_tag[c]));
    cluster_last_tag[c] = int'(tag);

    // The cluster was enabled at some point between acceptance and beat 0
    check(enable_possible[c] || cluster_enabled_until[c] >= pkt_accept_edge[g],
          $sformatf("cluster %0d was disabled when order tag %0d was admitted", c, tag));

    // A first segment leaves the skid behind the body of the packet ahead of it
    if (g > epoch_base && rom_segments(pkt_rom[g - 1]) > 1)
      check(pkt_body_last_edge[g - 1] >= 0 && pkt_body_last_edge[g - 1] <= write_beat0_edge[c] - 7,
            $sformatf("order tag %0d was admitted before the body of the packet ahead of it left", tag));

    // Latency of an isolated packet
    launch = write_beat0_edge[c] - 1;
    if (g == latency_probe_packet) begin
      header_latency_samples++;
      if (launch - pkt_accept_edge[g] > header_latency_max)
        header_latency_max = launch - pkt_accept_edge[g];
      check(launch - pkt_accept_edge[g] <= HEADER_LATENCY_LIMIT,
            $sformatf("header latency %0d edges, the limit is %0d", launch - pkt_accept_edge[g],
                      HEADER_LATENCY_LIMIT));
    end
  endfunction

  // Done reports against claims
  // The arbiter's credit proof assumes (done_claimed) that a done report names a cluster holding a
  // header claimed since the last reset and not yet reported. The reports do not reach the top's ports
  // and the bench may not reach into dut, so each cluster's write port stands in: a header shows beat 0
  // there only after the arbiter's claim, and the writer sends the bank's done report at the edge that
  // loads beat 2. Not covered are a partition whose report departs from its beat 2 and a header path
  // that takes a claim to another cluster; the counter reads compare each partition's done reports
  // with its beats 2, but not the cluster that each report names.
  function automatic void check_done_claimed();
    bit claimed;
    bit reported;
    int pending;
    for (int c = 0; c < CLUSTERS; c++) begin
      claimed = cw_valid[c] === 1'b1 && cw_addr[6 * c +: 2] === 2'd0;
      reported = cw_valid[c] === 1'b1 && cw_addr[6 * c +: 2] === 2'd2;
      pending = headers_open[c] + int'(claimed);
      if (reported && pending == 0)
        error($sformatf("cluster %0d: done report with no header claimed since the reset and not yet reported", c));
      else
        headers_open[c] = pending - int'(reported);
    end
  endfunction

  // One bad done report on request: beat 2 forced onto an idle cluster's write port for one edge,
  // during the sweep after the first reset, when no header is on its way
  localparam int INJECT_CLUSTER = 9;

  initial begin
    logic [5:0] address_before;
    if ($test$plusargs("inject_bad_done")) begin
      wait (judging);
      repeat (8) @(negedge clk);
      address_before = cw_addr[6 * INJECT_CLUSTER +: 6];
      force cw_valid[INJECT_CLUSTER] = 1'b1;
      force cw_addr[6 * INJECT_CLUSTER +: 6] = {address_before[5:2], 2'd2};
      @(negedge clk);
      // Force the idle values back before the release. Verilator keeps a released value until the
      // port's driver changes, and the port of an idle cluster does not.
      force cw_valid[INJECT_CLUSTER] = 1'b0;
      force cw_addr[6 * INJECT_CLUSTER +: 6] = address_before;
      release cw_valid[INJECT_CLUSTER];
      release cw_addr[6 * INJECT_CLUSTER +: 6];
    end
  end

  // Cluster write ports
  function automatic void clusters_sample();
    logic [5:0] address;
    logic [255:0] data;
    int thread;
    int beat;
    for (int c = 0; c < CLUSTERS; c++) begin
      address = cw_addr[6 * c +: 6];
      data = cw_data[256 * c +: 256];
      thread = int'(address[5:2]);
      beat = int'(address[1:0]);
      if (cw_valid[c] && cluster_reclaimed[c])
        error($sformatf("cluster %0d: beat after its reclaim was done", c));
      if (!cw_valid[c]) begin
        if (cluster_hold_known[c])
          check(address === cluster_last_addr[c] && data === cluster_last_data[c],
                $sformatf("cluster %0d: cw_addr or cw_data changed while cw_valid was low", c));
      end else if (write_beat[c] == 0) begin
        if (beat != 0) begin
          error($sformatf("cluster %0d thread %0d: beat %0d where beat 0 was due", c, thread, beat));
        end else begin
          if (thread_state[c][thread] != FREE)
            error($sformatf("cluster %0d thread %0d: beat 0 while the thread is still owned", c, thread));
          else if (cycle - 1 < thread_release_edge[c][thread] + 9)
            error($sformatf("cluster %0d thread %0d: beat 0 %0d edges after its release was sampled", c, thread,
                            cycle - 1 - thread_release_edge[c][thread]));
          thread_state[c][thread] = CLAIMED;
          write_thread[c] = thread;
          write_data0[c] = data;
          write_beat0_edge[c] = cycle;
          write_beat[c] = 1;
          event_total[E_BEAT0]++;
          if (probe_release_armed) begin
            probe_release_armed = 1'b0;
            check(c == probe_release_cluster && thread == probe_release_thread,
                  $sformatf("packet went to cluster %0d thread %0d, the only free thread was %0d.%0d", c, thread,
                            probe_release_cluster, probe_release_thread));
            release_latency_samples++;
            if (cycle - 1 - probe_release_edge - 8 > release_latency_max)
              release_latency_max = cycle - 1 - probe_release_edge - 8;
            check(cycle - 1 - probe_release_edge - 8 <= 5,
                  $sformatf("release latency %0d cycles, the limit is 5", cycle - 1 - probe_release_edge - 8));
          end
        end
      end else if (thread != write_thread[c] || beat != write_beat[c]) begin
        error($sformatf("cluster %0d: beat %0d of thread %0d where beat %0d of thread %0d was due", c, beat,
                        thread, write_beat[c], write_thread[c]));
        write_beat[c] = 0;
        thread_state[c][write_thread[c]] = FREE;
      end else if (beat == 1) begin
        write_data1[c] = data;
        write_beat[c] = 2;
        bank_beat1_edge[c / 4] = cycle;
        write_beat1_edge[c] = cycle;
      end else begin
        write_beat[c] = 0;
        metadata_turn(c);
        thread_state[c][thread] = DELIVERED;
        thread_hold_until[c][thread] = cycle + random_range(hold_min, hold_max);
        event_total[E_BEAT2]++;
        event_total[E_GROUP0 + c / 8]++;
        header_complete(c, data);
      end
      cluster_last_addr[c] = address;
      cluster_last_data[c] = data;
      cluster_hold_known[c] = 1'b1;
    end
  endfunction

  // Releases sampled at this edge, judged before the beats seen at the same edge: a thread counts as
  // delivered from the first release that the cluster could send after taking beat 2
  function automatic void releases_sample();
    int t;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (!release_drive_valid[c])
        continue;
      t = release_drive_thread[c];
      if ($test$plusargs("trace_releases"))
        $display("release %0d.%0d sampled at %0d, thread state %0d", c, t, cycle, thread_state[c][t]);
      if (thread_state[c][t] == RELEASING || thread_state[c][t] == DELIVERED) begin
        thread_state[c][t] = FREE;
        thread_release_edge[c][t] = cycle;
        if (thread_packet[c][t] >= 0)
          pkt_release_edge[thread_packet[c][t]] = cycle;
        thread_packet[c][t] = -1;
        event_total[E_RELEASES]++;
        if (probe_release_armed && c == probe_release_cluster && t == probe_release_thread)
          probe_release_edge = cycle;
      end else begin
        event_total[E_ERRORS]++;
      end
    end
  endfunction

  // Releases for the next cycle: injected ones first, then threads whose hold has run out
  function automatic void releases_drive(bit in_reset);
    logic [31:0] valid;
    logic [127:0] threads;
    bit taken [CLUSTERS];
    int entry;
    int c;
    int t;
    int remaining [$];
    valid = '0;
    threads = cr_thread;
    for (int i = 0; i < CLUSTERS; i++) begin
      taken[i] = 1'b0;
      release_drive_valid[i] = 1'b0;
    end
    if (!in_reset) begin
      while (inject_queue.size() > 0) begin
        entry = inject_queue.pop_front();
        c = entry / THREADS;
        t = entry % THREADS;
        if (taken[c]) begin
          remaining.push_back(entry);
        end else begin
          taken[c] = 1'b1;
          valid[c] = 1'b1;
          threads[4 * c +: 4] = 4'(t);
          release_drive_valid[c] = 1'b1;
          release_drive_thread[c] = t;
          if (thread_state[c][t] == DELIVERED)
            thread_state[c][t] = RELEASING;
          else
            injected_errors++;
        end
      end
      inject_queue = remaining;
      if (!withhold) begin
        release_rotate = (release_rotate + 1) % THREADS;
        for (int k = 0; k < CLUSTERS; k++) begin
          if (taken[k] || !cluster_release_enable[k])
            continue;
          for (int j = 0; j < THREADS; j++) begin
            t = (j + release_rotate) % THREADS;
            if (thread_state[k][t] == DELIVERED && thread_hold_until[k][t] <= cycle) begin
              taken[k] = 1'b1;
              valid[k] = 1'b1;
              threads[4 * k +: 4] = 4'(t);
              release_drive_valid[k] = 1'b1;
              release_drive_thread[k] = t;
              thread_state[k][t] = RELEASING;
              break;
            end
          end
        end
      end
    end
    for (int k = 0; k < CLUSTERS; k++)
      if (!valid[k])
        threads[4 * k +: 4] = 4'(random32());
    cr_valid <= valid;
    cr_thread <= threads;
  endfunction

  // Core clock edge: sample, check, then drive
  always @(posedge clk) begin
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_reset_edge = cycle;
        core_reset_seen();
      end
      // The ready falls at the second edge that samples the reset low
      if (cycle > core_reset_edge + 1)
        check(rx_tready === 1'b0, $sformatf("rx_tready high at the %0d. edge that sampled rst_n low", cycle - core_reset_edge + 1));
      for (int c = 0; c < CLUSTERS; c++) begin
        release_drive_valid[c] = 1'b0;
        cluster_hold_known[c] = 1'b0;
      end
      source_drive(1'b1);
      body_drive();
      releases_drive(1'b1);
    end else begin
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        core_release_edge = cycle;
        core_sweep_wait = 1'b1;
        judging = 1'b1;
      end
      if (judging) begin
        if (core_sweep_wait) begin
          if (rx_tready) begin
            check(cycle >= core_release_edge + 128,
                  $sformatf("rx_tready rose %0d edges after rst_n, before the sweep can end",
                            cycle - core_release_edge));
            core_sweep_wait = 1'b0;
          end else if (cycle > core_release_edge + 250) begin
            error("rx_tready still low 250 cycles after rst_n rose");
            core_sweep_wait = 1'b0;
          end
        end
        source_sample();
        body_sample();
        releases_sample();
        check_done_claimed();
        clusters_sample();
      end
      if (!judging && core_garbage) begin
        rx_tvalid <= chance(50);
        rx_tdata <= {16{random32()}};
        rx_tkeep <= {random32(), random32()};
        rx_tlast <= chance(50);
        rx_tuser <= {random32(), random32()};
        body_tready <= chance(50);
        cr_valid <= random32();
        cr_thread <= {random32(), random32(), random32(), random32()};
      end else begin
        source_drive(1'b0);
        body_drive();
        releases_drive(!judging);
      end
    end
    for (int k = 0; k < EVENTS; k++)
      event_history[k][cycle % MAX_CYCLES] = event_total[k];
    for (int c = 0; c < CLUSTERS; c++)
      if (enable_possible[c])
        cluster_enabled_until[c] = cycle;
    cycle <= cycle + 1;
  end

  `include "pdu_tb_tests.svh"

endmodule
