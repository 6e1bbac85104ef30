`timescale 1ns/1ps

module scan_flush_tb;

  `include "scan_flush_chains.svh"

  parameter int CLK_PERIOD_PS = 10000;
  parameter int CFG_CLK_PERIOD_PS = 10000;
  parameter int EXTRA_BITS = 64;

  // chain 15 shifts on cfg_clk, the others on clk
  localparam int PORT_CHAIN = 15;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  bit pattern [CHAIN_COUNT][];
  int matched [CHAIN_COUNT];
  int mismatched [CHAIN_COUNT];
  int known_early [CHAIN_COUNT];
  int first_mismatch [CHAIN_COUNT];

  // the functional inputs are left open: in shift every flop takes its scan input
  dsp_core u_core (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .bnd0_valid(1'b0),
    .bnd0_data(),
    .bnd0_ready(),
    .bnd1_valid(1'b0),
    .bnd1_data(),
    .bnd1_ready(),
    .stall(1'b0),
    .mem0_req(),
    .mem0_we(),
    .mem0_be(),
    .mem0_addr(),
    .mem0_wdata(),
    .mem0_rdata(),
    .mem1_req(),
    .mem1_we(),
    .mem1_be(),
    .mem1_addr(),
    .mem1_wdata(),
    .mem1_rdata(),
    .pt_in_valid(1'b0),
    .pt_in_data(),
    .pt_out_valid(),
    .pt_out_data(),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(),
    .cfg_wdata(),
    .cfg_ack(),
    .cfg_rdata(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks: cfg_clk a quarter period behind, so that the domains' edges do not meet
  always #(CLK_PERIOD_PS / 2000.0) clk = !clk;

  initial begin
    #(CFG_CLK_PERIOD_PS / 4000.0);
    forever #(CFG_CLK_PERIOD_PS / 2000.0) cfg_clk = !cfg_clk;
  end

  function automatic bit on_port_clock(int chain);
    return chain == PORT_CHAIN;
  endfunction

  // one clock's chains: a bit goes in before each rising edge, and the chain's output is
  // read at the falling edge after it; the output is unknown until the chain is full
  task automatic flush(bit port_clock);
    int longest;
    int shifts;
    int offset;
    logic expected;
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (on_port_clock(chain) == port_clock && CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    for (int shift = 0; shift < longest + EXTRA_BITS; shift++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (on_port_clock(chain) == port_clock) begin
          scan_in[chain] = shift < pattern[chain].size() ? pattern[chain][shift] : 1'b0;
        end
      end
      if (port_clock) begin
        @(posedge cfg_clk);
        @(negedge cfg_clk);
      end else begin
        @(posedge clk);
        @(negedge clk);
      end
      shifts = shift + 1;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (on_port_clock(chain) != port_clock) begin
          continue;
        end
        offset = shifts - CHAIN_LENGTH[chain];
        if (offset < 0) begin
          if (!$isunknown(scan_out[chain])) begin
            known_early[chain]++;
          end
        end else if (offset < pattern[chain].size()) begin
          expected = pattern[chain][offset] ^ CHAIN_INVERTS[chain];
          if (scan_out[chain] === expected) begin
            matched[chain]++;
          end else begin
            if (mismatched[chain] == 0) begin
              first_mismatch[chain] = shifts;
            end
            mismatched[chain]++;
          end
        end
      end
    end
  endtask

  initial begin
    int failures;

    // patterns
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      pattern[chain] = new[CHAIN_LENGTH[chain] + EXTRA_BITS];
      for (int index = 0; index < pattern[chain].size(); index++) begin
        pattern[chain][index] = $urandom_range(0, 1);
      end
    end

    fork
      flush(1'b0);
      flush(1'b1);
    join

    // results
    failures = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scan_flush: chain %0d length %0d inverts %0d matched %0d mismatched %0d known early %0d",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], matched[chain], mismatched[chain],
               known_early[chain]);
      if (mismatched[chain] != 0 || known_early[chain] != 0 || matched[chain] < EXTRA_BITS) begin
        $error("scan_flush: chain %0d broken, first mismatch after %0d shifts", chain, first_mismatch[chain]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("scan_flush: pass, %0d chains", CHAIN_COUNT);
    end else begin
      $display("scan_flush: FAIL, %0d chains broken", failures);
    end
    $finish;
  end

endmodule
