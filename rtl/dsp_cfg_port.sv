module dsp_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        scan_en,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [2:0]  cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        req_level,
  output logic        hold_we,
  output logic [11:0] hold_addr,
  output logic [2:0]  hold_wdata,
  input  logic        ack_level,
  input  logic        core_hold,
  input  logic [31:0] read_data
);

  logic request_q;
  logic host_ready;
  logic ack_seen;
  logic core_held;
  logic start;
  logic finish;
  logic hold_clk;
  logic rdata_load;
  logic rdata_clk;

  // synchronisers from the clk side
  dsp_sync u_ack_sync (
    .clk(cfg_clk),
    .d(ack_level),
    .q(ack_seen)
  );

  dsp_sync u_hold_sync (
    .clk(cfg_clk),
    .d(core_hold),
    .q(core_held)
  );

  // host request
  always_ff @(posedge cfg_clk) begin
    request_q <= cfg_req;
  end

  // after its own reset the engine waits to see the host's request low
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      host_ready <= 1'b0;
    end else if (!request_q) begin
      host_ready <= 1'b1;
    end
  end

  // start only with the clk side idle and out of reset
  assign start = host_ready & request_q & !cfg_ack & !req_level & !ack_seen & !core_held;

  // a core reset ends a pending access with read data 0
  assign finish = req_level & (ack_seen | core_held);

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      req_level <= 1'b0;
    end else if (start) begin
      req_level <= 1'b1;
    end else if (finish) begin
      req_level <= 1'b0;
    end
  end

  // access held for the clk side
  dsp_clock_gate u_hold_gate (
    .clk(cfg_clk),
    .en(start),
    .test_en(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_we <= cfg_we;
    hold_addr <= cfg_addr;
    hold_wdata <= cfg_wdata;
  end

  // acknowledge to the host
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_ack <= 1'b0;
    end else if (finish) begin
      cfg_ack <= 1'b1;
    end else if (!request_q) begin
      cfg_ack <= 1'b0;
    end
  end

  // read data
  assign rdata_load = finish | cfg_rst;

  dsp_clock_gate u_rdata_gate (
    .clk(cfg_clk),
    .en(rdata_load),
    .test_en(scan_en),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (cfg_rst | core_held) begin
      cfg_rdata <= 32'h0000_0000;
    end else begin
      cfg_rdata <= read_data;
    end
  end

  // four-phase rules at the pins
  ack_needs_request: assert property (@(posedge cfg_clk) disable iff (cfg_rst)
    $rose(cfg_ack) |-> $past(request_q));

  ack_falls_after_request: assert property (@(posedge cfg_clk) disable iff (cfg_rst)
    $fell(cfg_ack) |-> !$past(request_q));

  access_held_while_pending: assert property (@(posedge cfg_clk) disable iff (cfg_rst)
    req_level && $past(req_level) |-> $stable(hold_addr) && $stable(hold_we) && $stable(hold_wdata));

endmodule
