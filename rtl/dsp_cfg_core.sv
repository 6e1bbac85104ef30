module dsp_cfg_core
  import dsp_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             req_level,
  input  logic             hold_we,
  input  logic [11:0]      hold_addr,
  input  logic [2:0]       hold_wdata,
  output logic             ack_level,
  output logic             core_hold,
  output logic [31:0]      read_data,
  input  logic             stall_q,
  input  logic [1:0][31:0] r5_rdata,
  output logic [RB-1:0]    port_r5_addr,
  output logic             mode_frac,
  input  logic [1:0]       sat_event,
  input  logic [1:0][1:0]  mac_count
);

  localparam logic [31:0] ID_VALUE = 32'hD5C0_0000 + 32'(NREGS);
  localparam logic [7:0] RF_LIMIT = 8'(NREGS);

  logic        req_seen;
  logic        accept;
  logic        active;
  logic        access_we;
  logic [11:0] access_addr;
  logic [2:0]  access_wdata;
  logic        access_clk;
  logic        is_id;
  logic        is_mode;
  logic        is_status;
  logic        is_cycles;
  logic        is_macs;
  logic        is_rf0;
  logic        is_rf1;
  logic        refused;
  logic        mode_write;
  logic [2:0]  status_clear;
  logic [31:0] read_value;
  logic        read_clk;
  logic        count_enable;
  logic        sat0;
  logic        sat1;
  logic        error;
  logic [2:0]  mac_sum;
  logic [31:0] cycles;
  logic [31:0] macs;
  logic        cycles_load;
  logic        macs_load;
  logic        cycles_clk;
  logic        macs_clk;

  // request synchroniser
  dsp_sync u_req_sync (
    .clk(clk),
    .d(req_level),
    .q(req_seen)
  );

  // after its own reset the engine waits to see the request low
  // core_hold is also the reset state seen by the cfg_clk side
  always_ff @(posedge clk) begin
    if (rst) begin
      core_hold <= 1'b1;
    end else if (!req_seen) begin
      core_hold <= 1'b0;
    end
  end

  // accept, perform, acknowledge
  assign accept = req_seen & !ack_level & !core_hold & !active;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      active <= accept;
      if (active) begin
        ack_level <= 1'b1;
      end else if (!req_seen) begin
        ack_level <= 1'b0;
      end
    end
  end

  // access taken from the held cfg_clk registers
  dsp_clock_gate u_access_gate (
    .clk(clk),
    .en(accept),
    .test_en(scan_en),
    .gclk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_we <= hold_we;
    access_addr <= hold_addr;
    access_wdata <= hold_wdata;
  end

  assign port_r5_addr = access_addr[RB-1:0];

  // address decode
  assign is_id = access_addr == 12'h000;
  assign is_mode = access_addr == 12'h001;
  assign is_status = access_addr == 12'h002;
  assign is_cycles = access_addr == 12'h003;
  assign is_macs = access_addr == 12'h004;
  assign is_rf0 = (access_addr[11:8] == 4'h1) & (access_addr[7:0] < RF_LIMIT);
  assign is_rf1 = (access_addr[11:8] == 4'h2) & (access_addr[7:0] < RF_LIMIT);

  // mode writes and register-file reads need the core frozen
  assign refused = active & !stall_q & ((is_mode & access_we) | ((is_rf0 | is_rf1) & !access_we));
  assign mode_write = active & stall_q & is_mode & access_we;
  assign status_clear = (active & is_status & access_we) ? access_wdata : 3'b000;

  // read data
  always_comb begin
    read_value = 32'h0000_0000;
    if (is_id) begin
      read_value = ID_VALUE;
    end
    if (is_mode) begin
      read_value = {30'b0, count_enable, mode_frac};
    end
    if (is_status) begin
      read_value = {23'b0, stall_q, 5'b0, error, sat1, sat0};
    end
    if (is_cycles) begin
      read_value = cycles;
    end
    if (is_macs) begin
      read_value = macs;
    end
    if (is_rf0 & stall_q) begin
      read_value = r5_rdata[0];
    end
    if (is_rf1 & stall_q) begin
      read_value = r5_rdata[1];
    end
  end

  dsp_clock_gate u_read_gate (
    .clk(clk),
    .en(active),
    .test_en(scan_en),
    .gclk(read_clk)
  );

  // writes return 0
  always_ff @(posedge read_clk) begin
    if (access_we) begin
      read_data <= 32'h0000_0000;
    end else begin
      read_data <= read_value;
    end
  end

  // mode
  always_ff @(posedge clk) begin
    if (rst) begin
      mode_frac <= 1'b1;
      count_enable <= 1'b0;
    end else if (mode_write) begin
      mode_frac <= access_wdata[0];
      count_enable <= access_wdata[1];
    end
  end

  // sticky flags, a set wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      sat0 <= 1'b0;
      sat1 <= 1'b0;
      error <= 1'b0;
    end else begin
      sat0 <= (sat0 & !status_clear[0]) | sat_event[0];
      sat1 <= (sat1 & !status_clear[1]) | sat_event[1];
      error <= (error & !status_clear[2]) | refused;
    end
  end

  // products of the cycle, counted one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      mac_sum <= 3'd0;
    end else if (count_enable) begin
      mac_sum <= {1'b0, mac_count[0]} + {1'b0, mac_count[1]};
    end else begin
      mac_sum <= 3'd0;
    end
  end

  // counters
  assign cycles_load = count_enable | rst;
  assign macs_load = (mac_sum != 3'd0) | rst;

  dsp_clock_gate u_cycles_gate (
    .clk(clk),
    .en(cycles_load),
    .test_en(scan_en),
    .gclk(cycles_clk)
  );

  always_ff @(posedge cycles_clk) begin
    if (rst) begin
      cycles <= 32'd0;
    end else begin
      cycles <= cycles + 32'd1;
    end
  end

  dsp_clock_gate u_macs_gate (
    .clk(clk),
    .en(macs_load),
    .test_en(scan_en),
    .gclk(macs_clk)
  );

  always_ff @(posedge macs_clk) begin
    if (rst) begin
      macs <= 32'd0;
    end else begin
      macs <= macs + 32'(mac_sum);
    end
  end

  // four-phase rules on the clk side
  ack_only_on_request: assert property (@(posedge clk) disable iff (rst)
    $rose(ack_level) |-> $past(active));

  ack_held_until_request_low: assert property (@(posedge clk) disable iff (rst)
    $fell(ack_level) |-> !$past(req_seen));

endmodule
