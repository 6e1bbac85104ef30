#!/usr/bin/env python3
"""Forecast of release 1.4's RTL power measures (r14/rtl.patch) from RTL simulation of
the bench's workload run, before any layout run.

It runs the workload run (+test=workload +cfg_period_ns=20, the design's clock) on
release 1.3's change's RTL and on release 1.4's, each with a VCD of the whole design
(poppy -vcd), and samples the signals that each measure touches at every rising clk
edge (the value just before the edge). For each register group of a measure, in each
cluster, it counts:
  - clocked edges: edges at which the group's clock pulses (release 1.3: its old
    enable; release 1.4: its new one);
  - D toggles: bit changes of the group's next value (its D pins) from cycle to cycle;
  - Q toggles: bit changes of the group's registers;
and from them the flops that stop clocking in a busy cycle (a cycle whose edge moves a
pair from the buffer heads to RR, pop) and the power change by the least-squares fit of
flop power in run release-1.3's sign-off (lead's probe over all 5,613 flops): 0.0206 uW
per M clock toggles/s, 0.0417 uW per M D toggles/s and 0.0224 uW per M Q toggles/s,
both clock edges counted, over the run's time. Each new clock gate is costed from the
gates of run release-1.3: 2.93 uW for a gate that never opens, plus 8.46 uW times the
share of cycles in which it opens (a stage gate, open in 41.6% of the cycles, draws
6.45 uW).

Glitches are not counted (sign-off's power does not count them either), and the fit is
a fit: the figures are a forecast, to be measured by a layout run.

Options for another kit (release 1.5, ASAP7; without them the figures are release 1.4's):
--fit FILE takes the prices from the "priced" entry of r15/power/flop_fit.py's JSON (the
flip-flops' clock, D and Q prices and a clock gate's closed and open cost) in place of the
IHP constants above; --cfg-period-ns sets the register port's clock of the workload run
(20 by default, as the IHP design's run; ASAP7's is 10).

    forecast.py --design designs/dsp_core_ihp_r13.json --models DIR
        --gold build/r13/change_src --gate build/r14/src --out DIR [--threads 4]
        [--fit FIT.json --cfg-period-ns 10]

Writes OUT/forecast.txt (the table) and the two VCDs' samples (OUT/samples_*.json).
"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

FIT_CLOCK = 0.0206   # uW per M toggles/s
FIT_D = 0.0417
FIT_Q = 0.0224
GATE_CLOSED_UW = 2.93
GATE_OPEN_UW = 8.46  # times the share of cycles open
TB = "dsp_core_tb.dut"


def bundle_fields(model_folder):
    """Bit ranges (high, low) of the bundle's fields, from the patched model."""
    sys.path.insert(0, str(model_folder))
    import dsp_model
    nregs_bits = max(1, (24 - 1).bit_length())
    fields = {}
    position = sum(nregs_bits if width == "RB" else width for _, width in dsp_model.BUNDLE_FIELDS)
    for name, width in dsp_model.BUNDLE_FIELDS:
        width = nregs_bits if width == "RB" else width
        fields[name] = (position - 1, position - width)
        position -= width
    if position != 0:
        sys.exit("bundle fields do not add up")
    return fields


def simulate(design, models, copy, out, name, threads, cfg_period_ns=20):
    """The workload run on a copy's RTL and bench, with a VCD; the VCD's path."""
    files = [str(copy / "rtl" / re.search(r"rtl/(.*)$", path).group(1)) for path in design["files"]]
    bench = [str(copy / "tb" / Path(path).name) for path in design["bench"]["files"]]
    period = design["clocks"][0]["period_ns"]
    vcd = out / f"{name}.vcd"
    command = (["poppy", "sim", "--timescale", design["bench"].get("timescale", "1ns/1ps"), "--threads", str(threads),
                "--seed", "1", "-nospecify", "--top", design["bench"]["top"]]
               + sorted(str(path) for path in models.glob("*.v")) + files + bench
               + ["+test=workload", f"+cfg_period_ns={cfg_period_ns:g}", f"+period_ns={period}", "-vcd", str(vcd)])
    result = subprocess.run(command, capture_output=True, text=True)
    (out / f"{name}.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    if result.returncode != 0 or not lines or lines[-1] != "BENCH PASS":
        sys.exit(f"the workload run on {copy} did not pass (see {out / (name + '.log')})")
    return vcd


def sample(vcd, wanted):
    """Values of the wanted signals (full names) just before each rising edge of the
    core's clk: {name: [int per cycle]}, and the run's end time in ns."""
    clock = f"{TB}.clk"
    wanted = set(wanted) | {clock}
    ids = {}
    widths = {}
    scope = []
    timescale_ns = None
    with open(vcd) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = " ".join(words[1:]).replace("$end", "").strip()
                if not text:
                    text = next(handle).strip()
                found = re.match(r"(\d+)\s*(\w+)", text)
                unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[found.group(2)]
                timescale_ns = int(found.group(1)) * unit
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                full = ".".join(scope + [words[4]])
                if full in wanted:
                    ids.setdefault(words[3], []).append(full)
                    widths[full] = int(words[2])
            elif words[0] == "$enddefinitions":
                break
        missing = [name for name in wanted if name not in widths]
        if missing:
            sys.exit(f"{vcd}: signals not found: {missing[:5]}")
        clock_ids = [code for code, names in ids.items() if clock in names]
        if not clock_ids:
            sys.exit(f"{vcd}: no {clock}")
        clock_id = clock_ids[0]
        value = {name: 0 for name in wanted}
        samples = {name: [] for name in wanted}
        clock_value = 0
        block = []
        time_now = 0

        def settle(block):
            nonlocal clock_value
            rises = False
            for code, bits in block:
                if code == clock_id:
                    new = 1 if bits == "1" else 0
                    rises = rises or (clock_value == 0 and new == 1)
                    clock_value = new
            if rises:
                for name in wanted:
                    samples[name].append(value[name])
            for code, bits in block:
                for name in ids.get(code, ()):
                    # x and z count as 0
                    value[name] = int(bits.replace("x", "0").replace("z", "0"), 2)

        for line in handle:
            if line[0] == "#":
                settle(block)
                block = []
                time_now = int(line[1:])
            elif line[0] in "01xz":
                code = line[1:].strip()
                if code in ids:
                    block.append((code, line[0]))
            elif line[0] == "b":
                bits, code = line[1:].split()
                if code in ids:
                    block.append((code, bits))
        settle(block)
    return samples, time_now * timescale_ns


def declared(vcd):
    """The full names that a VCD declares."""
    names = set()
    scope = []
    with open(vcd) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                names.add(".".join(scope + [words[4]]))
            elif words[0] == "$enddefinitions":
                break
    return names


def toggles(values):
    """Bit changes from each sample to the next."""
    return sum(bin(a ^ b).count("1") for a, b in zip(values, values[1:]))


def field(values, high, low):
    return [(v >> low) & ((1 << (high - low + 1)) - 1) for v in values]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", required=True, type=Path)
    parser.add_argument("--models", required=True, type=Path)
    parser.add_argument("--gold", required=True, type=Path, help="release 1.3's change's copy")
    parser.add_argument("--gate", required=True, type=Path, help="release 1.4's copy")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--fit", type=Path, help="r15/power/flop_fit.py's JSON: its priced constants")
    parser.add_argument("--cfg-period-ns", type=float, default=20.0)
    options = parser.parse_args()
    options.out.mkdir(parents=True, exist_ok=True)
    global FIT_CLOCK, FIT_D, FIT_Q, GATE_CLOSED_UW, GATE_OPEN_UW
    fit_line = []
    if options.fit:
        try:
            priced = json.loads(options.fit.read_text())["priced"]
            FIT_CLOCK = float(priced["clock_uw_per_m"])
            FIT_D = float(priced["d_uw_per_m"])
            FIT_Q = float(priced["q_uw_per_m"])
            GATE_CLOSED_UW = float(priced["gate_closed_uw"])
            GATE_OPEN_UW = float(priced["gate_open_uw"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            sys.exit(f"cannot read the fit {options.fit}: {error}")
        fit_line = [f"# prices from {options.fit} ({priced.get('from', '')}): clock {FIT_CLOCK:.7f}, D {FIT_D:.7f}, "
                    f"Q {FIT_Q:.7f} uW per M toggles/s; a new gate {GATE_CLOSED_UW:.4f} uW closed plus "
                    f"{GATE_OPEN_UW:.4f} uW times its open share"]
    design = json.loads(options.design.read_text())
    fields = bundle_fields(options.gate / "model")

    # signals sampled in both copies (names as in each copy's RTL)
    common = [f"{TB}.u_control.pop", f"{TB}.u_control.freeze"]
    per_cluster = ["stage_enable", "rr_valid", "rr_bundle", "rr_value", "immediate", "ex1_mac_valid",
                   "ex1_mac_ext", "ex1_mac_dst", "ex2_shf_acc_valid", "ex2_shf_dst", "shf_result_q",
                   "ex3_shf_acc_idx", "ex3_shf_acc_data", "ex1_operand",
                   "u_mac.ex1_valid", "u_mac.ex2_extract", "u_mac.ex3_extract", "u_mac.ex2_acc0", "u_mac.ex2_acc1",
                   "u_mac.ex2_dst", "u_mac.ex3_acc0", "u_mac.ex3_acc1", "u_mac.ex3_dst", "u_mac.ex4_acc0",
                   "u_mac.ex4_acc1", "u_mac.ex4_dst"]
    gold_only = []
    gate_only = []
    for k in (0, 1):
        gate_only += [f"{TB}.u_cl{k}.{name}" for name in
                      ("mac_dst_enable", "shf_acc_enable", "r5_operand_enable", "u_mac.ex2_extract_enable",
                       "u_mac.ex3_extract_enable", "u_mac.ex4_extract_enable")]
    # measure d (the ALU's, MAC's and shifter's operand registers behind gates of their
    # own) was dropped from the level; its enables are read only where the RTL has them
    measure_d = [f"{TB}.u_cl{k}.{name}" for k in (0, 1)
                 for name in ("alu_operand_enable", "mac_operand_enable", "shf_operand_enable")]
    # measures f1 to f6: the D pins of the isolated registers, and the selects that
    # release 1.3's D pins are computed from
    common += [f"{TB}.u_buf{k}.{name}" for k in (0, 1) for name in ("in_data", "tail_load")]
    common += [f"{TB}.u_control.{name}" for name in ("r5_rdata", "xrd_load")]
    per_cluster += ["u_regfile.entry_next", "u_lsu.u_return.mem_rdata", "u_lsu.ex1_r5", "u_lsu.set_base",
                    "u_lsu.set_length", "u_mac.target0", "u_mac.target1", "u_mac.wide0", "u_mac.wide1",
                    "u_mac.subtract"]
    for k in (0, 1):
        gate_only += [f"{TB}.u_cl{k}.u_lsu.u_return.g_entry[{i}].word_next" for i in range(4)]
        gate_only += [f"{TB}.u_cl{k}.u_mac.g_addend[{i}].addend_next" for i in range(4)]
        gate_only += [f"{TB}.u_cl{k}.u_lsu.set_data"]
    wanted_gold = common + [f"{TB}.u_cl{k}.{name}" for k in (0, 1) for name in per_cluster] + gold_only
    wanted_gate = common + [f"{TB}.u_cl{k}.{name}" for k in (0, 1) for name in per_cluster] + gate_only

    vcd_gold = simulate(design, options.models, options.gold, options.out, "workload_r13_change", options.threads,
                        options.cfg_period_ns)
    gold, end_ns = sample(vcd_gold, set(wanted_gold))
    vcd_gate = simulate(design, options.models, options.gate, options.out, "workload_r14", options.threads,
                        options.cfg_period_ns)
    has_d = all(name in declared(vcd_gate) for name in measure_d)
    if has_d:
        wanted_gate += measure_d
    gate, end_gate_ns = sample(vcd_gate, set(wanted_gate))
    cycles = len(gold[f"{TB}.u_control.pop"])
    if cycles != len(gate[f"{TB}.u_control.pop"]) or gold[f"{TB}.u_control.pop"] != gate[f"{TB}.u_control.pop"]:
        sys.exit("the two runs differ in length or in their pops: not the same run")
    pops = gold[f"{TB}.u_control.pop"]
    # a busy edge is one at which a pair moves to RR: pop high just before it
    busy = [index for index in range(cycles) if pops[index]]
    seconds = end_ns * 1e-9
    rows = []
    total_uw = 0.0

    def rate(count):
        return count / seconds / 1e6  # M toggles/s

    for k in (0, 1):
        c = f"{TB}.u_cl{k}."
        stage = gold[c + "stage_enable"]
        rr_bundle = gold[c + "rr_bundle"]

        def group(name, flops, enable_gold, enable_gate, d_gold, d_gate, q_gold, q_gate, gates):
            nonlocal total_uw
            edges_gold = sum(enable_gold)
            edges_gate = sum(enable_gate)
            stopped_busy = sum(1 for index in busy if enable_gold[index] and not enable_gate[index])
            stopped_per_busy = flops * stopped_busy / len(busy)
            d_change = rate(toggles(d_gate)) - rate(toggles(d_gold))
            q_change = rate(toggles(q_gate)) - rate(toggles(q_gold))
            clock_change = rate(2 * (edges_gate - edges_gold)) * flops
            saving = -(FIT_CLOCK * clock_change + FIT_D * d_change + FIT_Q * q_change)
            open_share = edges_gate / cycles
            cost = gates * (GATE_CLOSED_UW + GATE_OPEN_UW * open_share)
            total_uw += saving - cost
            rows.append(f"{name:34s} u_cl{k} {flops:4d} flops  edges {edges_gold:5d} -> {edges_gate:5d}  "
                        f"stopped/busy cycle {stopped_per_busy:6.1f}  D {rate(toggles(d_gold)):7.1f} -> "
                        f"{rate(toggles(d_gate)):7.1f} M/s  Q {rate(toggles(q_gold)):7.1f} -> {rate(toggles(q_gate)):7.1f} M/s  "
                        f"saving {saving / 1e3:6.3f} mW, gates {gates} cost {cost / 1e3:5.3f} mW")

        # a: ex1_mac_dst (cluster), EX2 to EX4 fields (MAC)
        high, low = fields["mac_dst"]
        group("a ex1_mac_dst", 5, stage, gate[c + "mac_dst_enable"],
              field(rr_bundle, high, low), field(rr_bundle, high, low), gold[c + "ex1_mac_dst"], gate[c + "ex1_mac_dst"], 1)
        group("a u_mac.ex2_dst", 5, stage, gate[c + "u_mac.ex2_extract_enable"],
              gold[c + "ex1_mac_dst"], gate[c + "ex1_mac_dst"], gold[c + "u_mac.ex2_dst"], gate[c + "u_mac.ex2_dst"], 1)
        ex3_gold = [(a << 7) | (b << 5) | d for a, b, d in zip(gold[c + "u_mac.ex2_acc0"], gold[c + "u_mac.ex2_acc1"], gold[c + "u_mac.ex2_dst"])]
        ex3_gate = [(a << 7) | (b << 5) | d for a, b, d in zip(gate[c + "u_mac.ex2_acc0"], gate[c + "u_mac.ex2_acc1"], gate[c + "u_mac.ex2_dst"])]
        q3_gold = [(a << 7) | (b << 5) | d for a, b, d in zip(gold[c + "u_mac.ex3_acc0"], gold[c + "u_mac.ex3_acc1"], gold[c + "u_mac.ex3_dst"])]
        q3_gate = [(a << 7) | (b << 5) | d for a, b, d in zip(gate[c + "u_mac.ex3_acc0"], gate[c + "u_mac.ex3_acc1"], gate[c + "u_mac.ex3_dst"])]
        group("a u_mac.ex3_acc0/acc1/dst", 9, stage, gate[c + "u_mac.ex3_extract_enable"], ex3_gold, ex3_gate, q3_gold, q3_gate, 1)
        q4_gold = [(a << 7) | (b << 5) | d for a, b, d in zip(gold[c + "u_mac.ex4_acc0"], gold[c + "u_mac.ex4_acc1"], gold[c + "u_mac.ex4_dst"])]
        q4_gate = [(a << 7) | (b << 5) | d for a, b, d in zip(gate[c + "u_mac.ex4_acc0"], gate[c + "u_mac.ex4_acc1"], gate[c + "u_mac.ex4_dst"])]
        group("a u_mac.ex4_acc0/acc1/dst", 9, stage, gate[c + "u_mac.ex4_extract_enable"], q3_gold, q3_gate, q4_gold, q4_gate, 1)

        # b: the shifter's accumulator-write fields, gated and isolated
        valid = gate[c + "ex2_shf_acc_valid"]
        d_gold = [((dst & 3) << 40) | data for dst, data in zip(gold[c + "ex2_shf_dst"], gold[c + "shf_result_q"])]
        d_gate = [(((dst & 3) << 40) | data) if v else 0 for v, dst, data in zip(valid, gate[c + "ex2_shf_dst"], gate[c + "shf_result_q"])]
        q_gold = [(i << 40) | d for i, d in zip(gold[c + "ex3_shf_acc_idx"], gold[c + "ex3_shf_acc_data"])]
        q_gate = [(i << 40) | d for i, d in zip(gate[c + "ex3_shf_acc_idx"], gate[c + "ex3_shf_acc_data"])]
        group("b ex3_shf_acc_idx/data", 42, stage, gate[c + "shf_acc_enable"], d_gold, d_gate, q_gold, q_gate, 1)

        # c and d: the operand registers, R5 then R0/R1, R2/R3, R4
        def port(values, p, count=1):
            return [(v >> (32 * p)) & ((1 << (32 * count)) - 1) for v in values]

        imm_en_high, _ = fields["alu_imm_en"]
        rr_value_gold = gold[c + "rr_value"]
        d1_gold = [imm if (b >> imm_en_high) & 1 else (v >> 32) & 0xFFFF_FFFF
                   for b, imm, v in zip(rr_bundle, gold[c + "immediate"], rr_value_gold)]
        d_alu = [(d1 << 32) | (v & 0xFFFF_FFFF) for d1, v in zip(d1_gold, rr_value_gold)]
        group("c ex1_operand[5] (R5)", 32, stage, gate[c + "r5_operand_enable"],
              port(rr_value_gold, 5), port(gate[c + "rr_value"], 5),
              port(gold[c + "ex1_operand"], 5), port(gate[c + "ex1_operand"], 5), 1)
        if not has_d:
            rows.append(f"d (operand registers of an unused slot)     u_cl{k}  not in this RTL")
            continue
        group("d ex1_operand[1:0] (ALU)", 64, stage, gate[c + "alu_operand_enable"], d_alu, d_alu,
              port(gold[c + "ex1_operand"], 0, 2), port(gate[c + "ex1_operand"], 0, 2), 1)
        group("d ex1_operand[3:2] (MAC)", 64, stage, gate[c + "mac_operand_enable"],
              port(rr_value_gold, 2, 2), port(gate[c + "rr_value"], 2, 2),
              port(gold[c + "ex1_operand"], 2, 2), port(gate[c + "ex1_operand"], 2, 2), 1)
        group("d ex1_operand[4] (SHF)", 32, stage, gate[c + "shf_operand_enable"],
              port(rr_value_gold, 4), port(gate[c + "rr_value"], 4),
              port(gold[c + "ex1_operand"], 4), port(gate[c + "ex1_operand"], 4), 1)

    # measures f1 to f6: only the D pins change (the same registers load the same values
    # at the same edges); release 1.3's D pins from its own signals
    isolation = []
    isolation_uw = 0.0

    def isolated(name, flops, d_gold, d_gate):
        nonlocal isolation_uw
        before = rate(sum(toggles(values) for values in d_gold))
        after = rate(sum(toggles(values) for values in d_gate))
        saving = FIT_D * (before - after)
        isolation_uw += saving
        isolation.append(f"{name:40s} {flops:5d} flops  D {before / flops:6.1f} -> {after / flops:6.1f} M/s a flop  "
                         f"saving {saving / 1e3:6.3f} mW")

    for k in (0, 1):
        c = f"{TB}.u_cl{k}."
        isolated(f"f1 u_cl{k}.u_regfile.g_entry[*].value", 768,
                 [gold[c + "u_regfile.entry_next"]], [gate[c + "u_regfile.entry_next"]])
        isolated(f"f2 u_cl{k}.u_lsu.u_return.g_entry[*].word", 128,
                 [gold[c + "u_lsu.u_return.mem_rdata"]] * 4,
                 [gate[c + f"u_lsu.u_return.g_entry[{i}].word_next"] for i in range(4)])
        isolated(f"f3 u_cl{k}.u_lsu.g_address_register[*].base/length", 256,
                 [gold[c + "u_lsu.ex1_r5"]] * 8, [gate[c + "u_lsu.set_data"]] * 8)
        addends = []
        for i in range(4):
            addends.append([((w1 if (t1 >> i) & 1 else w0) ^ ((1 << 40) - 1 if s else 0))
                            for t1, w0, w1, s in zip(gold[c + "u_mac.target1"], gold[c + "u_mac.wide0"],
                                                     gold[c + "u_mac.wide1"], gold[c + "u_mac.subtract"])])
        isolated(f"f4 u_cl{k}.u_mac.g_addend[*].addend", 160, addends,
                 [gate[c + f"u_mac.g_addend[{i}].addend_next"] for i in range(4)])
    for k in (0, 1):
        b = f"{TB}.u_buf{k}."
        isolated(f"f5 u_buf{k}.tail", 106, [gold[b + "in_data"]],
                 [[data if load else 0 for data, load in zip(gate[b + "in_data"], gate[b + "tail_load"])]])
    r5 = gate[f"{TB}.u_control.r5_rdata"]
    load = gate[f"{TB}.u_control.xrd_load"]
    for k in (0, 1):
        other = 1 - k
        isolated(f"f6 u_control.xrd_q{k}", 32, [[(v >> (32 * other)) & 0xFFFF_FFFF for v in gold[f"{TB}.u_control.r5_rdata"]]],
                 [[((v >> (32 * other)) & 0xFFFF_FFFF) if (l >> k) & 1 else 0 for v, l in zip(r5, load)]])
    isolation_text = "\n".join(
        [f"# forecast of release 1.4's measures f1 to f6 (data isolation), written by r14/function/forecast.py",
         f"# workload run ({cycles} clk cycles, {end_ns:.1f} ns); D toggle rates from the RTL simulation,",
         f"# saving by the fit's {FIT_D:g} uW per M D toggles/s (clock and Q do not change)"] + fit_line
        + isolation + [f"total f1 to f6: {isolation_uw / 1e3:.3f} mW, {isolation_uw / 1e3 * end_ns * 1e-3:.1f} nJ over the run"]) + "\n"
    (options.out / "forecast_isolation.txt").write_text(isolation_text)
    print(isolation_text, end="")

    head = [f"# forecast of release 1.4's measures a to d, written by r14/function/forecast.py",
            f"# workload run ({cycles} clk cycles, {end_ns:.1f} ns, {len(busy)} busy cycles with a pop),",
            f"# release 1.3's change ({options.gold}) against release 1.4 ({options.gate})",
            f"# per group: flops, clocked edges, flops stopped per busy cycle, D and Q toggle rates, the",
            f"# fit's saving and the new gates' cost (measures f1 to f6 are in forecast_isolation.txt)"] + fit_line
    tail = [f"total of the measures above, both clusters: {total_uw / 1e3:.3f} mW net of the new gates",
            f"energy over the run: {total_uw / 1e3 * end_ns * 1e-3:.1f} nJ"]
    text = "\n".join(head + rows + tail) + "\n"
    (options.out / "forecast.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
