// release 1.3 review: the surviving mutant write_beats_reset (design review, 4.6)
// against the base RTL, under the minimum rst_n length of interface 10.5.
//
// Two copies of the register port's clk side: dsp_cfg_core as released in the base
// (gold) and dsp_cfg_core_mutant, the same text with the counter write placed before
// the retimed reset in the counters' registers (r13/review/break_rtl.py). They share
// every input. rst is made from the pin rst_n by one flip-flop of clk, as in
// dsp_core, and everything else that dsp_core feeds into the module (the held access
// words from the cfg_clk side, stall_q, the clusters' product counts, saturations and
// R5 data, scan_en) is left free in every step, which covers whatever the rest of
// the core and the cfg_clk side can drive. The outputs of the two copies must be
// equal in every step. Since the rest of dsp_core is the same in both designs and
// sees only these outputs of the module, equal outputs here give equal ports of
// dsp_core.
//
// Assumptions, and nothing else:
// 1. The reset rule (interface 10.5): every run of clk edges at which rst_n is
//    sampled low is at least RESET_MIN edges long; written on the retimed rst,
//    which is rst_n as sampled. The table of 10.5 gives 34 | 16 (func) and 8 | 8
//    (shift); RESET_MIN 2 is weaker than all of them, so a proof at 2 holds at each.
//    A run under way when the proof starts counts from the start.
// 2. Both copies start from the same state, any state (every register and clock
//    gate latch of the module, named below).
// 3. clk toggles in every step of the solver's global clock (multiclock: the clock
//    gates' latches and the gated registers are modelled as they are built).
// 4. scan_en is low (interface 11.1: it must be low in functional operation). In the
//    RTL scan_en only opens the clock gates, since the scan multiplexers are inserted
//    with the chains after placement; scan shift then overwrites every register and
//    both resets follow it (11.3), so the RTL's behaviour under scan_en says nothing of
//    the chip's. With scan_en free the solver finds a trace in which the read gate,
//    held open by scan_en in the reset's second cycle, loads the mutant's counter.
//
// Defines: RESET_MIN (the assumed minimum length, in clk edges); SCAN_FREE leaves
// assumption 4 out.
module wbr_miter
  import dsp_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic             req_level,
  input logic             hold_we,
  input logic [11:0]      hold_addr,
  input logic [31:0]      hold_wdata,
  input logic             stall_q,
  input logic [1:0][31:0] r5_rdata,
  input logic [1:0]       sat_event,
  input logic [1:0][1:0]  mac_count
);

  // the retimed reset, as dsp_core makes it
  logic rst;

  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  logic             gold_ack_level;
  logic             gold_core_hold;
  logic [31:0]      gold_read_data;
  logic [RB-1:0]    gold_port_r5_addr;
  logic             gold_mode_frac;
  logic             mutant_ack_level;
  logic             mutant_core_hold;
  logic [31:0]      mutant_read_data;
  logic [RB-1:0]    mutant_port_r5_addr;
  logic             mutant_mode_frac;

  dsp_cfg_core gold (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .req_level(req_level),
    .hold_we(hold_we),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .ack_level(gold_ack_level),
    .core_hold(gold_core_hold),
    .read_data(gold_read_data),
    .stall_q(stall_q),
    .r5_rdata(r5_rdata),
    .port_r5_addr(gold_port_r5_addr),
    .mode_frac(gold_mode_frac),
    .sat_event(sat_event),
    .mac_count(mac_count)
  );

  dsp_cfg_core_mutant mutant (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .req_level(req_level),
    .hold_we(hold_we),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .ack_level(mutant_ack_level),
    .core_hold(mutant_core_hold),
    .read_data(mutant_read_data),
    .stall_q(stall_q),
    .r5_rdata(r5_rdata),
    .port_r5_addr(mutant_port_r5_addr),
    .mode_frac(mutant_mode_frac),
    .sat_event(sat_event),
    .mac_count(mac_count)
  );

  // the solver's global clock
  (* gclk *) logic gclk;

  logic init = 1'b1;
  logic clk_before;

  always_ff @(posedge gclk) begin
    init <= 1'b0;
    clk_before <= clk;
  end

  // 4. functional operation (left out with SCAN_FREE, to show that it is needed)
`ifndef SCAN_FREE
  always_comb begin
    assume (!scan_en);
  end
`endif

  // 3. clk toggles in every step
  always_comb begin
    if (!init) begin
      assume (clk != clk_before);
    end
  end

  // 1. the reset rule: high_run counts the clk cycles of the present run of rst
  // before the present cycle; when rst is low after a run, the run was at least
  // RESET_MIN cycles long
  logic [7:0] high_run = 8'd0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      high_run <= 8'd0;
    end else if (high_run != 8'hFF) begin
      high_run <= high_run + 8'd1;
    end
  end

  always_comb begin
    if (!rst && high_run != 8'd0) begin
      assume (high_run >= 8'(`RESET_MIN));
    end
  end

  // 2. the same start in both copies: every register and latch of the module
  always_comb begin
    if (init) begin
      assume (gold.u_req_sync.stage1 == mutant.u_req_sync.stage1);
      assume (gold.u_req_sync.q == mutant.u_req_sync.q);
      assume (gold.core_hold == mutant.core_hold);
      assume (gold.active == mutant.active);
      assume (gold.ack_level == mutant.ack_level);
      assume (gold.access_we == mutant.access_we);
      assume (gold.access_addr == mutant.access_addr);
      assume (gold.access_wdata == mutant.access_wdata);
      assume (gold.read_data == mutant.read_data);
      assume (gold.mode_frac == mutant.mode_frac);
      assume (gold.count_enable == mutant.count_enable);
      assume (gold.sat0 == mutant.sat0);
      assume (gold.sat1 == mutant.sat1);
      assume (gold.error == mutant.error);
      assume (gold.mac_sum == mutant.mac_sum);
      assume (gold.cycles == mutant.cycles);
      assume (gold.macs == mutant.macs);
      assume (gold.u_access_gate.u_cell.iq == mutant.u_access_gate.u_cell.iq);
      assume (gold.u_read_gate.u_cell.iq == mutant.u_read_gate.u_cell.iq);
      assume (gold.u_cycles_gate.u_cell.iq == mutant.u_cycles_gate.u_cell.iq);
      assume (gold.u_macs_gate.u_cell.iq == mutant.u_macs_gate.u_cell.iq);
    end
  end

  // reached under the assumptions (cover mode, wbr_both only): a counter write in the
  // cycle that ends at the first reset edge, and the mutant's counters holding
  // another value than the base's for a cycle; the outputs still agree (prove mode)
  always_comb begin
    if (!init) begin
      cover (rst && high_run == 8'd0 && (gold.cycles_write || gold.macs_write));
      cover (gold.cycles != mutant.cycles);
      cover (gold.macs != mutant.macs);
    end
  end

  // the outputs are equal in every step
  always_comb begin
    assert (gold_ack_level == mutant_ack_level);
    assert (gold_core_hold == mutant_core_hold);
    assert (gold_read_data == mutant_read_data);
    assert (gold_port_r5_addr == mutant_port_r5_addr);
    assert (gold_mode_frac == mutant_mode_frac);
  end

endmodule
