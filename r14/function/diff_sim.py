#!/usr/bin/env python3
"""Random differential simulation of dsp_core: release 1.4's RTL against release 1.3's
change's RTL, REV aside, every output compared in every cycle.

It stands beside the unit equivalence (r14/function/unit_equiv.py) where that gives no
proof (dsp_cluster): the two cores run side by side in one simulation (poppy, four-state,
the IHP kit's cell models for the clock gates and tie cells, registers from 0), on the
same random inputs at every port: bundles of random bits at both ports (so cross reads,
reserved codes, every slot and every operation, legal or not), the stall pin, the memory
read data, the pass-through, the register port (accesses to the register map and to
random addresses, by the four-phase protocol, so that the RTL's protocol assertions
hold) and both resets, in phases of different mixes. scan_en is 0 (function
mode). At every clk and cfg_clk edge each output of the two cores must be the same
(=== on all bits); the first difference ends the run with DIFF and the cycle. The RTL's
own concurrent assertions are left out (--no-assert): they are the same in both copies,
and under random resets of the register port during an access the protocol assertion
ack_falls_after_request of dsp_cfg_port fires in both alike (seen with seed 1), which
is not what this check is for. The run
prints event counts of the gold core (pairs issued, frozen cycles, cross-read cycles,
extracts, shifts into accumulators, stores, loads, SETx, resets), so that the coverage
of the run is seen. This is a simulation, not a proof.

Release 1.3's modules are renamed NAME_gold, and its REV_VALUE (0x11) is set to 0x20,
by the copy function of unit_equiv.py (with its clock gates and assertions kept).

    diff_sim.py --models DIR --gold build/r13/change_src/rtl --gate build/r14/src/rtl
        --out DIR [--cycles 200000] [--seed 1 ...] [--expect fail]

Exits 1 when a seed's verdict is not the expected one (--expect fail: each seed must
find a difference, which shows that the check can fail), or a run cannot run.
"""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from unit_equiv import FILES, formal_copy  # noqa: E402

PERIOD_NS = 5.08626
CFG_PERIOD_NS = 20.0

BENCH = r"""// random differential simulation of dsp_core, written by r14/function/diff_sim.py
`timescale 1ns/1ps
module diff_tb;
  import dsp_pkg::*;

  localparam real PERIOD = __PERIOD__;
  localparam real CFG_PERIOD = __CFG_PERIOD__;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic bnd0_valid = 1'b0;
  logic [BW-1:0] bnd0_data = '0;
  logic bnd1_valid = 1'b0;
  logic [BW-1:0] bnd1_data = '0;
  logic stall = 1'b0;
  logic [31:0] mem0_rdata = '0;
  logic [31:0] mem1_rdata = '0;
  logic pt_in_valid = 1'b0;
  logic [127:0] pt_in_data = '0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  // outputs of both cores, gold (release 1.3's change) and gate (release 1.4)
  logic [1:0] bnd0_ready, bnd1_ready, mem0_req, mem0_we, mem1_req, mem1_we, pt_out_valid, cfg_ack;
  logic [1:0][3:0] mem0_be, mem1_be;
  logic [1:0][31:0] mem0_addr, mem0_wdata, mem1_addr, mem1_wdata, cfg_rdata;
  logic [1:0][127:0] pt_out_data;
  logic [1:0][15:0] scan_out;

  dsp_core_gold u_gold (
    .clk, .cfg_clk, .rst_n, .cfg_rst_n, .bnd0_valid, .bnd0_data, .bnd0_ready(bnd0_ready[0]),
    .bnd1_valid, .bnd1_data, .bnd1_ready(bnd1_ready[0]), .stall,
    .mem0_req(mem0_req[0]), .mem0_we(mem0_we[0]), .mem0_be(mem0_be[0]), .mem0_addr(mem0_addr[0]),
    .mem0_wdata(mem0_wdata[0]), .mem0_rdata,
    .mem1_req(mem1_req[0]), .mem1_we(mem1_we[0]), .mem1_be(mem1_be[0]), .mem1_addr(mem1_addr[0]),
    .mem1_wdata(mem1_wdata[0]), .mem1_rdata,
    .pt_in_valid, .pt_in_data, .pt_out_valid(pt_out_valid[0]), .pt_out_data(pt_out_data[0]),
    .cfg_req, .cfg_we, .cfg_addr, .cfg_wdata, .cfg_ack(cfg_ack[0]), .cfg_rdata(cfg_rdata[0]),
    .scan_en, .scan_in, .scan_out(scan_out[0])
  );

  dsp_core u_gate (
    .clk, .cfg_clk, .rst_n, .cfg_rst_n, .bnd0_valid, .bnd0_data, .bnd0_ready(bnd0_ready[1]),
    .bnd1_valid, .bnd1_data, .bnd1_ready(bnd1_ready[1]), .stall,
    .mem0_req(mem0_req[1]), .mem0_we(mem0_we[1]), .mem0_be(mem0_be[1]), .mem0_addr(mem0_addr[1]),
    .mem0_wdata(mem0_wdata[1]), .mem0_rdata,
    .mem1_req(mem1_req[1]), .mem1_we(mem1_we[1]), .mem1_be(mem1_be[1]), .mem1_addr(mem1_addr[1]),
    .mem1_wdata(mem1_wdata[1]), .mem1_rdata,
    .pt_in_valid, .pt_in_data, .pt_out_valid(pt_out_valid[1]), .pt_out_data(pt_out_data[1]),
    .cfg_req, .cfg_we, .cfg_addr, .cfg_wdata, .cfg_ack(cfg_ack[1]), .cfg_rdata(cfg_rdata[1]),
    .scan_en, .scan_in, .scan_out(scan_out[1])
  );

  always #(PERIOD / 2.0) clk = !clk;
  always #(CFG_PERIOD / 2.0) cfg_clk = !cfg_clk;

  // the mix of a phase: percentages for a valid bundle, the stall pin and a register
  // access; a phase lasts 500 to 3000 cycles
  int cycle = 0;
  int phase_end = 0;
  int valid_pct = 70;
  int stall_pct = 5;
  int cfg_pct = 10;
  int rst_cycles = 20;
  int cfg_rst_cycles = 8;
  int cycles_wanted = __CYCLES__;

  function automatic logic [BW-1:0] random_bundle();
    logic [127:0] bits;
    bits = {$urandom, $urandom, $urandom, $urandom};
    return bits[BW-1:0];
  endfunction

  function automatic logic [11:0] random_address();
    int pick;
    pick = $urandom % 10;
    if (pick < 5) return 12'($urandom % 5);                       // ID, MODE, STATUS, CYCLES, MACS
    if (pick < 7) return 12'h100 + 12'($urandom % (NREGS + 2));   // RF0 and just past it
    if (pick < 9) return 12'h200 + 12'($urandom % (NREGS + 2));   // RF1 and just past it
    return 12'($urandom);
  endfunction

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= phase_end) begin
      phase_end <= cycle + 500 + $urandom % 2500;
      valid_pct <= 20 + $urandom % 81;
      stall_pct <= ($urandom % 3 == 0) ? 0 : $urandom % 40;
      cfg_pct <= $urandom % 30;
    end
    // resets: rarely, for a random length
    if (rst_cycles > 0) begin
      rst_n <= 1'b0;
      rst_cycles <= rst_cycles - 1;
    end else begin
      rst_n <= 1'b1;
      if ($urandom % 4000 == 0) rst_cycles <= 1 + $urandom % 24;
    end
    bnd0_valid <= ($urandom % 100) < valid_pct;
    bnd1_valid <= ($urandom % 100) < valid_pct;
    bnd0_data <= random_bundle();
    bnd1_data <= random_bundle();
    stall <= ($urandom % 100) < stall_pct;
    mem0_rdata <= $urandom;
    mem1_rdata <= $urandom;
    pt_in_valid <= $urandom;
    pt_in_data <= {$urandom, $urandom, $urandom, $urandom};
    scan_in <= 16'($urandom);
  end

  always @(negedge cfg_clk) begin
    if (cfg_rst_cycles > 0) begin
      cfg_rst_n <= 1'b0;
      cfg_rst_cycles <= cfg_rst_cycles - 1;
    end else begin
      cfg_rst_n <= 1'b1;
      if ($urandom % 3000 == 0) cfg_rst_cycles <= 1 + $urandom % 12;
    end
    // the host follows the four-phase protocol (interface, section 7): it raises the
    // request with a new access at a random time, holds it until the acknowledge, then
    // lowers it and waits for the acknowledge to fall
    if (!cfg_req && !cfg_ack[0] && ($urandom % 100) < cfg_pct) begin
      cfg_req <= 1'b1;
      cfg_we <= $urandom;
      cfg_addr <= random_address();
      cfg_wdata <= ($urandom % 2) ? $urandom : 32'($urandom % 16);
    end else if (cfg_req && cfg_ack[0]) begin
      cfg_req <= 1'b0;
    end
    if (!cfg_rst_n) begin
      cfg_req <= 1'b0;
    end
  end

  // comparison of every output at every edge of either clock
  task automatic compare(string edge_name);
    if ({bnd0_ready[0], bnd1_ready[0], mem0_req[0], mem0_we[0], mem0_be[0], mem0_addr[0], mem0_wdata[0],
         mem1_req[0], mem1_we[0], mem1_be[0], mem1_addr[0], mem1_wdata[0], pt_out_valid[0], pt_out_data[0],
         cfg_ack[0], cfg_rdata[0], scan_out[0]}
        !== {bnd0_ready[1], bnd1_ready[1], mem0_req[1], mem0_we[1], mem0_be[1], mem0_addr[1], mem0_wdata[1],
             mem1_req[1], mem1_we[1], mem1_be[1], mem1_addr[1], mem1_wdata[1], pt_out_valid[1], pt_out_data[1],
             cfg_ack[1], cfg_rdata[1], scan_out[1]}) begin
      $display("DIFF at %s edge, clk cycle %0d, time %t: mem0 %b %b %h %h %h / %b %b %h %h %h; mem1 %b %b %h %h %h / %b %b %h %h %h; cfg %b %h / %b %h; ready %b%b / %b%b",
               edge_name, cycle, $realtime,
               mem0_req[0], mem0_we[0], mem0_be[0], mem0_addr[0], mem0_wdata[0],
               mem0_req[1], mem0_we[1], mem0_be[1], mem0_addr[1], mem0_wdata[1],
               mem1_req[0], mem1_we[0], mem1_be[0], mem1_addr[0], mem1_wdata[0],
               mem1_req[1], mem1_we[1], mem1_be[1], mem1_addr[1], mem1_wdata[1],
               cfg_ack[0], cfg_rdata[0], cfg_ack[1], cfg_rdata[1],
               bnd0_ready[0], bnd1_ready[0], bnd0_ready[1], bnd1_ready[1]);
      $display("DIFFSIM FAIL");
      $finish;
    end
  endtask

  // event counts of the gold core
  int pops = 0, frozen = 0, cross_cycles = 0, extracts = 0, acc_shifts = 0, stores = 0, loads = 0, sets = 0;
  int resets = 0, accesses = 0;

  always @(posedge clk) begin
    compare("clk");
    if (u_gold.u_control.pop) pops++;
    if (u_gold.freeze) frozen++;
    if (u_gold.u_control.xfreeze) cross_cycles++;
    if (u_gold.u_cl0.u_mac.ex4_extract || u_gold.u_cl1.u_mac.ex4_extract) extracts++;
    if (u_gold.u_cl0.ex3_shf_acc_valid || u_gold.u_cl1.ex3_shf_acc_valid) acc_shifts++;
    if ((mem0_req[0] && mem0_we[0]) || (mem1_req[0] && mem1_we[0])) stores++;
    if ((mem0_req[0] && !mem0_we[0]) || (mem1_req[0] && !mem1_we[0])) loads++;
    if (u_gold.u_cl0.ex1_lsu_valid && u_gold.u_cl0.ex1_lsu_op >= LSU_SETA) sets++;
    if (!rst_n) resets++;
    if (u_gold.u_cfg_core.active) accesses++;
    if (cycle >= cycles_wanted) begin
      $display("events of the gold core: %0d pairs issued, %0d frozen cycles, %0d cross-read cycles, %0d extracts, %0d shifts into accumulators, %0d stores, %0d loads, %0d SETx in cluster 0, %0d reset cycles, %0d register accesses",
               pops, frozen, cross_cycles, extracts, acc_shifts, stores, loads, sets, resets, accesses);
      $display("DIFFSIM PASS %0d clk cycles compared", cycle);
      $finish;
    end
  end

  always @(posedge cfg_clk) compare("cfg_clk");

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--models", required=True, type=Path, help="folder of the IHP kit's cell models (.v)")
    parser.add_argument("--gold", required=True, type=Path, help="release 1.3's change's rtl/ folder")
    parser.add_argument("--gate", required=True, type=Path, help="release 1.4's rtl/ folder")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--seed", type=int, action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--gold-rev", default="11")
    parser.add_argument("--gate-rev", default="20")
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass")
    options = parser.parse_args()
    seeds = options.seed or [1]

    if options.out.exists():
        shutil.rmtree(options.out)
    options.out.mkdir(parents=True)
    gold_files, _ = formal_copy(options.gold, options.out / "gold", "_gold", options.gold_rev, options.gate_rev,
                                formal=False)
    gate_files = [options.gate / name for name in ["ihp/dsp_clock_gate.sv"] + FILES]
    bench = options.out / "diff_tb.sv"
    bench.write_text(BENCH.replace("__PERIOD__", str(PERIOD_NS)).replace("__CFG_PERIOD__", str(CFG_PERIOD_NS))
                     .replace("__CYCLES__", str(options.cycles)))
    models = sorted(str(path) for path in options.models.glob("*.v"))
    if not models:
        sys.exit(f"no cell models in {options.models}")

    bad = 0
    for seed in seeds:
        log = options.out / f"seed{seed}.log"
        command = (["poppy", "sim", "--timescale", "1ns/1ps", "--threads", str(options.threads), "--seed", str(seed),
                    "--x-initial", "0", "-nospecify", "--no-assert", "--top", "diff_tb"]
                   + models + [str(path) for path in gate_files] + [str(path) for path in gold_files] + [str(bench)])
        (options.out / f"seed{seed}.cmd").write_text(" ".join(command) + "\n")
        start = time.time()
        result = subprocess.run(command, capture_output=True, text=True)
        log.write_text(result.stdout + "\n--- standard error ---\n" + result.stderr)
        lines = [line for line in result.stdout.splitlines() if line.strip()]
        last = lines[-1] if lines else "no output"
        if result.returncode == 0 and last.startswith("DIFFSIM PASS"):
            verdict = "pass"
        elif "DIFFSIM FAIL" in result.stdout:
            verdict = "difference"
        else:
            verdict = f"could not run (exit {result.returncode}: {last})"
        ok = verdict == "pass" if options.expect == "pass" else verdict == "difference"
        if not ok:
            bad += 1
        detail = next((line for line in lines if line.startswith(("events", "DIFF at"))), "")
        print(f"{'ok  ' if ok else 'BAD '} seed {seed}: {verdict} ({time.time() - start:.0f} s) {detail} log {log}",
              flush=True)
    print(f"{len(seeds) - bad} of {len(seeds)} seeds as expected ({options.expect})")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
