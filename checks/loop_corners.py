#!/usr/bin/env python3

import argparse
import glob
import os
import re
import subprocess
import sys

# the two single-cycle loops, from their registers back to the same registers
LOOPS = {
    "L1": "u_cl{cluster}.alu_result_q*",
    "L2": "u_cl{cluster}.u_mac.g_accumulator*.value*",
}
CLUSTERS = [0, 1]
CORNERS = ["slow", "typical", "fast"]


def kit_views(kit, platforms):
    # technology and cell LEF, Liberty by corner and the wire RC script
    if kit == "asap7":
        platform = os.path.join(platforms, "asap7")
        library = os.path.join(platform, "lib", "NLDM")
        corner_codes = {"slow": "SS", "typical": "TT", "fast": "FF"}
        libraries = {}
        for corner, code in corner_codes.items():
            files = []
            for flavour in ("LVT", "SLVT"):
                for family in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
                    files.extend(sorted(glob.glob(os.path.join(library, f"asap7sc7p5t_{family}_{flavour}_{code}_nldm_*.lib*"))))
            libraries[corner] = files
        lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
                os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
                os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
        rc_script = os.path.join(platform, "setRC.tcl")
    elif kit == "ihp":
        platform = os.path.join(platforms, "ihp-sg13g2")
        names = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
        libraries = {corner: [os.path.join(platform, "lib", f"sg13g2_stdcell_{name}.lib")] for corner, name in names.items()}
        lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
        rc_script = os.path.join(platform, "setRC.tcl")
    else:
        raise ValueError(f"unknown kit {kit}")
    for path in lefs + [rc_script] + [path for files in libraries.values() for path in files]:
        if not os.path.isfile(path):
            raise ValueError(f"missing view {path}")
    for corner, files in libraries.items():
        if not files:
            raise ValueError(f"no Liberty for the {corner} corner")
    return lefs, libraries, rc_script


def timing_script(options, lefs, libraries, rc_script):
    lines = [f"define_corners {' '.join(CORNERS)}"]
    for corner in CORNERS:
        for path in libraries[corner]:
            lines.append(f"read_liberty -corner {corner} {{{path}}}")
    for path in lefs:
        lines.append(f"read_lef {{{path}}}")
    lines.append(f"read_def {{{options.def_path}}}")
    lines.append(f"read_sdc {{{options.sdc}}}")

    # parasitics: extracted where the layout has them, else estimated from placement
    if options.spef:
        for corner in CORNERS:
            lines.append(f"read_spef -corner {corner} {{{options.spef}}}")
        lines.append("puts \"parasitics spef\"")
    else:
        lines.append(f"source {{{rc_script}}}")
        lines.append("estimate_parasitics -placement")
        lines.append("puts \"parasitics placement\"")
    if options.propagated:
        lines.append("set_propagated_clock [all_clocks]")

    lines.append("puts \"time_unit [sta::unit_scale_suffix time]\"")
    for name, pattern in LOOPS.items():
        for cluster in CLUSTERS:
            registers = pattern.format(cluster=cluster)
            lines.append(f"set registers [get_cells {{{registers}}}]")
            lines.append("if {[llength $registers] == 0} { error \"no registers fit " + registers + "\" }")
            for corner in CORNERS:
                lines.append(f"set paths [find_timing_paths -from $registers -to $registers -path_delay max -corner {corner} -group_path_count 1]")
                lines.append("if {[llength $paths] == 0} { error \"no path in loop " + name + "\" }")
                lines.append(f"puts \"loop_slack {name} {cluster} {corner} [get_property [lindex $paths 0] slack] [llength $registers]\"")
    return "\n".join(lines) + "\n"


# exits 1 on a missed loop, 2 on a run or an input that cannot be read or judged
def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, choices=["asap7", "ihp"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--propagated", action="store_true", help="clocks through a built tree")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timer", default="openroad")
    options = parser.parse_args(arguments)

    platforms = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms")
    try:
        lefs, libraries, rc_script = kit_views(options.kit, platforms)
    except ValueError as error:
        print(f"loop_corners: {error}", file=sys.stderr)
        return 2
    for path in (options.def_path, options.sdc, options.spef):
        if path and not os.path.isfile(path):
            print(f"loop_corners: missing {path}", file=sys.stderr)
            return 2

    # the timer's run
    os.makedirs(options.work, exist_ok=True)
    script = os.path.join(options.work, "loop_corners.tcl")
    log = os.path.join(options.work, "loop_corners.log")
    with open(script, "w", encoding="utf-8") as handle:
        handle.write(timing_script(options, lefs, libraries, rc_script))
    environment = dict(os.environ, SIGNOFF_MODE="func")
    command = [options.timer, "-no_splash", "-exit", "-threads", str(options.threads), script]
    with open(log, "w", encoding="utf-8") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    with open(log, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    if result.returncode != 0 or re.search(r"^\[ERROR", text, re.M):
        print(f"loop_corners: the timer failed (exit {result.returncode}), see {log}", file=sys.stderr)
        return 2

    # slack by loop, cluster and corner
    unit = re.search(r"^time_unit (\S+)$", text, re.M)
    parasitics = re.search(r"^parasitics (\S+)$", text, re.M)
    rows = re.findall(r"^loop_slack (L\d) (\d) (\w+) (\S+) (\d+)$", text, re.M)
    if unit is None or parasitics is None or len(rows) != len(LOOPS) * len(CLUSTERS) * len(CORNERS):
        print(f"loop_corners: {len(rows)} slack lines in {log}, {len(LOOPS) * len(CLUSTERS) * len(CORNERS)} expected", file=sys.stderr)
        return 2

    report_lines = [
        f"# loop slack (setup, func mode), {options.def_path}, parasitics from {parasitics.group(1)}, unit {unit.group(1)}",
        "# loop cluster corner slack registers",
    ]
    missed = []
    for name, cluster, corner, slack, registers in rows:
        try:
            value = float(slack)
        except ValueError:
            print(f"loop_corners: cannot read the slack {slack} of {name} at {corner}", file=sys.stderr)
            return 2
        report_lines.append(f"{name} {cluster} {corner} {value:.4f} {registers}")
        if value < 0:
            missed.append(f"{name} in cluster {cluster} at the {corner} corner: {value:.4f} {unit.group(1)}")
    report = os.path.join(options.work, "loop_corners.txt")
    with open(report, "w", encoding="utf-8") as handle:
        handle.write("\n".join(report_lines) + "\n")

    for line in report_lines:
        print(f"loop_corners: {line}")
    for miss in missed:
        print(f"loop_corners: missed {miss}")
    if missed:
        print(f"loop_corners: FAIL, {len(missed)} of {len(rows)} loop corners missed")
        return 1
    print(f"loop_corners: pass, both loops met at {', '.join(CORNERS)}; report {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
