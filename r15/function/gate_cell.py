#!/usr/bin/env python3
"""Whether a kit's clock-gate wrapper (dsp_clock_gate) acts as the load enable that the
project's proofs take it for (release 1.5).

The proofs of release 1.4 (r14/function/unit_equiv.py, cluster_equiv.py) read no kit
file for a clock gate: each dsp_clock_gate instance becomes a load enable, so that a
register behind the gate loads at a clk edge exactly when the gate's enable was high
before that edge (test enable 0). That holds for the RTL on a kit only if the kit's gate
cell does the same. This check simulates the wrapper with the kit's cell model (poppy,
four-state, zero delay, as the bench runs) beside that load-enable model:

- a 16-bit register on the wrapper's gated clock, and the same register on clk with a
  load enable (en or test_en), both loading random data;
- en and the data come from registers on clk, as in the RTL (they change just after
  the rising edge, while the cell's latch is closed); en is high in about 40% of the
  cycles, in runs of random length;
- function mode (test_en 0) for the first half of the cycles, then phases of test mode
  (test_en 1: the gate must open at every edge) between phases of function mode;
- both registers are compared at every falling edge (=== on all bits); the first
  difference ends the run with GATE CELL FAIL and the cycle.

It passes when the run ends with GATE CELL PASS and it counted loads and holds in
function mode and loads in test mode (a run in which the gate never closed, or never
opened, cannot show anything and fails). It is seen to fail on a bad wrapper: the same
wrapper with the cell's test pin tied high (a gate that never closes) must give GATE
CELL FAIL (--expect fail).

    gate_cell.py --wrapper build/r14/src/rtl/asap7/dsp_clock_gate.sv
        --models build/r13/function_models/asap7 --period-ns 1.01725 --out DIR
        [--cycles 200000] [--seed 1] [--expect fail]
"""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

BENCH = r"""// the clock-gate wrapper against the load-enable model, written by r15/function/gate_cell.py
`timescale 1ns/1ps
module gate_cell_tb;
  localparam real PERIOD = __PERIOD__;
  localparam int CYCLES = __CYCLES__;

  logic clk = 1'b0;
  logic en = 1'b0;
  logic test_en = 1'b0;
  logic [15:0] d = '0;
  logic gclk;
  logic [15:0] q_gated = '0;
  logic [15:0] q_load = '0;

  dsp_clock_gate u_gate (
    .clk(clk),
    .en(en),
    .test_en(test_en),
    .gclk(gclk)
  );

  always #(PERIOD / 2.0) clk = !clk;

  // the register behind the gate, and the load-enable model that the proofs take
  always @(posedge gclk) q_gated <= d;
  always @(posedge clk) if (en || test_en) q_load <= d;

  // en, test_en and the data from registers on clk, as in the RTL
  int cycle = 0;
  int run_left = 0;
  int test_left = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    d <= 16'($urandom);
    if (run_left == 0) begin
      en <= ($urandom % 100) < 40;
      run_left <= 1 + $urandom % 6;
    end else begin
      run_left <= run_left - 1;
    end
    if (cycle < CYCLES / 2) begin
      test_en <= 1'b0;
    end else if (test_left == 0) begin
      test_en <= !test_en;
      test_left <= 20 + $urandom % 200;
    end else begin
      test_left <= test_left - 1;
    end
  end

  // the comparison, at every falling edge; counts of what the cycle just did
  int loads = 0;
  int holds = 0;
  int test_loads = 0;
  logic en_q = 1'b0;
  logic test_q = 1'b0;
  always @(posedge clk) begin
    en_q <= en;
    test_q <= test_en;
  end
  always @(negedge clk) begin
    if (cycle > 1) begin
      if (q_gated !== q_load) begin
        $display("GATE CELL FAIL at clk cycle %0d: behind the gate %h, load-enable model %h (en %b, test_en %b at the edge)",
                 cycle, q_gated, q_load, en_q, test_q);
        $finish;
      end
      if (test_q) test_loads++;
      else if (en_q) loads++;
      else holds++;
    end
    if (cycle >= CYCLES) begin
      $display("counts: %0d loads and %0d holds in function mode, %0d loads in test mode", loads, holds, test_loads);
      $display("GATE CELL PASS %0d clk cycles compared", cycle);
      $finish;
    end
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--wrapper", required=True, type=Path, help="the kit's dsp_clock_gate.sv")
    parser.add_argument("--models", required=True, type=Path, help="folder of the kit's cell models (.v)")
    parser.add_argument("--period-ns", required=True, type=float, help="the clk period of the design")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass")
    options = parser.parse_args()

    if not options.wrapper.is_file():
        sys.exit(f"missing file {options.wrapper}")
    models = sorted(str(path) for path in options.models.glob("*.v"))
    if not models:
        sys.exit(f"no cell models in {options.models}")
    if options.out.exists():
        shutil.rmtree(options.out)
    options.out.mkdir(parents=True)
    bench = options.out / "gate_cell_tb.sv"
    bench.write_text(BENCH.replace("__PERIOD__", str(options.period_ns)).replace("__CYCLES__", str(options.cycles)))

    command = (["poppy", "sim", "--timescale", "1ns/1ps", "--threads", "1", "--seed", str(options.seed),
                "-nospecify", "--top", "gate_cell_tb"] + models + [str(options.wrapper), str(bench)])
    (options.out / "run.cmd").write_text(" ".join(command) + "\n")
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    (options.out / "run.log").write_text(result.stdout + "\n--- standard error ---\n" + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    last = lines[-1] if lines else "no output"
    counts = re.search(r"counts: (\d+) loads and (\d+) holds in function mode, (\d+) loads in test mode",
                       result.stdout)
    if result.returncode == 0 and last.startswith("GATE CELL PASS"):
        if counts is None or min(int(value) for value in counts.groups()) == 0:
            verdict = "could not show anything (no loads, holds or test-mode loads counted)"
        else:
            verdict = "pass"
    elif "GATE CELL FAIL" in result.stdout:
        verdict = "difference"
    else:
        verdict = f"could not run (exit {result.returncode}: {last})"
    ok = verdict == "pass" if options.expect == "pass" else verdict == "difference"
    detail = next((line for line in lines if line.startswith(("counts", "GATE CELL FAIL"))), "")
    line = (f"{'ok  ' if ok else 'BAD '} {options.wrapper} (expect {options.expect}): {verdict} "
            f"({time.time() - start:.0f} s, seed {options.seed}) {detail} log {options.out / 'run.log'}")
    print(line)
    (options.out / "summary.txt").write_text(line + "\n")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
