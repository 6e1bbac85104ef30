#!/usr/bin/env python3
"""Sequential equivalence of one RTL unit of release 1.4 (build/r14/src/rtl) with the
same unit of release 1.3's change (build/r13/change_src/rtl), REV aside: the outputs of
the two units are compared in every cycle, under any inputs, from a start of zeros, in
function mode (scan_en = 0).

Release 1.4's gated registers may hold other values than release 1.3's in cycles where
nothing reads them, so the proof is sequential, not a match of registers: Yosys builds a
miter of the two units (miter -equiv: an output that is 1 when any output differs), and
ABC's dprove (register correspondence, then the property-directed proof pdr with the
time left) proves that the miter's output stays 0, or gives a trace in which it does not.

Formal model (written into --work, the repository's files are not changed):
- each instance of the kit's clock-gate wrapper dsp_clock_gate becomes a load enable:
  its gated always_ff blocks run on the gate's clock input and load only when its
  enable was high at the edge (the kit's gate latches the enable while the clock is low,
  so a zero-delay model is exactly this); its test enable is scan_en, taken as 0;
- the tie cells of dsp_rev_bit become constants, and REV is cut: release 1.3's
  REV_VALUE (0x11) is replaced by release 1.4's (0x20) in the gold copy;
- release 1.3's modules are renamed NAME_gold, so that both copies stand in one design;
- the RTL's concurrent assertions are left out (Yosys's reader takes no |=>; they are
  checked in every simulation, and they are no outputs).

Verdict, printed last and written to OUT/verdict.txt: PASS (proved), FAIL (a trace
shows a difference: ABC's counter-example is kept), or UNDECIDED (the budget ran out, or
a tool did not answer). Without a proof, a bounded search (ABC's bmc3, --bmc-frames
cycles from the zero start, within the budget) is run, which can still find a difference;
the depth that it reached is reported, and the verdict stays UNDECIDED: a bounded search
is no proof. UNDECIDED and FAIL exit 1, as does any tool error (with --expect FAIL,
only FAIL exits 0: a bad input that the check must refuse).

    unit_equiv.py --unit dsp_cluster --gold build/r13/change_src/rtl
        --gate build/r14/src/rtl --out DIR [--budget 300]
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# the RTL files of the design, in the order the design files give them (IHP kit folder)
FILES = ["dsp_pkg.sv", "ihp/dsp_rev_bit.sv", "dsp_sync.sv", "dsp_regfile.sv", "dsp_alu.sv",
         "dsp_shf.sv", "dsp_multiplier.sv", "dsp_mac.sv", "dsp_load_return.sv", "dsp_lsu.sv",
         "dsp_cluster.sv", "dsp_inbuf.sv", "dsp_control.sv", "dsp_cfg_port.sv", "dsp_cfg_core.sv",
         "dsp_passthrough.sv", "dsp_core.sv"]

# constants for the kit's tie cells that dsp_rev_bit instantiates (no kit file is read)
TIE_MODELS = """// formal models of the IHP tie cells, written by r14/function/unit_equiv.py
module sg13g2_tiehi (output L_HI);
  assign L_HI = 1'b1;
endmodule

module sg13g2_tielo (output L_LO);
  assign L_LO = 1'b0;
endmodule
"""

GATE = re.compile(r"dsp_clock_gate\s+(\w+)\s*\((.*?)\)\s*;", re.S)
PORT = re.compile(r"\.(\w+)\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)")


def ungate(text, where):
    """Clock gates become load enables: each gate instance is replaced by a wire
    NAME_load (its enable), and each always_ff on its gated clock runs on the gate's
    clock input under that enable."""
    gates = []

    def replace(found):
        name, body = found.group(1), found.group(2)
        ports = {port: value.strip() for port, value in PORT.findall(body)}
        for port in ("clk", "en", "test_en", "gclk"):
            if port not in ports:
                sys.exit(f"{where}: clock gate {name} has no .{port}")
        gates.append((ports["gclk"], ports["clk"], f"{name}_load"))
        return (f"// formal model: clock gate {name} as a load enable (test enable scan_en = 0)\n"
                f"  logic {name}_load;\n  assign {name}_load = {ports['en']};")

    text = GATE.sub(replace, text)
    for gclk, clock, load in gates:
        pattern = re.compile(r"always_ff\s*@\(\s*posedge\s+" + re.escape(gclk) + r"\s*\)")
        text, count = pattern.subn(f"always_ff @(posedge {clock}) if ({load})", text)
        if count == 0:
            sys.exit(f"{where}: no always_ff on the gated clock {gclk}")
    return text, len(gates)


ASSERTION = re.compile(r"^[ \t]*(\w+[ \t]*:[ \t]*)?assert[ \t]+property\b[^;]*;[ \t]*\n", re.M)


def formal_copy(source, target, suffix, rev_from=None, rev_to=None, formal=True):
    """The design's files from source into target, with clock gates as load enables and
    without concurrent assertions (formal only), modules renamed with suffix, and
    REV_VALUE rev_from replaced by rev_to. With formal False (a copy for simulation) the
    clock gates and assertions stay, and the kit folder's dsp_clock_gate is copied too."""
    target.mkdir(parents=True, exist_ok=True)
    names = FILES if formal else ["ihp/dsp_clock_gate.sv"] + FILES
    texts = {name: (source / name).read_text() for name in names}
    modules = sorted({found for text in texts.values()
                      for found in re.findall(r"^\s*module\s+(\w+)", text, re.M)})
    written = []
    gates = 0
    for name, text in texts.items():
        if formal:
            text, count = ungate(text, source / name)
            gates += count
            text = ASSERTION.sub("", text)
        if suffix:
            for module in modules:
                text = re.sub(r"\b" + module + r"\b", module + suffix, text)
        if rev_from is not None and name == "dsp_cfg_core.sv":
            old = f"localparam logic [7:0] REV_VALUE = 8'h{rev_from};"
            if text.count(old) != 1:
                sys.exit(f"{source / name}: '{old}' not found once")
            text = text.replace(old, f"localparam logic [7:0] REV_VALUE = 8'h{rev_to};  // REV cut (formal)")
        if name == "dsp_pkg.sv" and suffix:
            continue  # one package for both copies (dsp_pkg is not changed by release 1.4)
        path = target / name.replace("/", "_")
        path.write_text(text)
        written.append(path)
    return written, gates


def miter_text(unit, ports, qualified):
    """An SV miter: the gold and the gate unit on the same inputs, and one output, trigger,
    high when an output differs (a qualified output only while the gold copy's valid
    output is high)."""
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    outputs = [name for name, port in ports.items() if port["direction"] == "output"]
    if any(port["direction"] not in ("input", "output") for port in ports.values()):
        sys.exit(f"{unit}: an inout port")
    lines = [f"// miter of {unit}_gold (release 1.3's change) and {unit} (release 1.4), written by",
             "// r14/function/unit_equiv.py",
             "module equiv_miter ("]
    for name in inputs:
        lines.append(f"  input  logic [{len(ports[name]['bits']) - 1}:0] {name},")
    lines.append("  output logic trigger")
    lines.append(");")
    for name in outputs:
        width = len(ports[name]["bits"])
        lines.append(f"  logic [{width - 1}:0] gold_{name};")
        lines.append(f"  logic [{width - 1}:0] gate_{name};")
    for copy, module in (("gold", f"{unit}_gold"), ("gate", unit)):
        connections = [f".{name}({name})" for name in inputs] + [f".{name}({copy}_{name})" for name in outputs]
        lines.append(f"  {module} u_{copy} (")
        lines.append("    " + ",\n    ".join(connections))
        lines.append("  );")
    terms = []
    for name in outputs:
        difference = f"(gold_{name} != gate_{name})"
        if name in qualified:
            difference = f"(gold_{qualified[name]} != 0 && {difference})"
        terms.append(difference)
    lines.append("  assign trigger = " + "\n    || ".join(terms) + ";")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run(command, log, timeout, cwd=None):
    """Runs a tool; (exit code or None on time-out, seconds)."""
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    return code, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--unit", required=True, help="module name, e.g. dsp_cluster")
    parser.add_argument("--gold", required=True, type=Path, help="release 1.3's change's rtl/ folder")
    parser.add_argument("--gate", required=True, type=Path, help="release 1.4's rtl/ folder")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--budget", type=int, default=300, help="seconds for ABC's proof")
    parser.add_argument("--bmc-frames", type=int, default=30, help="depth of the bounded search when no proof")
    parser.add_argument("--gold-rev", default="11", help="REV_VALUE of the gold copy, cut")
    parser.add_argument("--gate-rev", default="20", help="REV_VALUE of the gate copy")
    parser.add_argument("--expect", choices=("PASS", "FAIL"), default="PASS",
                        help="the verdict that exits 0 (FAIL: a bad input, to see the check fail)")
    parser.add_argument("--qualify", action="append", default=[],
                        help="OUTPUT=VALID: compare OUTPUT only while the output VALID is high")
    options = parser.parse_args()

    out = options.out
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    verdict_file = out / "verdict.txt"

    def finish(verdict, detail):
        line = f"{verdict} {options.unit}: {detail}"
        verdict_file.write_text(line + "\n")
        print(line)
        sys.exit(0 if verdict == options.expect else 1)

    gold_files, gold_gates = formal_copy(options.gold, out / "gold", "_gold", options.gold_rev, options.gate_rev)
    gate_files, gate_gates = formal_copy(options.gate, out / "gate", "")
    (out / "ties.sv").write_text(TIE_MODELS)
    print(f"formal copies: {gold_gates} clock gates in release 1.3's change, {gate_gates} in release 1.4")

    # the unit's ports, from Yosys's reading of release 1.4's copy
    files = " ".join(str(path.resolve()) for path in [out / "ties.sv"] + gate_files + gold_files)
    ports_script = "\n".join([
        f"read_slang --top {options.unit} {' '.join(str(path.resolve()) for path in [out / 'ties.sv'] + gate_files)}",
        f"hierarchy -top {options.unit}",
        f"write_json {out.resolve()}/ports.json",
    ])
    (out / "ports.ys").write_text(ports_script + "\n")
    code, _ = run(["yosys", "-q", "-l", str(out / "ports.log"), "-s", str(out / "ports.ys")], out / "ports.out", 600)
    if code != 0:
        finish("UNDECIDED", f"yosys could not read the unit (exit {code}, {out / 'ports.log'})")
    ports = json.loads((out / "ports.json").read_text())["modules"][options.unit]["ports"]
    qualified = {}
    for item in options.qualify:
        output, _, valid = item.partition("=")
        if ports.get(output, {}).get("direction") != "output" or ports.get(valid, {}).get("direction") != "output":
            finish("UNDECIDED", f"--qualify {item}: both must be outputs of {options.unit}")
        qualified[output] = valid
    (out / "miter.sv").write_text(miter_text(options.unit, ports, qualified))

    # the miter: both units, outputs compared in every cycle (qualified ones while the
    # gold copy's valid output is high), registers from 0
    script = "\n".join([
        f"read_slang --top equiv_miter {out.resolve()}/miter.sv {files}",
        "hierarchy -top equiv_miter",
        "proc",
        "flatten",
        "opt -fast",
        "memory_map",
        "opt -fast",
        "techmap",
        "opt -fast",
        "dffunmap",
        "async2sync",
        "setundef -undriven -zero",
        "setundef -init -zero",
        "aigmap",
        "opt_clean",
        "stat",
        f"write_aiger -map {out.resolve()}/miter.map {out.resolve()}/miter.aig",
    ])
    (out / "miter.ys").write_text(script + "\n")
    code, seconds = run(["yosys", "-q", "-l", str(out / "yosys.log"), "-s", str(out / "miter.ys")],
                        out / "yosys.out", 1800)
    if code != 0 or not (out / "miter.aig").is_file():
        finish("UNDECIDED", f"yosys could not build the miter (exit {code}, {out / 'yosys.log'})")
    print(f"miter built in {seconds:.0f} s: {out / 'miter.aig'}")

    # ABC: dprove (register correspondence, then pdr) within the budget; its own time
    # limit does not bound every phase, so the run is also stopped at the budget
    abc_script = f"read_aiger {out.resolve()}/miter.aig; print_stats; dprove -v -T {options.budget}; write_cex {out.resolve()}/cex.txt"
    code, seconds = run(["yosys-abc", "-c", abc_script], out / "abc.log", options.budget)
    text = (out / "abc.log").read_text()
    # dprove ends with one of "Networks are equivalent.", "Networks are not equivalent."
    # (with "Output N of miter ... was asserted in frame F") or "Networks are UNDECIDED."
    proved = code is not None and "Networks are equivalent." in text
    failed = "Networks are not equivalent." in text or " was asserted in frame " in text
    if proved and not failed:
        finish("PASS", f"proved in {seconds:.0f} s ({out / 'abc.log'})")
    if failed and not proved:
        frame = re.search(r"was asserted in frame (\d+)", text)
        where = f" in frame {frame.group(1)}" if frame else ""
        finish("FAIL", f"the outputs differ{where} ({out / 'abc.log'}, {out / 'cex.txt'})")
    reason = f"ABC stopped at the budget of {options.budget} s" if code is None else "dprove gave no answer"

    # no proof: a bounded search from the zero start (bmc3), which can still find a
    # difference; its depth is reported, and the verdict stays UNDECIDED
    bmc_script = f"read_aiger {out.resolve()}/miter.aig; bmc3 -v -F {options.bmc_frames} -T {options.budget}; write_cex {out.resolve()}/cex.txt"
    code, seconds = run(["yosys-abc", "-c", bmc_script], out / "bmc.log", options.budget + 60)
    text = (out / "bmc.log").read_text()
    if " was asserted in frame " in text:
        frame = re.search(r"was asserted in frame (\d+)", text)
        finish("FAIL", f"the outputs differ in frame {frame.group(1)} ({out / 'bmc.log'}, {out / 'cex.txt'})")
    frames = re.findall(r"No output asserted in (\d+) frames", text)
    depth = f"no difference in the first {frames[-1]} cycles from the zero start" if frames else \
        "the bounded search gave no depth"
    finish("UNDECIDED", f"{reason} ({out / 'abc.log'}); {depth} (bmc3, {seconds:.0f} s, {out / 'bmc.log'})")

if __name__ == "__main__":
    main()
