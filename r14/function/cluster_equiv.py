#!/usr/bin/env python3
"""Sequential equivalence of dsp_cluster, release 1.4 (build/r14/src/rtl) against
release 1.3's change (build/r13/change_src/rtl): the cluster's outputs are equal in
every cycle, under any inputs, from a start of zeros, in function mode (scan_en = 0).

ABC gives no answer on this unit within its budget (r14/function/unit_equiv.py): release
1.4's operand registers hold other values than release 1.3's while their slot is not
used, and a SAT solver cannot show that two copies of the multipliers (or the ALU, or
the shifter) give the same result for equal operands in a useful time. This proof
therefore takes two steps that a solver can do:

1. Abstraction. In both copies alike, the three datapath blocks that release 1.4 does
   not change (dsp_alu after its late-bypass selects, dsp_shf after its source select,
   dsp_multiplier) are replaced by uninterpreted functions of their inputs (Yosys's
   smtlib2 modules). Both copies use the same functions, so any function that the
   blocks might compute is allowed: a proof with them holds for the real blocks too,
   while a failure may be one of the abstraction (then the verdict is UNDECIDED, not
   FAIL).
2. Induction with stated invariants. Both clusters stand in one miter (formal copies of
   unit_equiv.py: clock gates as load enables, release 1.3's modules renamed NAME_gold),
   which asserts, besides the equality of every output:
   - every register that both copies hold under one name is equal, but those below;
   - each register that release 1.4 loads only for some bundles is equal while a
     reader can use it: the operand registers while their slot is valid in EX1 (R0 and
     R1 for an ALU bundle, R2 and R3 for a multiplying MAC bundle, R4 for a shift from a
     register, R5 for a store or SETx), the result flops while their slot is valid in
     EX2 (alu_result_q, shf_result_q), the MAC's product flops while EX2 accumulates,
     the extract fields while their stage holds an extract, and the shifter's
     accumulator-write fields while EX3 holds such a shift;
   - and, in the gold copy (the same in both), that a late-bypass select is set only
     with its source valid in EX2, for a reading slot that is valid in EX1.
   yosys-smtbmc with Yices then checks the base case (the zero start) and the
   induction step (every assertion holds after a step from any state where they all
   hold, under any inputs). If both pass, the outputs are equal in every cycle.

Verdict, last line and OUT/verdict.txt: PASS (base case and induction step passed) or
UNDECIDED (either failed, or a tool stopped at the budget). There is no FAIL: with the
datapath blocks uninterpreted, a failing step may be one of the abstraction or of a
missing invariant rather than a real difference; the bounded search of unit_equiv.py
and the differential simulation of diff_sim.py are what find real differences. The
check is seen to refuse a bad input: a mutant whose R5 operand loads at frozen edges
(c_enable_one) is not PASS. UNDECIDED exits 1 (0 with --expect UNDECIDED).

    cluster_equiv.py --gold build/r13/change_src/rtl --gate build/r14/src/rtl --out DIR
        [--budget 600]
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from unit_equiv import TIE_MODELS, formal_copy  # noqa: E402

# the uninterpreted datapath blocks (1-bit ports are Bool in Yosys's SMT-LIB2 output)
UF_MODULES = """// uninterpreted datapath blocks for r14/function/cluster_equiv.py
(* smtlib2_module *)
module uf_alu_core (input [3:0] op, input [3:0] adder_control, input dual, input saturate,
                    input [31:0] value_a, input [31:0] value_b,
                    (* smtlib2_comb_expr = "(uf_alu_result op adder_control dual saturate value_a value_b)" *)
                    output [31:0] result,
                    (* smtlib2_comb_expr = "(uf_alu_saturated op adder_control dual saturate value_a value_b)" *)
                    output saturated);
endmodule

(* smtlib2_module *)
module uf_shf_core (input [1:0] op, input [5:0] amount, input [39:0] source,
                    (* smtlib2_comb_expr = "(uf_shf_result op amount source)" *)
                    output [39:0] result);
endmodule

(* smtlib2_module *)
module uf_multiplier (input [15:0] multiplier, input [15:0] multiplicand,
                      (* smtlib2_comb_expr = "(uf_mul_sum multiplier multiplicand)" *)
                      output [31:0] sum,
                      (* smtlib2_comb_expr = "(uf_mul_carry multiplier multiplicand)" *)
                      output [25:0] carry,
                      (* smtlib2_comb_expr = "(uf_mul_carry_low multiplier multiplicand)" *)
                      output carry_low);
endmodule
"""

UF_DECLARATIONS = """(declare-fun uf_alu_result ((_ BitVec 4) (_ BitVec 4) Bool Bool (_ BitVec 32) (_ BitVec 32)) (_ BitVec 32))
(declare-fun uf_alu_saturated ((_ BitVec 4) (_ BitVec 4) Bool Bool (_ BitVec 32) (_ BitVec 32)) Bool)
(declare-fun uf_shf_result ((_ BitVec 2) (_ BitVec 6) (_ BitVec 40)) (_ BitVec 40))
(declare-fun uf_mul_sum ((_ BitVec 16) (_ BitVec 16)) (_ BitVec 32))
(declare-fun uf_mul_carry ((_ BitVec 16) (_ BitVec 16)) (_ BitVec 26))
(declare-fun uf_mul_carry_low ((_ BitVec 16) (_ BitVec 16)) Bool)
"""

# empty declarations for the reader (slang takes empty modules as black boxes; the
# smtlib2 modules above replace them)
UF_STUBS = """module uf_alu_core (input logic [3:0] op, input logic [3:0] adder_control, input logic dual,
  input logic saturate, input logic [31:0] value_a, input logic [31:0] value_b,
  output logic [31:0] result, output logic saturated);
endmodule
module uf_shf_core (input logic [1:0] op, input logic [5:0] amount, input logic [39:0] source,
  output logic [39:0] result);
endmodule
module uf_multiplier (input logic [15:0] multiplier, input logic [15:0] multiplicand,
  output logic [31:0] sum, output logic [25:0] carry, output logic carry_low);
endmodule
"""


def abstract(folder, suffix):
    """The copy's dsp_alu, dsp_shf and dsp_multiplier, with their datapath replaced by
    the uninterpreted blocks (the same text in both copies but for the module name)."""
    alu = (folder / "dsp_alu.sv").read_text()
    selects = re.findall(r"^\s*assign (?:other|value)_[ab] = .*;$", alu, re.M)
    if len(selects) != 4:
        sys.exit(f"{folder}/dsp_alu.sv: the four late-bypass selects not found")
    header = alu[:alu.index(");") + 2]
    (folder / "dsp_alu.sv").write_text(
        header + "\n\n  logic [31:0] other_a;\n  logic [31:0] other_b;\n  logic [31:0] value_a;\n"
        "  logic [31:0] value_b;\n\n" + "\n".join(selects) + "\n\n"
        "  // formal model: the ALU after its late-bypass selects is an uninterpreted function\n"
        "  uf_alu_core u_core (.op(op), .adder_control(adder_control), .dual(dual), .saturate(saturate),\n"
        "    .value_a(value_a), .value_b(value_b), .result(result), .saturated(saturated));\n\nendmodule\n")
    shf = (folder / "dsp_shf.sv").read_text()
    found = re.search(r"  always_comb begin\n    if \(source_acc\) begin.*?\n  end\n", shf, re.S)
    if found is None:
        sys.exit(f"{folder}/dsp_shf.sv: the source select not found")
    header = shf[:shf.index(");") + 2]
    (folder / "dsp_shf.sv").write_text(
        header + "\n\n  logic [39:0] source;\n\n" + found.group(0) + "\n"
        "  // formal model: the shifter after its source select is an uninterpreted function\n"
        "  uf_shf_core u_core (.op(op), .amount(amount), .source(source), .result(result));\n\nendmodule\n")
    mul = (folder / "dsp_multiplier.sv").read_text()
    header = mul[:mul.index(");") + 2]
    (folder / "dsp_multiplier.sv").write_text(
        header + "\n\n  // formal model: the multiplier is an uninterpreted function\n"
        "  uf_multiplier u_core (.multiplier(multiplier), .multiplicand(multiplicand), .sum(sum),\n"
        "    .carry(carry), .carry_low(carry_low));\n\nendmodule\n")
    for name, module in (("dsp_alu.sv", "dsp_alu"), ("dsp_shf.sv", "dsp_shf"), ("dsp_multiplier.sv", "dsp_multiplier")):
        text = (folder / name).read_text()
        if suffix and f"module {module}{suffix}" not in text:
            sys.exit(f"{folder}/{name}: module {module}{suffix} not found")


def registers(json_path, module):
    """Names and widths of the wires that are wholly register outputs in a flattened
    module (Yosys JSON)."""
    design = json.loads(Path(json_path).read_text())["modules"][module]
    outputs = set()
    for cell in design["cells"].values():
        if "dff" in cell["type"]:
            outputs.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    found = {}
    for name, net in design["netnames"].items():
        if net.get("hide_name"):
            continue
        bits = net["bits"]
        if bits and all(isinstance(bit, int) and bit in outputs for bit in bits):
            found[name] = len(bits)
    return found


# registers that release 1.4 may hold at another value than release 1.3, and wires that
# carry them (their names in either copy); each has a conditional invariant below
CONDITIONAL = re.compile(r"^(ex1_operand.*|u_alu\.(operand_[ab]|alu_result_q|shf_result_q)|alu_result_q|"
                         r"shf_result_q|ex1_mac_dst|u_mac\.(ex1_dst|ex2_dst|ex3_dst|ex4_dst|ex3_acc[01]|"
                         r"ex4_acc[01]|ex2_sum[01]|ex2_carry[01]|ex2_carry_low[01]|shf_wr_data|shf_wr_idx|"
                         r"w2_addr)|ex3_shf_acc_(idx|data)|mac_w2_addr|u_regfile\.wr_addr|write_addr)$")

INVARIANTS = """
  // the operand registers while their slot reads them in EX1
  always_comb if (g.ex1_alu_valid) assert (g.ex1_operand[1:0] == r.ex1_operand[1:0]);
  always_comb if (g.ex1_mac_valid && g.ex1_mac_op != 2'd0) assert (g.ex1_operand[3:2] == r.ex1_operand[3:2]);
  always_comb if ((g.ex1_shf_reg_valid || g.ex1_shf_acc_valid) && !g.ex1_shf_src_acc)
    assert (g.ex1_operand[4] == r.ex1_operand[4]);
  always_comb if (g.ex1_lsu_valid && g.ex1_lsu_op >= 3'd3) assert (g.ex1_operand[5] == r.ex1_operand[5]);
  // the result flops while their slot is valid in EX2
  always_comb if (g.ex2_alu_valid) assert (g.alu_result_q == r.alu_result_q);
  always_comb if (g.ex2_shf_reg_valid || g.ex2_shf_acc_valid) assert (g.shf_result_q == r.shf_result_q);
  // the MAC's product flops while EX2 accumulates
  always_comb if (g.u_mac.ex2_accumulate) assert ({g.u_mac.ex2_sum0, g.u_mac.ex2_carry0, g.u_mac.ex2_carry_low0,
    g.u_mac.ex2_sum1, g.u_mac.ex2_carry1, g.u_mac.ex2_carry_low1} == {r.u_mac.ex2_sum0, r.u_mac.ex2_carry0,
    r.u_mac.ex2_carry_low0, r.u_mac.ex2_sum1, r.u_mac.ex2_carry1, r.u_mac.ex2_carry_low1});
  // the extract fields while their stage holds an extract
  always_comb if (g.ex1_mac_valid && g.ex1_mac_ext) assert (g.ex1_mac_dst == r.ex1_mac_dst);
  always_comb if (g.u_mac.ex2_extract) assert (g.u_mac.ex2_dst == r.u_mac.ex2_dst);
  always_comb if (g.u_mac.ex3_extract) assert ({g.u_mac.ex3_acc0, g.u_mac.ex3_acc1, g.u_mac.ex3_dst}
    == {r.u_mac.ex3_acc0, r.u_mac.ex3_acc1, r.u_mac.ex3_dst});
  always_comb if (g.u_mac.ex4_extract) assert ({g.u_mac.ex4_acc0, g.u_mac.ex4_acc1, g.u_mac.ex4_dst}
    == {r.u_mac.ex4_acc0, r.u_mac.ex4_acc1, r.u_mac.ex4_dst});
  // the shifter's accumulator-write fields while EX3 holds such a shift
  always_comb if (g.ex3_shf_acc_valid) assert ({g.ex3_shf_acc_idx, g.ex3_shf_acc_data}
    == {r.ex3_shf_acc_idx, r.ex3_shf_acc_data});
  // one copy's own facts (its valid bits and selects are those of the other): a late
  // bypass select of a reading slot that is valid in EX1 has its source valid in EX2
  always_comb if (g.ex1_alu_valid && (g.ex1_late_alu[0] || g.ex1_late_alu[1])) assert (g.ex2_alu_valid);
  always_comb if (g.ex1_alu_valid && (g.ex1_late_shf[0] || g.ex1_late_shf[1])) assert (g.ex2_shf_reg_valid);
  always_comb if (g.ex1_mac_valid && g.ex1_mac_op != 2'd0 && (g.ex1_late_alu[2] || g.ex1_late_alu[3]))
    assert (g.ex2_alu_valid);
  always_comb if (g.ex1_mac_valid && g.ex1_mac_op != 2'd0 && (g.ex1_late_shf[2] || g.ex1_late_shf[3]))
    assert (g.ex2_shf_reg_valid);
  always_comb if ((g.ex1_shf_reg_valid || g.ex1_shf_acc_valid) && !g.ex1_shf_src_acc && g.ex1_late_alu[4])
    assert (g.ex2_alu_valid);
  always_comb if ((g.ex1_shf_reg_valid || g.ex1_shf_acc_valid) && !g.ex1_shf_src_acc && g.ex1_late_shf[4])
    assert (g.ex2_shf_reg_valid);
  always_comb if (g.ex1_lsu_valid && g.ex1_lsu_op >= 3'd3 && g.ex1_late_alu[5]) assert (g.ex2_alu_valid);
  always_comb if (g.ex1_lsu_valid && g.ex1_lsu_op >= 3'd3 && g.ex1_late_shf[5]) assert (g.ex2_shf_reg_valid);
"""


def run(command, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    return code, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gold", required=True, type=Path)
    parser.add_argument("--gate", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--budget", type=int, default=600, help="seconds for each of the two solver runs")
    parser.add_argument("--expect", choices=("PASS", "UNDECIDED"), default="PASS",
                        help="the verdict that exits 0 (UNDECIDED: a bad input that must not pass)")
    parser.add_argument("--gold-rev", default="11")
    parser.add_argument("--gate-rev", default="20")
    options = parser.parse_args()
    out = options.out
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    def finish(verdict, detail):
        line = f"{verdict} dsp_cluster (datapath blocks uninterpreted, induction): {detail}"
        (out / "verdict.txt").write_text(line + "\n")
        print(line)
        sys.exit(0 if verdict == options.expect else 1)

    gold_files, _ = formal_copy(options.gold, out / "gold", "_gold", options.gold_rev, options.gate_rev)
    gate_files, _ = formal_copy(options.gate, out / "gate", "")
    abstract(out / "gold", "_gold")
    abstract(out / "gate", "")
    (out / "ties.sv").write_text(TIE_MODELS)
    (out / "uf_stubs.sv").write_text(UF_STUBS)
    (out / "uf_modules.v").write_text(UF_MODULES)
    sources = " ".join(str(path.resolve()) for path in [out / "ties.sv", out / "uf_stubs.sv"] + gate_files + gold_files)

    # the registers of each copy, by name
    for copy, module in (("gate", "dsp_cluster"), ("gold", "dsp_cluster_gold")):
        script = (f"read_slang --empty-blackboxes --top {module} {sources}; hierarchy -top {module}; proc; flatten; "
                  f"opt_clean; write_json {out.resolve()}/{copy}.json")
        code, _ = run(["yosys", "-q", "-p", script], out / f"{copy}_json.log", 600)
        if code != 0:
            finish("UNDECIDED", f"yosys could not read the {copy} copy ({out / (copy + '_json.log')})")
    gold_registers = registers(out / "gold.json", "dsp_cluster_gold")
    gate_registers = registers(out / "gate.json", "dsp_cluster")
    common = sorted(name for name in gold_registers if name in gate_registers and not CONDITIONAL.match(name)
                    and gold_registers[name] == gate_registers[name])
    left_out = sorted(set(gold_registers) ^ set(gate_registers))
    unconditional = [name for name in left_out if not CONDITIONAL.match(name)]
    if unconditional:
        finish("UNDECIDED", f"registers in one copy only, with no invariant: {unconditional}")
    print(f"{len(common)} registers equal by name, {len(set(gold_registers) - set(common))} conditional or renamed")

    # the miter with its invariants
    ports = json.loads((out / "gate.json").read_text())["modules"]["dsp_cluster"]["ports"]
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    outputs = [name for name, port in ports.items() if port["direction"] == "output"]
    lines = ["// cluster miter with invariants, written by r14/function/cluster_equiv.py", "module cluster_miter ("]
    lines += [f"  input logic [{len(ports[name]['bits']) - 1}:0] {name}," for name in inputs]
    lines += ["  output logic done", ");"]
    for name in outputs:
        width = len(ports[name]["bits"])
        lines += [f"  logic [{width - 1}:0] gold_{name};", f"  logic [{width - 1}:0] gate_{name};"]
    for copy, module, label in (("gold", "dsp_cluster_gold", "g"), ("gate", "dsp_cluster", "r")):
        connections = [f".{name}({name})" for name in inputs] + [f".{name}({copy}_{name})" for name in outputs]
        lines += [f"  {module} {label} (", "    " + ",\n    ".join(connections), "  );"]
    lines.append("  assign done = 1'b1;")
    lines.append("  // function mode")
    lines.append("  always_comb assume (scan_en == 1'b0);")
    lines.append("  // the outputs, in every cycle")
    for name in outputs:
        lines.append(f"  always_comb assert (gold_{name} == gate_{name});")
    lines.append("  // the registers that both copies hold under one name")
    for name in common:
        lines.append(f"  always_comb assert (g.{name} == r.{name});")
    lines.append(INVARIANTS)
    lines.append("endmodule")
    (out / "cluster_miter.sv").write_text("\n".join(lines) + "\n")

    script = "\n".join([
        f"read_slang --empty-blackboxes --top cluster_miter {out.resolve()}/cluster_miter.sv {sources}",
        f"read_verilog -overwrite {out.resolve()}/uf_modules.v",
        "hierarchy -top cluster_miter",
        "proc",
        "flatten",
        "opt_clean",
        # case decodes that the reader made into read-only memories become logic, so
        # that their contents are fixed in the induction step too
        "memory_map",
        "opt_clean",
        "setundef -init -zero",
        "async2sync",
        "dffunmap",
        f"write_smt2 -wires {out.resolve()}/miter.smt2",
    ])
    (out / "miter.ys").write_text(script + "\n")
    code, _ = run(["yosys", "-q", "-l", str(out / "yosys.log"), "-s", str(out / "miter.ys")], out / "yosys.out", 1200)
    if code != 0:
        finish("UNDECIDED", f"yosys could not build the miter ({out / 'yosys.log'})")
    text = (out / "miter.smt2").read_text()
    (out / "miter.smt2").write_text(UF_DECLARATIONS + text)

    # base case: the zero start; induction: one step from any state that meets them all
    code, seconds = run(["yosys-smtbmc", "-s", "yices", "-t", "1", "--dump-vcd", str(out / "base.vcd"),
                         str(out / "miter.smt2")], out / "base.log", options.budget)
    base = (out / "base.log").read_text()
    if code is None or "Status: PASSED" not in base:
        finish("UNDECIDED", f"base case {'stopped at the budget' if code is None else 'failed'} ({out / 'base.log'})")
    code, seconds_step = run(["yosys-smtbmc", "-s", "yices", "-i", "-t", "1", "--dump-vcd", str(out / "step.vcd"),
                              str(out / "miter.smt2")], out / "induction.log", options.budget)
    step = (out / "induction.log").read_text()
    if code is None or "Status: PASSED" not in step:
        failed = re.findall(r"Assert failed in \S+: (.*)", step)
        finish("UNDECIDED", f"induction step {'stopped at the budget' if code is None else 'failed'}"
                            f"{': ' + failed[0] if failed else ''} ({out / 'induction.log'})")
    finish("PASS", f"base case and induction step passed in {seconds:.0f} s and {seconds_step:.0f} s "
                   f"({len(common)} equal registers, {out / 'induction.log'})")


if __name__ == "__main__":
    main()
