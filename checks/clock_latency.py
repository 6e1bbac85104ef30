#!/usr/bin/env python3
"""The clock latency and skew of the routed block at each corner, for the integration notes.

For each clock port and corner, the block is timed in an OpenSTA session of its own (the
hand-off netlist, the corner's SPEF and cell libraries, and the hand-off constraints as
they stand: the block's driver on the clock pin, propagated clocks, 5% OCV derates). At
each register clock pin (clock gates are no sinks, as in the flow's clock-tree report) the
rising clock's early and late arrival from the clock's edge at the pin is read; a sink's
latency is the midpoint of the two, as the port budgets take it. The table gives, per clock
and corner: the sinks, the least, mean and largest latency and the skew (largest less
least), and the spread with the derates (latest late less earliest early). The file is RST, included by doc/integration.rst,
and names its generator and its run.

    clock_latency.py OUTPUT --kit asap7 --run NAME --netlist V --sdc SDC --setup TCL
        --corner slow SPEF --corner fast SPEF --corner typical SPEF --cell-libs typical "LIBS"
"""
import argparse
import pathlib
import statistics
import subprocess
import sys
import textwrap

KIT_NAMES = {"asap7": "ASAP7", "ihp": "IHP SG13G2"}

SCRIPT = r"""
foreach lib $libs { read_liberty $lib }
read_verilog $netlist
link_design dsp_core
read_spef $spef
read_sdc $sdc
set_cmd_units -time ps -capacitance fF
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} { error $message }
  return $text
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set head "($name ^) r "
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set gate 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} { set gate 1 }
    }
    if {$gate} { continue }
    set text [captured {report_arrival -digits 4 $pin}]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "no rising arrival of $name at [get_full_name $pin]"
    }
    puts "sink $name [get_full_name $pin] $early $late"
  }
}
puts "session done"
"""


def tcl_word(text):
    return "{" + text + "}"


def session(arguments, corner, spef, libs, work):
    lines = [f"set corner {corner}", f"set netlist {tcl_word(arguments.netlist)}", f"set spef {tcl_word(spef)}",
             f"set sdc {tcl_word(arguments.sdc)}"]
    if libs:
        lines.append(f"set libs [list {' '.join(tcl_word(lib) for lib in libs)}]")
    else:
        lines += [f"source {tcl_word(arguments.setup)}", f"set libs $kit({corner}_libs)"]
    script = work / f"clock_latency_{corner}.tcl"
    script.write_text("\n".join(lines) + SCRIPT, encoding="utf-8")
    log = work / f"clock_latency_{corner}.log"
    handle = open(log, "w", encoding="utf-8")
    process = subprocess.Popen(arguments.sta.split() + ["-no_splash", "-exit", str(script)],
                               stdout=handle, stderr=subprocess.STDOUT, text=True)
    return process, handle, log


def figures(sinks):
    middles = [(early + late) / 2 for early, late in sinks]
    return {
        "sinks": len(sinks),
        "min": min(middles), "mean": statistics.fmean(middles), "max": max(middles),
        "skew": max(middles) - min(middles),
        "spread": max(late for early, late in sinks) - min(early for early, late in sinks),
    }


def read_log(log):
    text = log.read_text(encoding="utf-8", errors="replace")
    if "session done" not in text:
        raise ValueError(f"{log}: the session did not finish")
    sinks = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 5 and words[0] == "sink":
            _, clock, pin, early, late = words
            sinks.setdefault(clock, []).append((float(early), float(late)))
    if not sinks:
        raise ValueError(f"{log}: no clock sinks")
    return sinks


def table(results, kit, run, source):
    header = ("clock", "corner", "sinks", "least", "mean", "largest", "skew", "spread with OCV")
    rows = [header]
    for clock in sorted({clock for corner in results for clock in results[corner]}):
        for corner in results:
            sinks = results[corner].get(clock)
            if not sinks:
                continue
            every = figures(sinks)
            row = [f"``{clock}``", corner, str(every["sinks"])]
            row += [f"{every[key]:.1f}" for key in ("min", "mean", "max", "skew", "spread")]
            rows.append(tuple(row))
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    caption = (f"Clock latency of the {KIT_NAMES.get(kit, kit)} macro in ps, from the clock's edge at its pin "
               "to the clock pins of the registers, midway between early and late arrival; skew is the "
               "largest less the least; the spread with OCV is the latest late arrival less the earliest "
               f"early one (run: {run}; {source}).")
    lines = [
        f".. generated by checks/clock_latency.py from {source}: do not edit; regenerate with make clock-tables",
        "",
        *textwrap.wrap(caption, 88),
        "",
        rule,
        " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(),
        rule,
    ]
    for row in rows[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main(argv):
    parser = argparse.ArgumentParser(description="clock latency and skew of the routed block per corner")
    parser.add_argument("output")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--setup", help="the kit's flow setup, which names the slow and fast cell libraries")
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "SPEF"))
    parser.add_argument("--cell-libs", nargs=2, action="append", default=[], metavar=("CORNER", "LIBS"))
    parser.add_argument("--source", help="the views' folder as the table names it")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args(argv)
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    libs = {corner: text.split() for corner, text in arguments.cell_libs}
    running = {corner: session(arguments, corner, spef, libs.get(corner), work) for corner, spef in arguments.corner}
    results = {}
    for corner, (process, handle, log) in running.items():
        process.wait()
        handle.close()
        if process.returncode != 0:
            print(f"clock latency: the timer failed at corner {corner}; {log} ends:")
            print("\n".join(log.read_text(encoding="utf-8", errors="replace").splitlines()[-10:]))
            return 2
        try:
            results[corner] = read_log(log)
        except ValueError as error:
            print(f"clock latency: {error}")
            return 2
    source = arguments.source or str(pathlib.Path(arguments.netlist).parent)
    text = table(results, arguments.kit, arguments.run, source)
    pathlib.Path(arguments.output).write_text(text, encoding="utf-8")
    print(text)
    print(f"clock latency: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
