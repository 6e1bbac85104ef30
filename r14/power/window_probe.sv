// Window probe for release 1.4's power windows (r14/power/windows.py). It is bound into
// dsp_core of the locked bench's RTL simulation and only reads: the bench is not changed.
//
// At each rising edge of clk it classes the clk cycle that ends at that edge, from the
// values that held in it (the edge's own updates are not yet seen by an always block
// triggered by it):
//   reset    rst_n low, or the retimed reset rst high
//   stalled  stall_q high (the core frozen by the stall pin); "stalled_busy" when a
//            bundle is in flight, "stalled_empty" when none is
//   xfreeze  frozen by a cross-read cycle alone (stall_q low)
//   busy     not frozen, out of reset, a bundle in flight
//   empty    not frozen, out of reset, no bundle anywhere
// A bundle is in flight when an input buffer holds one (head or tail of either cluster),
// when a valid bit of a stage register of either cluster is set (EX1 slots, EX2 and EX3
// of the ALU and shifter, MAC EX2 to EX4, the LSU's load stages and request, the load
// return's arrivals), or when a pair has left the read stage within the last six cycles
// that were not frozen (a bundle with no operation sets no valid bit; six unfrozen cycles
// cover its way to the last register-file write, seven cycles after the handshake).
//
// It prints a line when the class changes, and one at the end:
//   H1SEG <first cycle> <start ns> <class>
//   H1END <cycles> <end ns> <last rising edge ns>
// with counts of the segment just closed on the next line:
//   H1CNT <cycles> <pairs taken> <register-port acknowledges> <memory requests>
// Cycle n runs from a rising edge of clk to the next one; cycle 0 from time 0 to the first
// rising edge after time 0 (the bench's clock rises at time 0, an edge of no length that
// starts cycle 0). The part of the run after the last rising edge is no cycle.
`timescale 1ns/1ps

module h1_window_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       rst,
  input logic       stall_q,
  input logic       freeze,
  input logic       pop,
  input logic [3:0] buffer_valid,
  input logic [1:0] stage_valid,
  input logic       handshake,
  input logic       cfg_ack,
  input logic [1:0] mem_req
);

  logic [5:0] popped;
  longint     cycle = 0;
  real        cycle_start = 0.0;
  string      current = "";
  longint     seg_cycles = 0;
  longint     seg_pairs = 0;
  longint     seg_acks = 0;
  longint     seg_requests = 0;
  logic       last_ack = 1'b0;
  logic       in_flight;
  string      kind;

  initial begin
    popped = '0;
  end

  always @(posedge clk) begin
    // an edge at time 0 ends no cycle: cycle 0 starts with it
    if ($realtime == 0.0) begin
      popped = '0;
    end else begin
      classify();
    end
  end

  task automatic classify();
    in_flight = (|buffer_valid) || (|stage_valid) || (|popped) || pop;
    if (!rst_n || rst) begin
      kind = "reset";
    end else if (stall_q) begin
      kind = in_flight ? "stalled_busy" : "stalled_empty";
    end else if (freeze) begin
      kind = "xfreeze";
    end else if (in_flight) begin
      kind = "busy";
    end else begin
      kind = "empty";
    end
    if (kind != current) begin
      if (current != "") begin
        $display("H1CNT %0d %0d %0d %0d", seg_cycles, seg_pairs, seg_acks, seg_requests);
      end
      $display("H1SEG %0d %0.4f %s", cycle, cycle_start, kind);
      current = kind;
      seg_cycles = 0;
      seg_pairs = 0;
      seg_acks = 0;
      seg_requests = 0;
    end
    seg_cycles = seg_cycles + 1;
    seg_pairs = seg_pairs + longint'(handshake);
    seg_requests = seg_requests + longint'(mem_req[0]) + longint'(mem_req[1]);
    // pairs that left the read stage, advanced in unfrozen cycles only
    if (!rst_n || rst) begin
      popped = '0;
    end else if (!freeze) begin
      popped = {popped[4:0], pop};
    end
    cycle = cycle + 1;
    cycle_start = $realtime;
  endtask

  // register-port acknowledges, counted at their rising edge
  always @(cfg_ack) begin
    if (cfg_ack === 1'b1 && last_ack !== 1'b1) begin
      seg_acks = seg_acks + 1;
    end
    last_ack = cfg_ack;
  end

  final begin
    $display("H1CNT %0d %0d %0d %0d", seg_cycles, seg_pairs, seg_acks, seg_requests);
    $display("H1END %0d %0.4f %0.4f", cycle, $realtime, cycle_start);
  end

endmodule

// the probe in dsp_core, with its connections named in dsp_core's scope
bind dsp_core h1_window_probe u_h1_window_probe (
  .clk(clk),
  .rst_n(rst_n),
  .rst(rst),
  .stall_q(stall_q),
  .freeze(freeze),
  .pop(pop),
  .buffer_valid({u_buf1.tail_valid, u_buf1.head_valid, u_buf0.tail_valid, u_buf0.head_valid}),
  .stage_valid({
    u_cl1.ex1_alu_valid | u_cl1.ex1_shf_reg_valid | u_cl1.ex1_shf_acc_valid | u_cl1.ex1_mac_valid
      | u_cl1.ex1_lsu_valid | u_cl1.ex2_alu_valid | u_cl1.ex2_shf_reg_valid | u_cl1.ex2_shf_acc_valid
      | u_cl1.ex3_shf_acc_valid | u_cl1.u_mac.ex2_accumulate | u_cl1.u_mac.ex2_extract
      | u_cl1.u_mac.ex3_extract | (|u_cl1.u_mac.ex3_write) | u_cl1.u_mac.ex4_extract
      | (|u_cl1.u_lsu.stage_load) | u_cl1.u_lsu.request | u_cl1.u_lsu.u_return.arriving_next
      | u_cl1.u_lsu.u_return.arriving,
    u_cl0.ex1_alu_valid | u_cl0.ex1_shf_reg_valid | u_cl0.ex1_shf_acc_valid | u_cl0.ex1_mac_valid
      | u_cl0.ex1_lsu_valid | u_cl0.ex2_alu_valid | u_cl0.ex2_shf_reg_valid | u_cl0.ex2_shf_acc_valid
      | u_cl0.ex3_shf_acc_valid | u_cl0.u_mac.ex2_accumulate | u_cl0.u_mac.ex2_extract
      | u_cl0.u_mac.ex3_extract | (|u_cl0.u_mac.ex3_write) | u_cl0.u_mac.ex4_extract
      | (|u_cl0.u_lsu.stage_load) | u_cl0.u_lsu.request | u_cl0.u_lsu.u_return.arriving_next
      | u_cl0.u_lsu.u_return.arriving}),
  .handshake(bnd0_valid & bnd0_ready),
  .cfg_ack(cfg_ack),
  .mem_req({mem1_req, mem0_req})
);
