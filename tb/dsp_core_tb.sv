module dsp_core_tb;

  import dsp_pkg::*;

  typedef struct packed {
    logic we;
    logic [3:0] be;
    logic [31:0] addr;
    logic [31:0] wdata;
  } request_t;

  // clocks and resets
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  real period_ns;
  real cfg_period_ns;
  real cfg_phase_ns;
  longint cycle;
  longint cfg_cycle;

  // bundle ports
  logic bnd0_valid;
  logic [BW-1:0] bnd0_data;
  logic bnd0_ready;
  logic bnd1_valid;
  logic [BW-1:0] bnd1_data;
  logic bnd1_ready;

  // stall sources, combined onto the pin
  logic stall;
  logic stall_event;
  logic stall_random;
  logic stall_freeze;
  logic stall_level;

  // memory ports
  logic mem0_req;
  logic mem0_we;
  logic [3:0] mem0_be;
  logic [31:0] mem0_addr;
  logic [31:0] mem0_wdata;
  logic [31:0] mem0_rdata;
  logic mem1_req;
  logic mem1_we;
  logic [3:0] mem1_be;
  logic [31:0] mem1_addr;
  logic [31:0] mem1_wdata;
  logic [31:0] mem1_rdata;

  // pass-through
  logic pt_in_valid;
  logic [127:0] pt_in_data;
  logic pt_out_valid;
  logic [127:0] pt_out_data;

  // register port
  logic cfg_req;
  logic cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  // scan, held off
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  assign stall = stall_event | stall_random | stall_freeze | stall_level;

  dsp_core dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .bnd0_valid(bnd0_valid),
    .bnd0_data(bnd0_data),
    .bnd0_ready(bnd0_ready),
    .bnd1_valid(bnd1_valid),
    .bnd1_data(bnd1_data),
    .bnd1_ready(bnd1_ready),
    .stall(stall),
    .mem0_req(mem0_req),
    .mem0_we(mem0_we),
    .mem0_be(mem0_be),
    .mem0_addr(mem0_addr),
    .mem0_wdata(mem0_wdata),
    .mem0_rdata(mem0_rdata),
    .mem1_req(mem1_req),
    .mem1_we(mem1_we),
    .mem1_be(mem1_be),
    .mem1_addr(mem1_addr),
    .mem1_wdata(mem1_wdata),
    .mem1_rdata(mem1_rdata),
    .pt_in_valid(pt_in_valid),
    .pt_in_data(pt_in_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  dsp_core_tb_memory memory0 (
    .clk(clk),
    .req(mem0_req),
    .we(mem0_we),
    .be(mem0_be),
    .addr(mem0_addr),
    .wdata(mem0_wdata),
    .rdata(mem0_rdata)
  );

  dsp_core_tb_memory memory1 (
    .clk(clk),
    .req(mem1_req),
    .we(mem1_we),
    .be(mem1_be),
    .addr(mem1_addr),
    .wdata(mem1_wdata),
    .rdata(mem1_rdata)
  );

  // run settings
  string test_name;
  int case_file;
  longint watchdog_cycles;
  int cfg_timeout_cycles;
  int failed;

  // program under test
  logic [BW-1:0] pair_bundle [2][$];
  int pair_gap [2][$];
  request_t expected [2][$];
  longint handshake_cycle [2][$];
  int handshake_count [2];
  int request_count [2];
  longint request_cycle [2][$];
  logic program_active;
  logic program_done;
  string program_name;

  // stall events and random stalls
  int event_anchor [$];
  int event_offset [$];
  int event_length [$];
  int random_permille;
  int random_max_length;
  int random_left;
  logic drain_pending;

  // freezes with register-port accesses
  int freeze_kind [$];
  int freeze_anchor [$];
  int freeze_offset [$];
  int freeze_first [$];
  int freeze_count [$];
  int freeze_requests [2][$];
  logic freeze_done [$];
  int gate_of [int];
  logic access_we [$];
  logic [11:0] access_addr [$];
  logic [31:0] access_wdata [$];
  logic [31:0] access_expect [$];
  logic [31:0] access_mask [$];

  // latency probes, indexed by request number
  int probe_of [2][int];
  logic [31:0] probe_old [$];
  logic [31:0] probe_new [$];
  int probe_mac_pair [$];
  int probe_read_pair [$];
  int probe_group [$];
  int probe_seen [$];

  // results kept across programs for the figures
  int group_latency [int][$];
  int group_new [int][$];
  int window_first [int];
  int window_last [int];
  longint window_cycles [int];

  // reset in mid-traffic
  logic abort_armed;
  int abort_anchor;
  int abort_offset;
  int abort_length;
  int abort_stall;
  longint abort_cycle;
  logic abort_taken;

  // minimum reset lengths, interface document section 10.5
  int core_reset_min;
  int cfg_reset_min;

  // each reset as sampled at the last two edges of its clock, newest in bit 0
  logic [1:0] core_sampled;
  logic core_reset_acted = 1'b0;
  logic [1:0] cfg_sampled;
  int core_reset_falls;
  int cfg_reset_falls;
  realtime core_release_time;
  realtime cfg_release_time;
  int abort_cfg;

  // register-port ownership and the outcome of the last access
  logic port_busy;
  logic port_wanted;
  int access_core_falls;
  int access_cfg_falls;
  logic access_in_reset;
  logic access_abandoned;
  logic access_overlapped;
  longint access_raised_cycle;
  longint access_acknowledged_cycle;
  int zero_endings;
  int abandoned_accesses;

  // register-port reads beside a program
  logic traffic_on;
  logic [11:0] traffic_addr;
  logic [31:0] traffic_value;
  int traffic_count;

  // register-port resets inside a program
  int cfgreset_anchor [$];
  int cfgreset_offset [$];
  int cfgreset_extra [$];

  // loads must drive write data 0; counted over the run and reported at its
  // end, so that the other checks still run
  int load_count;
  int load_data_errors;

  // read data held between acknowledges
  logic [31:0] held_rdata;
  logic last_ack;
  logic cfg_reset_seen;

  // clk edge times, for the phase of the register-port clock
  realtime last_clk_rise;
  realtime clk_rise_before;
  realtime last_clk_fall;

  // failure report

  task automatic fail(input string reason);
    if (failed == 0) begin
      failed = 1;
      $display("BENCH FAIL %s (test %s, program %s, cycle %0d, time %0t)", reason, test_name, program_name, cycle, $time);
      $error("%s", reason);
      $finish;
    end
  endtask

  // clocks

  initial begin
    clk = 1'b0;
    cycle = 0;
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      cycle = cycle + 1;
      clk_rise_before = last_clk_rise;
      last_clk_rise = $realtime;
      #(period_ns / 2.0);
      clk = 1'b0;
      last_clk_fall = $realtime;
      #(period_ns / 2.0);
    end
  end

  // the register-port clock starts at an odd offset and runs asynchronously
  initial begin
    cfg_clk = 1'b0;
    cfg_cycle = 0;
    #(cfg_phase_ns);
    forever begin
      cfg_clk = 1'b1;
      cfg_cycle = cfg_cycle + 1;
      #(cfg_period_ns / 2.0);
      cfg_clk = 1'b0;
      #(cfg_period_ns / 2.0);
    end
  end

  // watchdog

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
    end
  end

  // pass-through: out equals in two cycles later, in every cycle

  logic [128:0] pass_history [2];
  int pass_cycles;

  initial begin
    pass_cycles = 0;
    pt_in_valid = 1'b0;
    pt_in_data = '0;
  end

  always @(negedge clk) begin
    logic [128:0] driven;

    if (pass_cycles >= 2) begin
      if ({pt_out_valid, pt_out_data} !== pass_history[1]) begin
        fail($sformatf("pass-through: out %h, expected %h", {pt_out_valid, pt_out_data}, pass_history[1]));
      end
    end
    driven = {$urandom, $urandom, $urandom, $urandom, $urandom};
    pt_in_valid = driven[128];
    pt_in_data = driven[127:0];
    pass_history[1] = pass_history[0];
    pass_history[0] = driven;
    pass_cycles = pass_cycles + 1;
  end

  // reset behaviour at the ports, interface document sections 6.5, 10.2 and 10.4

  always @(posedge clk) begin
    core_sampled <= {core_sampled[0], rst_n};
  end

  always @(posedge cfg_clk) begin
    cfg_sampled <= {cfg_sampled[0], cfg_rst_n};
  end

  always @(negedge clk) begin
    if (core_sampled[0] === 1'b0 && (bnd0_ready !== 1'b0 || bnd1_ready !== 1'b0)) begin
      fail("bundle ready is high after an edge at which rst_n was sampled low");
    end
    if (core_sampled === 2'b01 && (bnd0_ready !== 1'b1 || bnd1_ready !== 1'b1)) begin
      fail("bundle ready is not high after the first edge at which rst_n was sampled high");
    end
    if (core_sampled[1] === 1'b0 && (mem0_req !== 1'b0 || mem1_req !== 1'b0)) begin
      fail("memory request after an edge at which the retimed reset was active");
    end
    if (core_sampled[1] === 1'b0) begin
      core_reset_acted = 1'b1;
    end
    if (core_reset_acted && mem0_req === 1'b0 && (mem0_we !== 1'b0 || mem0_be !== 4'b0000)) begin
      fail($sformatf("cluster 0: we %b be %b without a request (interface document, 6.1)", mem0_we, mem0_be));
    end
    if (core_reset_acted && mem1_req === 1'b0 && (mem1_we !== 1'b0 || mem1_be !== 4'b0000)) begin
      fail($sformatf("cluster 1: we %b be %b without a request (interface document, 6.1)", mem1_we, mem1_be));
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_sampled[1] === 1'b0 && (cfg_ack !== 1'b0 || cfg_rdata !== 32'd0)) begin
      fail($sformatf("register port: acknowledge %b, read data %h after an edge of its retimed reset", cfg_ack, cfg_rdata));
    end
  end

  // read data changes only with a rising acknowledge (interface document, 7.3)

  always @(negedge cfg_clk) begin
    if (cfg_sampled[1] === 1'b0) begin
      cfg_reset_seen = 1'b1;
      held_rdata = 32'd0;
    end else if (cfg_ack === 1'b1 && last_ack !== 1'b1) begin
      held_rdata = cfg_rdata;
    end else if (cfg_reset_seen && cfg_rdata !== held_rdata) begin
      fail($sformatf("register port: read data changed from %h to %h without a new acknowledge", held_rdata, cfg_rdata));
    end
    last_ack = cfg_ack;
  end

  // memory requests against the model's, in order and exactly once

  task automatic check_request(input int cluster, input logic we, input logic [3:0] be, input logic [31:0] addr, input logic [31:0] wdata);
    int index;
    request_t want;
    int probe;
    logic data_ok;

    index = request_count[cluster];
    if (!program_active) begin
      fail($sformatf("cluster %0d: memory request outside a program (we %0d addr %h)", cluster, we, addr));
      return;
    end
    if (abort_taken && cycle > abort_cycle + 1) begin
      fail($sformatf("cluster %0d: memory request after core reset (we %0d addr %h)", cluster, we, addr));
      return;
    end
    if (index >= expected[cluster].size()) begin
      fail($sformatf("cluster %0d: request %0d is one more than the model's %0d (we %0d be %h addr %h wdata %h)", cluster, index, expected[cluster].size(), we, be, addr, wdata));
      return;
    end
    want = expected[cluster][index];
    data_ok = !we || wdata == want.wdata;
    if (!we) begin
      load_count = load_count + 1;
      if (wdata !== 32'd0) begin
        if (load_data_errors == 0) begin
          $display("cluster %0d request %0d: load with write data %h, not 0 (specification, section 5.6)", cluster, index, wdata);
        end
        load_data_errors = load_data_errors + 1;
      end
    end
    if (probe_of[cluster].exists(index)) begin
      probe = probe_of[cluster][index];
      if (wdata == probe_new[probe]) begin
        probe_seen[probe] = 1;
        data_ok = 1'b1;
      end else if (wdata == probe_old[probe]) begin
        probe_seen[probe] = 0;
        data_ok = 1'b1;
      end else begin
        data_ok = 1'b0;
      end
    end
    if (we !== want.we || be !== want.be || addr !== want.addr || !data_ok) begin
      fail($sformatf("cluster %0d request %0d: got we %0d be %h addr %h wdata %h, model we %0d be %h addr %h wdata %h", cluster, index, we, be, addr, wdata, want.we, want.be, want.addr, want.wdata));
      return;
    end
    request_cycle[cluster].push_back(cycle);
    request_count[cluster] = index + 1;
  endtask

  // outputs are judged only once the retimed reset has acted: before it the
  // request registers hold their power-up state
  always @(negedge clk) begin
    if (core_reset_acted && mem0_req === 1'b1) begin
      check_request(0, mem0_we, mem0_be, mem0_addr, mem0_wdata);
    end
    if (core_reset_acted && mem1_req === 1'b1) begin
      check_request(1, mem1_we, mem1_be, mem1_addr, mem1_wdata);
    end
  end

  // core reset for a number of clk cycles

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_falls = core_reset_falls + 1;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  // register-port reset for a number of cfg_clk cycles; the host lowers its
  // request, unless told to hold it

  task automatic cfg_reset(input int length, input logic hold_request = 1'b0);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_reset_falls = cfg_reset_falls + 1;
    if (!hold_request) begin
      cfg_req = 1'b0;
    end
    repeat (length) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_release_time = $realtime;
  endtask

  // both resets, the register-port one starting cfg_delay clk cycles after
  // the core one (before it when negative); -1 leaves a reset out

  task automatic reset_both(input int core_extra, input int cfg_extra, input int cfg_delay);
    core_release_time = 0.0;
    cfg_release_time = 0.0;
    fork
      begin
        if (core_extra >= 0) begin
          if (cfg_delay < 0) begin
            repeat (-cfg_delay) @(negedge clk);
          end
          core_reset(core_reset_min + core_extra);
        end
      end
      begin
        if (cfg_extra >= 0) begin
          if (cfg_delay > 0) begin
            repeat (cfg_delay) @(negedge clk);
          end
          cfg_reset(cfg_reset_min + cfg_extra);
        end
      end
    join
    // the next step starts at the clk edge that follows the last release
    if (core_extra < 0 || cfg_release_time > core_release_time) begin
      @(negedge clk);
    end
  endtask

  // register port, four-phase request and acknowledge

  task automatic cfg_raise(input logic we, input logic [11:0] addr, input logic [31:0] wdata);
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    access_core_falls = core_reset_falls;
    access_cfg_falls = cfg_reset_falls;
    access_in_reset = rst_n !== 1'b1;
    access_raised_cycle = cycle;
  endtask

  // the request rises only after an edge that sampled cfg_rst_n high

  task automatic cfg_start(input logic we, input logic [11:0] addr, input logic [31:0] wdata);
    @(negedge cfg_clk);
    while (cfg_sampled[0] !== 1'b1) begin
      @(negedge cfg_clk);
    end
    cfg_raise(we, addr, wdata);
  endtask

  // an access cut by the register-port reset is abandoned, since it gets no
  // acknowledge; one that overlapped a core reset may end with read data 0

  task automatic cfg_finish(output logic [31:0] rdata);
    int waited;

    waited = 0;
    access_abandoned = 1'b0;
    rdata = '0;
    do begin
      @(negedge cfg_clk);
      if (cfg_reset_falls != access_cfg_falls) begin
        access_abandoned = 1'b1;
        abandoned_accesses = abandoned_accesses + 1;
        return;
      end
      waited = waited + 1;
      if (waited > cfg_timeout_cycles) begin
        fail($sformatf("register port: no acknowledge for address %h within %0d cycles", cfg_addr, cfg_timeout_cycles));
        return;
      end
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    access_acknowledged_cycle = cycle;
    access_overlapped = access_in_reset || core_reset_falls != access_core_falls;
    cfg_req = 1'b0;
    cfg_we = 1'($urandom);
    cfg_addr = 12'($urandom);
    cfg_wdata = $urandom;
    waited = 0;
    while (cfg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      if (cfg_reset_falls != access_cfg_falls) begin
        return;
      end
      waited = waited + 1;
      if (waited > cfg_timeout_cycles) begin
        fail("register port: acknowledge stays high after the request fell");
        return;
      end
    end
  endtask

  task automatic cfg_access(input logic we, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    port_wanted = 1'b1;
    while (port_busy) begin
      @(negedge cfg_clk);
    end
    port_busy = 1'b1;
    port_wanted = 1'b0;
    cfg_start(we, addr, wdata);
    cfg_finish(rdata);
    port_busy = 1'b0;
  endtask

  // read data against the expected word; 0 is also right after a core reset
  // that overlapped the access (interface document, section 10.3)

  function automatic logic reply_matches(input logic [31:0] rdata, input logic [31:0] expect_data, input logic [31:0] mask);
    if ((rdata & mask) === (expect_data & mask)) begin
      return 1'b1;
    end
    if (access_overlapped && rdata === 32'd0) begin
      zero_endings = zero_endings + 1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic run_access(input int index, input string where);
    logic [31:0] rdata;

    cfg_access(access_we[index], access_addr[index], access_wdata[index], rdata);
    if (access_abandoned) begin
      fail($sformatf("register port %s: access to %h cut by a register-port reset", where, access_addr[index]));
    end else if (!reply_matches(rdata, access_expect[index], access_mask[index])) begin
      fail($sformatf("register port %s: %s %h read %h, expected %h under mask %h", where, access_we[index] ? "write" : "read", access_addr[index], rdata, access_expect[index], access_mask[index]));
    end
  endtask

  // register-port reads beside a program, until its bundles are taken or
  // its core reset is over

  task automatic port_traffic();
    logic [31:0] rdata;

    while (traffic_on && !program_done && (abort_armed || handshake_count[0] < pair_bundle[0].size() || handshake_count[1] < pair_bundle[1].size())) begin
      if (port_wanted) begin
        @(negedge cfg_clk);
        continue;
      end
      cfg_access(1'b0, traffic_addr, 32'd0, rdata);
      if (!access_abandoned && !reply_matches(rdata, traffic_value, 32'hFFFF_FFFF)) begin
        fail($sformatf("register port beside the program: read %h gave %h, expected %h", traffic_addr, rdata, traffic_value));
      end
      traffic_count = traffic_count + 1;
    end
  endtask

  // bundle drivers, one per cluster with its own gaps

  task automatic drive_cluster(input int cluster);
    int index;
    int gap_left;
    logic [BW-1:0] junk;

    index = 0;
    if (pair_bundle[cluster].size() > 0) begin
      gap_left = pair_gap[cluster][0];
    end
    while (index < pair_bundle[cluster].size() && !abort_taken) begin
      for (int word = 0; word < BW; word += 32) begin
        junk[word +: 32] = $urandom;
      end
      if (gap_left > 0 || (gate_of.exists(index) && !freeze_done[gate_of[index]])) begin
        if (gap_left > 0) begin
          gap_left = gap_left - 1;
        end
        if (cluster == 0) begin
          bnd0_valid = 1'b0;
          bnd0_data = junk;
        end else begin
          bnd1_valid = 1'b0;
          bnd1_data = junk;
        end
        @(negedge clk);
        continue;
      end
      if (cluster == 0) begin
        bnd0_valid = 1'b1;
        bnd0_data = pair_bundle[0][index];
        if (bnd0_ready === 1'b1) begin
          handshake_cycle[0].push_back(cycle);
          index = index + 1;
        end
      end else begin
        bnd1_valid = 1'b1;
        bnd1_data = pair_bundle[1][index];
        if (bnd1_ready === 1'b1) begin
          handshake_cycle[1].push_back(cycle);
          index = index + 1;
        end
      end
      if (index != handshake_count[cluster] && index < pair_gap[cluster].size()) begin
        gap_left = pair_gap[cluster][index];
      end
      handshake_count[cluster] = index;
      @(negedge clk);
    end
    if (cluster == 0) begin
      bnd0_valid = 1'b0;
    end else begin
      bnd1_valid = 1'b0;
    end
  endtask

  // stall events anchored to handshakes, and random stalls

  task automatic control_stall();
    logic active;

    random_left = 0;
    while (!program_done) begin
      @(negedge clk);
      active = 1'b0;
      for (int index = 0; index < event_anchor.size(); index++) begin
        if (handshake_cycle[0].size() > event_anchor[index]) begin
          if (cycle >= handshake_cycle[0][event_anchor[index]] + event_offset[index] && cycle < handshake_cycle[0][event_anchor[index]] + event_offset[index] + event_length[index]) begin
            active = 1'b1;
          end
        end
      end
      stall_event = active;
      if (random_left > 0) begin
        random_left = random_left - 1;
        stall_random = 1'b1;
      end else if (!drain_pending && random_permille > 0 && ($urandom % 1000) < random_permille) begin
        random_left = $urandom % random_max_length;
        stall_random = 1'b1;
      end else begin
        stall_random = 1'b0;
      end
    end
    stall_event = 1'b0;
    stall_random = 1'b0;
  endtask

  // freezes in file order

  task automatic wait_cycle(input longint target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  task automatic control_freezes();
    int quiet;
    int anchor;
    int waited;

    for (int index = 0; index < freeze_kind.size() && !abort_taken; index++) begin
      anchor = freeze_anchor[index];
      if (freeze_kind[index] == 0) begin
        waited = 0;
        while (handshake_count[0] < anchor || handshake_count[1] < anchor) begin
          @(negedge clk);
          waited = waited + 1;
          if (waited > 100000) begin
            fail($sformatf("bundles before pair %0d were not taken (cluster 0: %0d, cluster 1: %0d)", anchor, handshake_count[0], handshake_count[1]));
          end
        end
        drain_pending = 1'b1;
        quiet = 0;
        while (quiet < freeze_offset[index]) begin
          @(negedge clk);
          if (stall === 1'b0) begin
            quiet = quiet + 1;
          end else begin
            quiet = 0;
          end
        end
        @(negedge clk);
        stall_freeze = 1'b1;
        for (int cluster = 0; cluster < 2; cluster++) begin
          if (freeze_requests[cluster][index] >= 0 && request_count[cluster] != freeze_requests[cluster][index]) begin
            fail($sformatf("cluster %0d: %0d memory requests before pair %0d, the model issues %0d", cluster, request_count[cluster], anchor, freeze_requests[cluster][index]));
          end
        end
      end else begin
        waited = 0;
        while (handshake_cycle[0].size() <= anchor) begin
          @(negedge clk);
          waited = waited + 1;
          if (waited > 100000) begin
            fail($sformatf("pair %0d was not taken", anchor));
          end
        end
        wait_cycle(handshake_cycle[0][anchor] + freeze_offset[index]);
        if (freeze_kind[index] == 1) begin
          stall_freeze = 1'b1;
        end
      end
      if (freeze_kind[index] != 2) begin
        repeat (3) @(negedge clk);
      end
      for (int access = freeze_first[index]; access < freeze_first[index] + freeze_count[index]; access++) begin
        run_access(access, freeze_kind[index] == 2 ? "while running" : "while stalled");
      end
      @(negedge clk);
      stall_freeze = 1'b0;
      drain_pending = 1'b0;
      freeze_done[index] = 1'b1;
    end
  endtask

  // core reset in mid-traffic, with or without stall

  task automatic control_abort();
    if (!abort_armed) begin
      return;
    end
    while (handshake_cycle[0].size() <= abort_anchor) begin
      @(negedge clk);
    end
    wait_cycle(handshake_cycle[0][abort_anchor] + abort_offset);
    if (abort_stall != 0) begin
      stall_level = 1'b1;
      @(negedge clk);
    end
    rst_n = 1'b0;
    core_reset_falls = core_reset_falls + 1;
    abort_cycle = cycle;
    abort_taken = 1'b1;
    bnd0_valid = 1'b0;
    bnd1_valid = 1'b0;
    fork
      begin
        repeat (core_reset_min + abort_length) @(negedge clk);
        rst_n = 1'b1;
        stall_level = 1'b0;
      end
      begin
        if (abort_cfg >= 0) begin
          cfg_reset(cfg_reset_min + abort_cfg);
        end
      end
    join
    @(negedge clk);
    repeat (24) @(negedge clk);
  endtask

  // register-port resets while a program runs; the core must not notice

  task automatic control_cfg_resets();
    for (int index = 0; index < cfgreset_anchor.size() && !abort_taken; index++) begin
      while (handshake_cycle[0].size() <= cfgreset_anchor[index]) begin
        @(negedge clk);
      end
      wait_cycle(handshake_cycle[0][cfgreset_anchor[index]] + cfgreset_offset[index]);
      cfg_reset(cfg_reset_min + cfgreset_extra[index]);
      @(negedge clk);
    end
  endtask

  // run one program and its checks

  task automatic run_program();
    // the drivers offer from the clk falling edge at which they start: right
    // at a core reset's release, else at the next one
    if ($realtime != last_clk_fall) begin
      @(negedge clk);
    end
    program_active = 1'b1;
    program_done = 1'b0;
    if (abort_armed) begin
      gate_of.delete();
    end
    abort_taken = 1'b0;
    drain_pending = 1'b0;
    traffic_count = 0;
    zero_endings = 0;
    abandoned_accesses = 0;
    for (int cluster = 0; cluster < 2; cluster++) begin
      handshake_count[cluster] = 0;
      request_count[cluster] = 0;
      handshake_cycle[cluster].delete();
      request_cycle[cluster].delete();
    end
    fork
      drive_cluster(0);
      drive_cluster(1);
      control_stall();
      control_cfg_resets();
      port_traffic();
      begin
        if (abort_armed) begin
          control_abort();
        end else begin
          control_freezes();
        end
        program_done = 1'b1;
      end
    join
    if (!abort_armed) begin
      for (int cluster = 0; cluster < 2; cluster++) begin
        if (handshake_count[cluster] != pair_bundle[cluster].size()) begin
          fail($sformatf("cluster %0d: %0d bundles taken of %0d sent", cluster, handshake_count[cluster], pair_bundle[cluster].size()));
        end
        if (request_count[cluster] != expected[cluster].size()) begin
          fail($sformatf("cluster %0d: %0d memory requests, the model issues %0d", cluster, request_count[cluster], expected[cluster].size()));
        end
      end
      $display("program %s: %0d bundle pairs sent and taken, requests %0d and %0d as the model, in %0d cycles", program_name, pair_bundle[0].size(), request_count[0], request_count[1], handshake_cycle[0].size() > 0 ? cycle - handshake_cycle[0][0] : 0);
    end else begin
      $display("program %s: core reset after %0d requests and %0d, no request after it", program_name, request_count[0], request_count[1]);
    end
    if (traffic_on) begin
      $display("program %s: %0d register-port reads beside it, %0d ended with 0 by a core reset, %0d cut by a register-port reset", program_name, traffic_count, zero_endings, abandoned_accesses);
    end
    collect_results();
    program_active = 1'b0;
    abort_armed = 1'b0;
  endtask

  // probe results and windows of the program just run

  task automatic collect_results();
    int latency;

    for (int probe = 0; probe < probe_old.size(); probe++) begin
      if (probe_seen[probe] < 0) begin
        fail($sformatf("latency probe %0d was not issued", probe));
      end
      latency = int'(handshake_cycle[0][probe_read_pair[probe]] + 1 - handshake_cycle[0][probe_mac_pair[probe]]);
      group_latency[probe_group[probe]].push_back(latency);
      group_new[probe_group[probe]].push_back(probe_seen[probe]);
    end
    foreach (window_first[id]) begin
      if (!window_cycles.exists(id)) begin
        if (request_cycle[0].size() <= window_last[id] || request_cycle[1].size() <= window_last[id]) begin
          fail($sformatf("window %0d: requests missing", id));
        end
        if (request_cycle[0][window_first[id]] != request_cycle[1][window_first[id]] || request_cycle[0][window_last[id]] != request_cycle[1][window_last[id]]) begin
          fail($sformatf("window %0d: the clusters issue out of step", id));
        end
        window_cycles[id] = request_cycle[0][window_last[id]] - request_cycle[0][window_first[id]];
      end
    end
  endtask

  // case file reading

  task automatic clear_program();
    for (int cluster = 0; cluster < 2; cluster++) begin
      pair_bundle[cluster].delete();
      pair_gap[cluster].delete();
      expected[cluster].delete();
      probe_of[cluster].delete();
      freeze_requests[cluster].delete();
    end
    event_anchor.delete();
    event_offset.delete();
    event_length.delete();
    random_permille = 0;
    random_max_length = 1;
    freeze_kind.delete();
    freeze_anchor.delete();
    freeze_offset.delete();
    freeze_first.delete();
    freeze_count.delete();
    freeze_done.delete();
    gate_of.delete();
    cfgreset_anchor.delete();
    cfgreset_offset.delete();
    cfgreset_extra.delete();
    traffic_on = 1'b0;
    access_we.delete();
    access_addr.delete();
    access_wdata.delete();
    access_expect.delete();
    access_mask.delete();
    probe_old.delete();
    probe_new.delete();
    probe_mac_pair.delete();
    probe_read_pair.delete();
    probe_group.delete();
    probe_seen.delete();
    abort_armed = 1'b0;
    memory0.clear();
    memory1.clear();
  endtask

  function automatic string read_word();
    string word;
    int count;

    count = $fscanf(case_file, "%s", word);
    if (count != 1) begin
      return "";
    end
    return word;
  endfunction

  function automatic longint read_number();
    longint value;
    int count;

    count = $fscanf(case_file, "%d", value);
    if (count != 1) begin
      $display("BENCH FAIL case file: number expected");
      $error("case file: number expected");
      $finish;
    end
    return value;
  endfunction

  function automatic logic [127:0] read_hex();
    logic [127:0] value;
    int count;

    count = $fscanf(case_file, "%h", value);
    if (count != 1) begin
      $display("BENCH FAIL case file: hexadecimal number expected");
      $error("case file: hexadecimal number expected");
      $finish;
    end
    return value;
  endfunction

  task automatic read_access();
    access_we.push_back(1'(read_number()));
    access_addr.push_back(12'(read_hex()));
    access_wdata.push_back(32'(read_hex()));
    access_expect.push_back(32'(read_hex()));
    access_mask.push_back(32'(read_hex()));
  endtask

  task automatic read_program();
    string word;
    int cluster;
    int kind;
    int count;
    request_t item;
    logic [29:0] word_address;
    logic [31:0] value;

    clear_program();
    program_name = read_word();
    forever begin
      word = read_word();
      if (word == "end") begin
        break;
      end else if (word == "pair") begin
        pair_bundle[0].push_back(BW'(read_hex()));
        pair_bundle[1].push_back(BW'(read_hex()));
        pair_gap[0].push_back(int'(read_number()));
        pair_gap[1].push_back(int'(read_number()));
      end else if (word == "request") begin
        cluster = int'(read_number());
        item.we = 1'(read_number());
        item.be = 4'(read_hex());
        item.addr = 32'(read_hex());
        item.wdata = 32'(read_hex());
        expected[cluster].push_back(item);
      end else if (word == "memory") begin
        cluster = int'(read_number());
        word_address = 30'(read_hex());
        value = 32'(read_hex());
        if (cluster == 0) begin
          memory0.preload(word_address, value);
        end else begin
          memory1.preload(word_address, value);
        end
      end else if (word == "stall") begin
        event_anchor.push_back(int'(read_number()));
        event_offset.push_back(int'(read_number()));
        event_length.push_back(int'(read_number()));
      end else if (word == "randomstall") begin
        random_permille = int'(read_number());
        random_max_length = int'(read_number());
      end else if (word == "freeze") begin
        kind = int'(read_number());
        freeze_kind.push_back(kind);
        freeze_anchor.push_back(int'(read_number()));
        freeze_offset.push_back(int'(read_number()));
        count = int'(read_number());
        freeze_count.push_back(count);
        freeze_requests[0].push_back(int'(read_number()));
        freeze_requests[1].push_back(int'(read_number()));
        freeze_first.push_back(access_we.size());
        freeze_done.push_back(1'b0);
        if (kind == 0) begin
          gate_of[freeze_anchor[freeze_anchor.size() - 1]] = freeze_kind.size() - 1;
        end
        for (int index = 0; index < count; index++) begin
          word = read_word();
          if (word != "access") begin
            fail($sformatf("case file: access expected, read '%s'", word));
          end
          read_access();
        end
      end else if (word == "probe") begin
        cluster = int'(read_number());
        probe_of[cluster][int'(read_number())] = probe_old.size();
        probe_old.push_back(32'(read_hex()));
        probe_new.push_back(32'(read_hex()));
        probe_mac_pair.push_back(int'(read_number()));
        probe_read_pair.push_back(int'(read_number()));
        probe_group.push_back(int'(read_number()));
        probe_seen.push_back(-1);
      end else if (word == "window") begin
        kind = int'(read_number());
        window_first[kind] = int'(read_number());
        window_last[kind] = int'(read_number());
      end else if (word == "abort") begin
        abort_armed = 1'b1;
        abort_anchor = int'(read_number());
        abort_offset = int'(read_number());
        abort_length = int'(read_number());
        abort_stall = int'(read_number());
        abort_cfg = int'(read_number());
      end else if (word == "cfgreset") begin
        cfgreset_anchor.push_back(int'(read_number()));
        cfgreset_offset.push_back(int'(read_number()));
        cfgreset_extra.push_back(int'(read_number()));
      end else if (word == "traffic") begin
        traffic_on = 1'b1;
        traffic_addr = 12'(read_hex());
        traffic_value = 32'(read_hex());
      end else begin
        fail($sformatf("case file: unknown record '%s' in program %s", word, program_name));
      end
    end
  endtask

  // figures

  task automatic print_figure();
    string name;
    int first;
    int second;
    longint products;
    int count;
    int latency;
    int found;

    name = read_word();
    if (name == "macs_per_cycle") begin
      first = int'(read_number());
      products = read_number();
      if (!window_cycles.exists(first) || window_cycles[first] <= 0) begin
        fail($sformatf("figure %s: window %0d not measured", name, first));
      end
      $display("window %0d: %0d products in %0d cycles", first, products, window_cycles[first]);
      $display("FIGURE macs_per_cycle %0.6f", real'(products) / real'(window_cycles[first]));
    end else if (name == "xread_stall_cycles") begin
      first = int'(read_number());
      second = int'(read_number());
      count = int'(read_number());
      if (!window_cycles.exists(first) || !window_cycles.exists(second) || count <= 0) begin
        fail($sformatf("figure %s: windows not measured", name));
      end
      $display("cross reads: %0d cycles without, %0d cycles with %0d cross reads", window_cycles[first], window_cycles[second], count);
      $display("FIGURE xread_stall_cycles %0.6f", real'(window_cycles[second] - window_cycles[first]) / real'(count));
    end else if (name == "mac_rf_latency_cycles") begin
      first = int'(read_number());
      if (!group_latency.exists(first)) begin
        fail($sformatf("figure %s: group %0d has no probes", name, first));
      end
      found = 1000;
      foreach (group_latency[first][index]) begin
        if (group_new[first][index] != 0 && group_latency[first][index] < found) begin
          found = group_latency[first][index];
        end
      end
      if (found == 1000) begin
        fail($sformatf("figure %s: no probe saw the extract", name));
      end
      foreach (group_latency[first][index]) begin
        latency = group_latency[first][index];
        if ((latency >= found) != (group_new[first][index] != 0)) begin
          fail($sformatf("figure %s: probe at %0d cycles saw the %s value, against the first new value at %0d", name, latency, group_new[first][index] != 0 ? "new" : "old", found));
        end
      end
      $display("latency group %0d: %0d probes, first new value read %0d cycles after the handshake", first, group_latency[first].size(), found);
      $display("FIGURE mac_rf_latency_cycles %0d", found);
    end else begin
      fail($sformatf("case file: unknown figure '%s'", name));
    end
  endtask

  // register-port access outside a program

  task automatic standalone_access();
    int index;

    read_access();
    index = access_we.size() - 1;
    run_access(index, "idle");
  endtask

  // reset in a phase of a register-port access: the access gets its
  // acknowledge unless the register-port reset cut it, and then MODE shows
  // whether a write was made after a core reset (interface document, 10.3
  // and 10.4)

  task automatic reset_during_access();
    int which;
    int delay;
    int core_extra;
    int cfg_extra;
    logic we;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] value;
    logic [31:0] old_mode;
    logic [31:0] rdata;
    logic [31:0] mode;
    logic [31:0] reply;

    which = int'(read_number());
    delay = int'(read_number());
    core_extra = int'(read_number());
    cfg_extra = int'(read_number());
    we = 1'(read_number());
    addr = 12'(read_hex());
    wdata = 32'(read_hex());
    value = 32'(read_hex());
    old_mode = 32'(read_hex());

    cfg_start(we, addr, wdata);
    fork
      cfg_finish(rdata);
      begin
        repeat (delay) @(negedge clk);
        reset_both(core_extra, cfg_extra, 0);
      end
    join
    reply = we ? 32'd0 : value;
    if (!access_abandoned && !reply_matches(rdata, reply, 32'hFFFF_FFFF)) begin
      fail($sformatf("register port, reset %0d at %0d cycles: %s %h gave %h, expected %h", which, delay, we ? "write" : "read", addr, rdata, reply));
    end

    // an access in the first cycle after the reset
    cfg_access(1'b0, 12'h001, 32'd0, mode);
    if (access_abandoned || access_overlapped) begin
      fail("register port: the access after the reset overlapped it");
    end else if (core_extra >= 0 && mode !== 32'h1) begin
      fail($sformatf("register port, reset %0d at %0d cycles: MODE %h after the core reset, expected 1", which, delay, mode));
    end else if (core_extra < 0 && mode !== old_mode && !(we && addr == 12'h001 && mode === (wdata & 32'h3))) begin
      fail($sformatf("register port, reset %0d at %0d cycles: MODE %h, expected %h%s", which, delay, mode, old_mode, we ? " or the written value" : ""));
    end
  endtask

  // a request held high across the register-port reset is never served

  task automatic request_held_across_reset();
    int delay;
    int extra;
    int hold;
    logic [31:0] rdata;

    delay = int'(read_number());
    extra = int'(read_number());
    hold = int'(read_number());
    read_access();
    cfg_start(access_we[access_we.size() - 1], access_addr[access_we.size() - 1], access_wdata[access_we.size() - 1]);
    repeat (delay) @(negedge clk);
    cfg_reset(cfg_reset_min + extra, 1'b1);
    repeat (hold) begin
      @(negedge cfg_clk);
      if (cfg_ack !== 1'b0) begin
        fail($sformatf("register port: a request held across its reset was served (reset %0d cycles into the access)", delay));
      end
    end
    cfg_req = 1'b0;
    run_access(access_we.size() - 1, "after a request held across its reset");
  endtask

  // an access with the clk cycles at which its request rose and its
  // acknowledge was seen

  task automatic timed_access(input logic we, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata, output longint raised, output longint acknowledged);
    cfg_access(we, addr, wdata, rdata);
    raised = access_raised_cycle;
    acknowledged = access_acknowledged_cycle;
  endtask

  // each access is made in one clk cycle between its request and its
  // acknowledge, so a count between two accesses has these bounds

  task automatic check_count(input string what, input logic [31:0] count, input longint low, input longint high);
    if (longint'(count) < low - 2 || longint'(count) > high + 2) begin
      fail($sformatf("CYCLES %s: read %0d, expected %0d to %0d", what, count, low, high));
    end
  endtask

  // CYCLES: counts frozen and running cycles while CNT_EN, holds without
  // it, keeps its value over a register-port reset and is cleared by rst_n;
  // it starts with stall high, CNT_EN clear and the counters at 0

  task automatic cycles_test();
    int wait_on;
    int wait_off;
    logic [31:0] value;
    logic [31:0] held;
    logic [31:0] again;
    longint on_raised;
    longint on_acknowledged;
    longint off_raised;
    longint off_acknowledged;
    longint read_raised;
    longint read_acknowledged;

    wait_on = int'(read_number());
    wait_off = int'(read_number());
    timed_access(1'b0, 12'h003, 32'd0, value, read_raised, read_acknowledged);
    check_count("after reset", value, 0, 0);

    // counting while frozen, then while running
    timed_access(1'b1, 12'h001, 32'h3, value, on_raised, on_acknowledged);
    repeat (wait_on) @(negedge clk);
    timed_access(1'b0, 12'h003, 32'd0, value, read_raised, read_acknowledged);
    check_count("while frozen", value, read_raised - on_acknowledged, read_acknowledged - on_raised);
    stall_level = 1'b0;
    repeat (wait_on) @(negedge clk);
    for (int index = 0; index < 8; index++) begin
      timed_access(1'b0, 12'h003, 32'd0, value, read_raised, read_acknowledged);
      check_count("while running", value, read_raised - on_acknowledged, read_acknowledged - on_raised);
      repeat ($urandom % 97) @(negedge clk);
    end
    stall_level = 1'b1;
    repeat (3) @(negedge clk);

    // stopped: two reads agree, and a register-port reset keeps the value
    timed_access(1'b1, 12'h001, 32'h1, value, off_raised, off_acknowledged);
    timed_access(1'b0, 12'h003, 32'd0, held, read_raised, read_acknowledged);
    check_count("stopped", held, off_raised - on_acknowledged, off_acknowledged - on_raised);
    repeat (wait_off) @(negedge clk);
    timed_access(1'b0, 12'h003, 32'd0, again, read_raised, read_acknowledged);
    if (again !== held) begin
      fail($sformatf("CYCLES counts without CNT_EN: %0d, then %0d", held, again));
    end
    reset_both(-1, 0, 0);
    timed_access(1'b0, 12'h003, 32'd0, again, read_raised, read_acknowledged);
    if (again !== held) begin
      fail($sformatf("CYCLES changed by the register-port reset: %0d, then %0d", held, again));
    end
    timed_access(1'b0, 12'h001, 32'd0, value, read_raised, read_acknowledged);
    if (value !== 32'h1) begin
      fail($sformatf("MODE changed by the register-port reset: %h", value));
    end

    // counting resumes from the held value
    timed_access(1'b1, 12'h001, 32'h3, value, on_raised, on_acknowledged);
    repeat (wait_off) @(negedge clk);
    timed_access(1'b1, 12'h001, 32'h1, value, off_raised, off_acknowledged);
    timed_access(1'b0, 12'h003, 32'd0, value, read_raised, read_acknowledged);
    check_count("resumed", value - held, off_raised - on_acknowledged, off_acknowledged - on_raised);
    timed_access(1'b0, 12'h004, 32'd0, value, read_raised, read_acknowledged);
    if (value !== 32'd0) begin
      fail($sformatf("MACS is %0d with no bundle run", value));
    end

    // cleared by the core reset
    reset_both(0, -1, 0);
    timed_access(1'b0, 12'h003, 32'd0, value, read_raised, read_acknowledged);
    check_count("after the core reset", value, 0, 0);
    $display("CYCLES: %0d counted in the last window, cleared by rst_n, kept over cfg_rst_n", held);
  endtask

  // wait for a cfg_clk falling edge whose next rising edge lies in a fixed
  // window of the clk period, so that an access started there is made a
  // fixed number of clk cycles later

  task automatic wait_cfg_phase();
    realtime period;
    realtime offset;
    int tries;

    tries = 0;
    forever begin
      @(negedge cfg_clk);
      period = last_clk_rise - clk_rise_before;
      offset = $realtime + cfg_period_ns / 2.0 - last_clk_rise;
      offset = offset - period * $floor(offset / period);
      if (offset > 0.30 * period && offset < 0.45 * period) begin
        break;
      end
      tries = tries + 1;
      if (tries > 5000) begin
        fail("no register-port clock edge in the phase window");
        return;
      end
    end
  endtask

  // a STATUS write that clears SAT0 and SAT1, against saturations that end
  // one cycle apart in the two clusters. Outcomes by offset must run from
  // both clear, through exactly one offset with only the later flag set, to
  // both set. A clear that beat a set in its own cycle shows a second such
  // offset, or none (interface document, section 9.1)

  task automatic sat_clear_sweep();
    int first;
    int last;
    int late;
    logic [BW-1:0] bundle [2][2];
    logic [31:0] rdata;
    longint start;
    int outcome;
    int previous;
    int singles;
    int single_at;
    int first_outcome;

    first = int'(read_number());
    last = int'(read_number());
    late = int'(read_number());
    for (int pair = 0; pair < 2; pair++) begin
      bundle[pair][0] = BW'(read_hex());
      bundle[pair][1] = BW'(read_hex());
    end
    previous = 0;
    singles = 0;
    single_at = -1;
    first_outcome = -1;
    for (int offset = first; offset <= last; offset++) begin
      cfg_access(1'b1, 12'h002, 32'h3, rdata);
      cfg_access(1'b0, 12'h002, 32'd0, rdata);
      if (rdata[1:0] !== 2'b00) begin
        fail($sformatf("STATUS %h after clearing SAT0 and SAT1 while idle", rdata));
      end
      wait_cfg_phase();
      start = cycle;
      cfg_raise(1'b1, 12'h002, 32'h3);
      fork
        cfg_finish(rdata);
        begin
          @(negedge clk);
          while (cycle < start + offset) begin
            @(negedge clk);
          end
          for (int pair = 0; pair < 2; pair++) begin
            if (bnd0_ready !== 1'b1 || bnd1_ready !== 1'b1) begin
              fail("bundle ready low with empty buffers");
            end
            bnd0_valid = 1'b1;
            bnd0_data = bundle[pair][0];
            bnd1_valid = 1'b1;
            bnd1_data = bundle[pair][1];
            @(negedge clk);
          end
          bnd0_valid = 1'b0;
          bnd1_valid = 1'b0;
        end
      join
      repeat (12) @(negedge clk);
      cfg_access(1'b0, 12'h002, 32'd0, rdata);
      if (rdata[late] === 1'b0 && rdata[1 - late] === 1'b0) begin
        outcome = 0;
      end else if (rdata[late] === 1'b1 && rdata[1 - late] === 1'b0) begin
        outcome = 1;
        singles = singles + 1;
        single_at = offset;
      end else if (rdata[late] === 1'b1 && rdata[1 - late] === 1'b1) begin
        outcome = 2;
      end else begin
        outcome = 3;
      end
      if (first_outcome < 0) begin
        first_outcome = outcome;
      end
      if (outcome == 3 || outcome < previous || (outcome == 1 && previous == 1)) begin
        fail($sformatf("STATUS %h at offset %0d after outcome %0d: a clear and a set in one cycle did not leave the flag set", rdata, offset, previous));
      end
      previous = outcome;
    end
    if (singles != 1 || first_outcome != 0 || previous != 2) begin
      fail($sformatf("set and clear of SAT%0d: %0d offsets with only the later flag set, last outcome %0d", late, singles, previous));
    end
    $display("set and clear in one cycle: SAT%0d alone set at offset %0d only", late, single_at);
    cfg_access(1'b1, 12'h002, 32'h7, rdata);
  endtask

  // main sequence

  initial begin
    string path;
    string word;
    int core_length;
    int cfg_length;
    int cfg_delay;

    failed = 0;
    load_count = 0;
    load_data_errors = 0;
    cfg_reset_seen = 1'b0;
    last_ack = 1'b0;
    zero_endings = 0;
    abandoned_accesses = 0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    bnd0_valid = 1'b0;
    bnd1_valid = 1'b0;
    bnd0_data = '0;
    bnd1_data = '0;
    stall_event = 1'b0;
    stall_random = 1'b0;
    stall_freeze = 1'b0;
    stall_level = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    program_active = 1'b0;
    program_done = 1'b1;
    abort_armed = 1'b0;
    abort_taken = 1'b0;
    drain_pending = 1'b0;
    core_sampled = 2'b11;
    cfg_sampled = 2'b11;
    core_reset_falls = 0;
    cfg_reset_falls = 0;
    abort_cfg = -1;
    port_busy = 1'b0;
    port_wanted = 1'b0;
    access_overlapped = 1'b0;
    access_abandoned = 1'b0;
    traffic_on = 1'b0;
    last_clk_rise = 0.0;
    clk_rise_before = 0.0;
    last_clk_fall = -1.0;
    watchdog_cycles = 2000000;
    cfg_timeout_cycles = 200;
    program_name = "none";

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.01725;
    end
    if (!$value$plusargs("cfg_period_ns=%f", cfg_period_ns)) begin
      cfg_period_ns = 10.0;
    end
    if (!$value$plusargs("cfg_phase_ns=%f", cfg_phase_ns)) begin
      cfg_phase_ns = 3.137;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    core_reset_min = $rtoi(4.0 + 3.0 * cfg_period_ns / period_ns) + 1;
    cfg_reset_min = $rtoi(3.0 + 5.0 * period_ns / cfg_period_ns) + 1;
    $display("minimum reset lengths: rst_n %0d clk cycles, cfg_rst_n %0d cfg_clk cycles", core_reset_min, cfg_reset_min);
    path = {"tests/cases/", test_name, ".txt"};
    case_file = $fopen(path, "r");
    if (case_file == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    $display("test %s: clk period %0.5f ns, cfg_clk period %0.3f ns", test_name, period_ns, cfg_period_ns);

    forever begin
      word = read_word();
      if (word == "") begin
        fail("case file ends without 'finish'");
      end else if (word == "#") begin
        void'($fgets(word, case_file));
      end else if (word == "nregs") begin
        if (read_number() != NREGS || read_number() != BW) begin
          fail($sformatf("case file was generated for another NREGS or bundle width (package: %0d, %0d)", NREGS, BW));
        end
      end else if (word == "watchdog") begin
        watchdog_cycles = read_number();
      end else if (word == "reset") begin
        core_length = int'(read_number());
        cfg_length = int'(read_number());
        cfg_delay = int'(read_number());
        reset_both(core_length, cfg_length, cfg_delay);
      end else if (word == "stallpin") begin
        @(negedge clk);
        stall_level = 1'(read_number());
        repeat (3) @(negedge clk);
      end else if (word == "idle") begin
        repeat (int'(read_number())) @(negedge clk);
      end else if (word == "access") begin
        standalone_access();
      end else if (word == "resetaccess") begin
        reset_during_access();
      end else if (word == "heldreset") begin
        request_held_across_reset();
      end else if (word == "cycles") begin
        cycles_test();
      end else if (word == "satclear") begin
        sat_clear_sweep();
      end else if (word == "program") begin
        read_program();
        run_program();
      end else if (word == "figure") begin
        print_figure();
      end else if (word == "finish") begin
        break;
      end else begin
        fail($sformatf("case file: unknown record '%s'", word));
      end
    end
    repeat (4) @(negedge clk);
    if (load_data_errors > 0) begin
      fail($sformatf("%0d of %0d load requests drove memK_wdata other than 0 (specification, section 5.6)", load_data_errors, load_count));
    end
    if (zero_endings > 0 || abandoned_accesses > 0) begin
      $display("register port: %0d accesses ended with read data 0 by a core reset, %0d cut by a register-port reset", zero_endings, abandoned_accesses);
    end
    // the pass-through check above runs in every cycle; its count shows that it ran
    $display("pass-through: %0d cycles compared, each output the input of two cycles before", pass_cycles - 2);
    if (failed == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
