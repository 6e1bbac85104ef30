`timescale 1ns/1ps

module reset_x_tb;

  import dsp_pkg::*;

  parameter int RUN_CYCLES = 200;

  // clocks and resets
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  real period_ns;
  real cfg_period_ns;
  int reset_cycles;
  int cfg_reset_cycles;

  // ports
  logic bnd0_valid = 1'b0;
  logic [BW-1:0] bnd0_data = 'x;
  logic bnd0_ready;
  logic bnd1_valid = 1'b0;
  logic [BW-1:0] bnd1_data = 'x;
  logic bnd1_ready;
  logic stall = 1'b0;
  logic mem0_req;
  logic mem0_we;
  logic [3:0] mem0_be;
  logic [31:0] mem0_addr;
  logic [31:0] mem0_wdata;
  logic [31:0] mem0_rdata = 'x;
  logic mem1_req;
  logic mem1_we;
  logic [3:0] mem1_be;
  logic [31:0] mem1_addr;
  logic [31:0] mem1_wdata;
  logic [31:0] mem1_rdata = 'x;
  logic pt_in_valid = 1'bx;
  logic [127:0] pt_in_data = 'x;
  logic pt_out_valid;
  logic [127:0] pt_out_data;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [11:0] cfg_addr = 'x;
  logic [31:0] cfg_wdata = 'x;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  // counts of the checks
  int clk_edges = 0;
  int cfg_edges = 0;
  int known_valid_edges = 0;
  int checked = 0;
  int unknown = 0;
  bit done = 1'b0;

  dsp_core u_core (.*);

  // clocks: cfg_clk starts a third of its period late, as an unrelated clock
  initial begin
    if (!$value$plusargs("clk_period_ns=%f", period_ns) || !$value$plusargs("cfg_period_ns=%f", cfg_period_ns)) begin
      $fatal(1, "reset_x: +clk_period_ns and +cfg_period_ns are needed");
    end
    fork
      forever #(period_ns / 2.0) clk = !clk;
      begin
        #(cfg_period_ns / 3.0);
        forever #(cfg_period_ns / 2.0) cfg_clk = !cfg_clk;
      end
    join
  end

  function automatic void report_unknown(string name, logic [3:0] value, int edge_count);
    if (unknown < 20) begin
      $error("reset_x: %s is unknown (%b) after edge %0d", name, value, edge_count);
    end
    unknown++;
  endfunction

  // clk outputs, read between edges; ready from the first edge that samples rst_n low,
  // the rest from the edge at which the retimed reset acts
  always @(negedge clk) begin
    if (clk_edges >= 1 && !done) begin
      checked++;
      if ($isunknown(bnd0_ready)) report_unknown("bnd0_ready", bnd0_ready, clk_edges);
      if ($isunknown(bnd1_ready)) report_unknown("bnd1_ready", bnd1_ready, clk_edges);
    end
    if (clk_edges >= 2 && !done) begin
      checked++;
      if ($isunknown(mem0_req)) report_unknown("mem0_req", mem0_req, clk_edges);
      if ($isunknown(mem1_req)) report_unknown("mem1_req", mem1_req, clk_edges);
      if ($isunknown(mem0_we)) report_unknown("mem0_we", mem0_we, clk_edges);
      if ($isunknown(mem1_we)) report_unknown("mem1_we", mem1_we, clk_edges);
      if ($isunknown(mem0_be)) report_unknown("mem0_be", mem0_be, clk_edges);
      if ($isunknown(mem1_be)) report_unknown("mem1_be", mem1_be, clk_edges);
    end
    if (known_valid_edges >= 2 && !done) begin
      checked++;
      if ($isunknown(pt_out_valid)) report_unknown("pt_out_valid", pt_out_valid, clk_edges);
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_edges >= 2 && !done) begin
      checked++;
      if ($isunknown(cfg_ack)) report_unknown("cfg_ack", cfg_ack, cfg_edges);
    end
  end

  // edge counts; pt_in_valid counts once it is known at an edge
  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
    if (!$isunknown(pt_in_valid)) begin
      known_valid_edges <= known_valid_edges + 1;
    end
  end

  always @(posedge cfg_clk) begin
    cfg_edges <= cfg_edges + 1;
  end

  // stimulus: both resets for their minimum lengths (Interface, section 10.5),
  // the sample bus valid unknown for three cycles, then idle ports and one register read
  initial begin
    #0;
    wait (period_ns > 0.0 && cfg_period_ns > 0.0);
    reset_cycles = $floor(4.0 + 3.0 * cfg_period_ns / period_ns) + 1;
    cfg_reset_cycles = $floor(3.0 + 5.0 * period_ns / cfg_period_ns) + 1;
    $display("reset_x: clk %0.5f ns, cfg_clk %0.5f ns, rst_n low %0d cycles, cfg_rst_n low %0d cycles",
             period_ns, cfg_period_ns, reset_cycles, cfg_reset_cycles);

    fork
      begin
        repeat (3) @(posedge clk);
        #(period_ns / 4.0);
        pt_in_valid = 1'b0;
        forever begin
          @(posedge clk);
          #(period_ns / 4.0);
          pt_in_valid = $urandom_range(0, 1);
        end
      end
      begin
        repeat (reset_cycles) @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
      end
      begin
        repeat (cfg_reset_cycles) @(posedge cfg_clk);
        #(cfg_period_ns / 4.0);
        cfg_rst_n = 1'b1;
      end
    join_none

    // one read of ID once both resets have ended
    wait (rst_n && cfg_rst_n);
    repeat (4) @(posedge cfg_clk);
    #(cfg_period_ns / 4.0);
    cfg_addr = 12'h000;
    cfg_we = 1'b0;
    cfg_wdata = '0;
    cfg_req = 1'b1;
    fork : wait_ack
      wait (cfg_ack === 1'b1);
      begin
        repeat (100) @(posedge cfg_clk);
        $error("reset_x: no cfg_ack within 100 cfg_clk cycles");
        unknown++;
      end
    join_any
    disable wait_ack;
    @(posedge cfg_clk);
    #(cfg_period_ns / 4.0);
    cfg_req = 1'b0;

    // idle to the end of the run
    while (clk_edges < reset_cycles + RUN_CYCLES) begin
      @(posedge clk);
    end
    done = 1'b1;
    $display("reset_x: %0d output reads after %0d clk and %0d cfg_clk edges, %0d unknown", checked, clk_edges, cfg_edges, unknown);
    if (unknown != 0 || checked == 0) begin
      $error("reset_x: FAIL");
    end else begin
      $display("reset_x: pass");
    end
    $finish;
  end

endmodule
