#!/usr/bin/env python3
"""Setup slack of the two single-cycle loops L1 and L2, in both clusters, at every corner.

Reads the layout's DEF and the level's constraints in the timer, with the kit's Liberty of
each corner, and reports the worst setup path from each loop's registers back to the same
registers at the slow, typical and fast corners (func mode). On a routed layout the wires
are the extracted ones, and each corner reads its own extraction, as sign-off reads them:
sign-off extracts once with the kit's rules and scales the capacitance at its parasitic
corners (slow with the most, fast with the least; IHP about 11% from nominal, ASAP7 one
set for all corners), and the flow writes the same three files beside each extraction
(flow/lib/extraction.tcl: dsp_core.spef, the typical corner, and dsp_core_slow.spef and
dsp_core_fast.spef). --spef names the typical file; the slow and fast files are taken
from beside it unless --spef-slow and --spef-fast name them. Each file's capacitance unit
must be the corner's scale of the kit (SPEF_SCALES), so that a corner cannot read another
corner's wires: until release 1.5 every corner read the typical file, which on IHP timed
the slow corner's wires 12% light.

Without --spef the wires are estimated from placement (a placed layout), at every corner.

Exits 0 when both loops meet setup at every corner, 1 on a missed loop, 2 on a run or an
input that cannot be read or judged.
"""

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

# the capacitance unit of each corner's extraction, in pF, by kit: sign-off's parasitic
# corners (its parasitics/<corner>.spef) and the flow's corner files
# (extraction_capacitance_scale of flow/lib/extraction.tcl) give these scales
SPEF_SCALES = {
    "asap7": {"slow": 1.0, "typical": 1.0, "fast": 1.0},
    "ihp": {"slow": 1.12, "typical": 1.0, "fast": 0.88},
}
CAPACITANCE_UNIT = re.compile(r"^\*C_UNIT\s+(\S+)\s+PF\s*$", re.M)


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


def corner_files(options):
    """Each corner's extraction: --spef for typical, and the slow and fast files given or
    found beside it. Raises ValueError when one is missing or its capacitance unit is not
    the corner's scale of the kit. Returns {corner: (path, scale)}."""
    stem = os.path.splitext(options.spef)[0]
    paths = {
        "slow": options.spef_slow or f"{stem}_slow.spef",
        "typical": options.spef,
        "fast": options.spef_fast or f"{stem}_fast.spef",
    }
    files = {}
    for corner in CORNERS:
        path = paths[corner]
        if not os.path.isfile(path):
            raise ValueError(f"missing the {corner} corner's extraction {path}")
        # the unit line lies in the SPEF's header, before the name map
        with open(path, encoding="utf-8", errors="replace") as handle:
            header = handle.read(4096)
        match = CAPACITANCE_UNIT.search(header)
        if match is None:
            raise ValueError(f"{path}: no *C_UNIT ... PF line in the header")
        try:
            scale = float(match.group(1))
        except ValueError:
            raise ValueError(f"{path}: cannot read the capacitance unit {match.group(1)}") from None
        wanted = SPEF_SCALES[options.kit][corner]
        if abs(scale - wanted) > 1e-9:
            raise ValueError(f"{path}: capacitance unit {scale:g} pF, but the {corner} corner's extraction "
                             f"on {options.kit} has {wanted:g} pF: it is not that corner's file")
        files[corner] = (path, scale)
    return files


def timing_script(options, lefs, libraries, rc_script):
    lines = [f"define_corners {' '.join(CORNERS)}"]
    for corner in CORNERS:
        for path in libraries[corner]:
            lines.append(f"read_liberty -corner {corner} {{{path}}}")
    for path in lefs:
        lines.append(f"read_lef {{{path}}}")
    lines.append(f"read_def {{{options.def_path}}}")
    lines.append(f"read_sdc {{{options.sdc}}}")

    # parasitics: extracted where the layout has them, each corner its own file, else
    # estimated from placement
    if options.spef:
        for corner in CORNERS:
            lines.append(f"read_spef -corner {corner} {{{options.corner_spef[corner]}}}")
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
    parser.add_argument("--spef", help="the typical corner's extraction of a routed layout")
    parser.add_argument("--spef-slow", help="the slow corner's extraction (default: beside --spef, _slow.spef)")
    parser.add_argument("--spef-fast", help="the fast corner's extraction (default: beside --spef, _fast.spef)")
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
    if (options.spef_slow or options.spef_fast) and not options.spef:
        print("loop_corners: --spef-slow and --spef-fast need --spef", file=sys.stderr)
        return 2
    options.corner_spef = {}
    spef_note = ""
    if options.spef:
        try:
            files = corner_files(options)
        except (OSError, ValueError) as error:
            print(f"loop_corners: {error}", file=sys.stderr)
            return 2
        options.corner_spef = {corner: path for corner, (path, scale) in files.items()}
        spef_note = "; " + ", ".join(f"{corner} {path} (C_UNIT {scale:g} PF)" for corner, (path, scale) in files.items())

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
        f"# loop slack (setup, func mode), {options.def_path}, parasitics from {parasitics.group(1)}, unit {unit.group(1)}{spef_note}",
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
