"""The hand-off timing models against the block's own timing, port by port.

A chip team reads the macro only through its Liberty models, so each port's figures in
the model of a corner must agree with the block's own timing of that port at the same
driver, load and corner. For every port of dsp_core, at each corner named, this compares:

  input setup   the setup_rising arc of the port (rise_constraint for a rising input,
                fall_constraint for a falling one) against the block's setup need at the
                port: the period of the arc's clock less the port's latest required time,
                with the input arriving at the clock's edge (zero external delay);
  input hold    the hold_rising arc against the port's earliest required time, with the
                input at the clock's edge: the time after the edge that the input must hold;
  clock to out  the rising_edge arcs (the group without sdf_cond holds the late times, the
                group with it the early ones; cell_rise and cell_fall) against the late and
                early arrival at the output port from the clock's rising edge;
  capacitance   the pin's capacitance against the load of the port's net in the block:
                its wire and the cell pins on it, with no load outside the block.

The block is timed in a session of its own with OpenSTA: the hand-off netlist, the corner's
SPEF and the kit's cell libraries of that corner, and the hand-off constraints without the
port budgets, drivers, loads and clock uncertainty (the models carry none of these: the chip
gives its own), with the block's 5% OCV derates as its constraints set them, propagated
clocks, and paths between the two clocks cut (the model's arcs are by clock). Each port is
driven and loaded as the table entry compared: set_input_transition on the clock ports at
the table's clock slew (related_pin_transition, input_net_transition) and on the input at
the table's constrained_pin_transition, set_load on the output at the table's
total_output_net_capacitance. Two table points are compared at each corner: A, the first
entry of every axis (no slew, the least load), and B, an entry in the middle of each axis.
The clock slew of a point is a value that all tables of that clock share, so the block is
timed at an index value of every table.

A figure agrees when |model - block| <= max(5 ps, 2% of the block's figure); a capacitance
when it is within 2% of the block's, or within the rounding of the printed value. A port
whose model has an arc that the block does not time, or that the block times and the model
has no arc for, fails; so does a port that the check cannot read. Ports without timing arcs
(the clock ports, outputs held constant, inputs that reach no cell) are listed with their
reason; their capacitance is still compared. The block is also timed without its OCV
derate, and the worst difference of each kind against that is printed to show which
convention each kind of arc follows.

Exit status: 0 when every figure agrees, 1 when one does not (or a port cannot be read), 2
when the timer fails or its output cannot be read.
"""
import argparse
import math
import os
import pathlib
import re
import subprocess
import sys
import tempfile

from liberty_file import Library, LibertyError, cell_pins

TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.02
POINTS = ("A", "B")
KINDS = ("setup", "hold", "clock_to_output_late", "clock_to_output_early", "capacitance")


class TimerError(Exception):
    pass


# ---------------------------------------------------------------------------------------
# the model of one corner

class PortModel:
    def __init__(self, name, direction):
        self.name = name
        self.direction = direction
        self.capacitance = None
        self.capacitance_rounding = 0.0
        self.is_clock = False
        # {(kind, clock): {"rise": Table, "fall": Table}}; kind is setup, hold, late or early
        self.arcs = {}
        self.other_arcs = []
        self.error = None


CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
# arcs of a clock port, which describe the clock itself and are not compared here
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


def read_model(path):
    # every port of the cell dsp_core with its arcs, in ps and fF
    library = Library(path)
    cells = [cell for cell in library.cells() if cell.name == "dsp_core"]
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells named dsp_core")
    ports = {}
    for pin, direction in cell_pins(library, cells[0]):
        port = PortModel(pin.name, direction)
        ports[port.name] = port
        try:
            read_port(library, pin, port)
        except (LibertyError, ValueError) as error:
            port.error = str(error)
    return library, ports


def read_port(library, pin, port):
    if port.direction not in ("input", "output"):
        raise LibertyError(f"pin {port.name}: direction {port.direction} is not read")
    capacitance = pin.attribute("capacitance")
    if capacitance is None:
        raise LibertyError(f"pin {port.name}: no capacitance")
    port.capacitance = float(capacitance) * library.capacitance_scale
    # the value is printed to a fixed number of places: half the last one is its rounding
    places = len(capacitance.split(".")[1]) if "." in capacitance else 0
    port.capacitance_rounding = 0.5 * 10 ** -places * library.capacitance_scale
    port.is_clock = pin.attribute("clock") == "true"
    for timing in pin.children("timing"):
        kind = timing.attribute("timing_type", "combinational")
        related = timing.attribute("related_pin")
        what = f"pin {port.name}, {kind} arc from {related}"
        if kind in CLOCK_TYPES:
            port.other_arcs.append(kind)
            continue
        if kind in CHECK_TYPES:
            tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            key = (CHECK_TYPES[kind], related)
        elif kind == "rising_edge":
            tables = {"rise": "cell_rise", "fall": "cell_fall"}
            # the writer puts the early times in the groups with an sdf_cond
            key = ("early" if timing.attribute("sdf_cond") is not None else "late", related)
        else:
            raise LibertyError(f"{what}: this kind of arc is not compared by the check")
        if related is None:
            raise LibertyError(f"{what}: no related_pin")
        if key in port.arcs:
            raise LibertyError(f"{what}: two {key[0]} arcs from {related}")
        found = {}
        for edge, group_kind in tables.items():
            groups = timing.children(group_kind)
            if len(groups) != 1:
                raise LibertyError(f"{what}: {len(groups)} {group_kind} tables")
            found[edge] = scaled_table(library, groups[0], f"{what}, {group_kind}")
        port.arcs[key] = found


def scaled_table(library, group, what):
    # a table with its values in ps and its axes in ps (slews) and fF (loads)
    table = library.table(group, what)
    table.rows = [[value * library.time_scale for value in row] for row in table.rows]
    scaled_axes = []
    for variable, axis in zip(table.variables, table.axes):
        if variable.endswith("capacitance"):
            scaled_axes.append([value * library.capacitance_scale for value in axis])
        elif variable.endswith("transition"):
            scaled_axes.append([value * library.time_scale for value in axis])
        else:
            raise LibertyError(f"{what}: axis {variable} is not read")
    table.axes = scaled_axes
    return table


# ---------------------------------------------------------------------------------------
# the table points at which the block is timed

CLOCK_SLEW_AXES = ("related_pin_transition", "input_net_transition")


def axis_values(table, variable):
    position = table.axis(variable)
    return None if position is None else table.axes[position]


def choose_points(ports):
    # the clock slew of each clock at each point, and each port's own slew or load: A takes
    # the first index value of every axis, B the middle one. The clock slew of B is taken
    # from the values that every table of that clock has, so that no table is read between
    # its entries on that axis
    shared = {}
    for port in ports.values():
        for (kind, clock), tables in port.arcs.items():
            for table in tables.values():
                for variable in CLOCK_SLEW_AXES:
                    values = axis_values(table, variable)
                    if values is not None:
                        rounded = {round(value, 6) for value in values}
                        shared[clock] = shared[clock] & rounded if clock in shared else rounded
    points = {name: {"clock_slew": {}, "slew": {}, "load": {}} for name in POINTS}
    for clock, values in shared.items():
        values = sorted(values)
        if not values:
            raise LibertyError(f"the tables of clock {clock} share no clock slew value")
        points["A"]["clock_slew"][clock] = values[0]
        points["B"]["clock_slew"][clock] = values[(len(values) - 1) // 2]
    for port in ports.values():
        if port.error:
            continue
        for (kind, clock), tables in sorted(port.arcs.items()):
            slews = axis_values(tables["rise"], "constrained_pin_transition")
            if slews is not None and port.name not in points["A"]["slew"]:
                points["A"]["slew"][port.name] = slews[0]
                points["B"]["slew"][port.name] = slews[(len(slews) - 1) // 2]
            loads = axis_values(tables["rise"], "total_output_net_capacitance")
            if loads is not None and port.name not in points["A"]["load"]:
                points["A"]["load"][port.name] = loads[0]
                points["B"]["load"][port.name] = loads[(len(loads) - 1) // 2]
    return points


def table_point(point, port_name, clock):
    # the coordinates of one port's tables at a point, by axis variable
    return {
        "related_pin_transition": point["clock_slew"].get(clock, 0.0),
        "input_net_transition": point["clock_slew"].get(clock, 0.0),
        "constrained_pin_transition": point["slew"].get(port_name, 0.0),
        "total_output_net_capacitance": point["load"].get(port_name, 0.0),
    }


# ---------------------------------------------------------------------------------------
# the block's own timing, in a timer session of one corner

DROPPED = ("set_input_delay", "set_output_delay", "set_driving_cell", "set_load",
           "set_input_transition", "set_clock_uncertainty", "set_clock_transition")


def block_constraints(source, target):
    # the hand-off constraints without the port budgets, drivers, loads and uncertainty;
    # continued lines are joined first, so that a dropped command goes whole
    text = pathlib.Path(source).read_text(encoding="utf-8").replace("\\\n", " ")
    kept = []
    dropped = 0
    for line in text.split("\n"):
        if line.strip().split(" ", 1)[0] in DROPPED:
            dropped += 1
            continue
        kept.append(line)
    if dropped == 0:
        raise TimerError(f"{source}: no port budget, driver or load to leave out")
    if not any(line.strip().startswith("set_timing_derate") for line in kept):
        raise TimerError(f"{source}: the constraints set no OCV derate")
    pathlib.Path(target).write_text("\n".join(kept) + "\n", encoding="utf-8")


def tcl_name(name):
    return "{" + name + "}"


def session_script(arguments, corner, spef, libs, sdc, points, ports):
    lines = [
        "# the block's own timing of every port at one corner, written by checks/timing_views.py",
        f"set corner {corner}",
    ]
    if libs:
        lines.append(f"set libs [list {' '.join(tcl_name(lib) for lib in libs)}]")
    else:
        lines += [f"source {tcl_name(arguments.setup)}",
                  f"if {{![info exists kit({corner}_libs)]}} {{ error \"the kit's setup names no {corner} libraries\" }}",
                  f"set libs $kit({corner}_libs)"]
    lines += [
        "foreach lib $libs { read_liberty $lib }",
        f"read_verilog {tcl_name(arguments.netlist)}",
        "link_design dsp_core",
        f"read_spef {tcl_name(spef)}",
        f"read_sdc {tcl_name(sdc)}",
        # every figure below in ps and fF, whatever the libraries' units
        "set_cmd_units -time ps -capacitance fF",
        "set clocks [all_clocks]",
        "foreach clock $clocks { puts \"period [get_name $clock] [get_property $clock period]\" }",
        "foreach from $clocks { foreach to $clocks { if {$from ne $to} { set_false_path -from $from -to $to } } }",
        "set inputs {}",
        "set outputs {}",
        "set clock_ports {}",
        "foreach clock $clocks { foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] } }",
        "foreach port [get_ports *] {",
        "  set name [get_full_name $port]",
        "  puts \"port [list $name] [get_property $port direction]\"",
        "  if {[lsearch -exact $clock_ports $name] >= 0} { continue }",
        "  if {[get_property $port direction] eq \"input\"} { lappend inputs $name } else { lappend outputs $name }",
        "}",
        # each input arrives at the edge of each clock, with no external delay
        "foreach name $inputs {",
        "  set first 1",
        "  foreach clock $clocks {",
        "    if {$first} { set_input_delay 0 -clock $clock [get_ports $name] } else { set_input_delay 0 -clock $clock -add_delay [get_ports $name] }",
        "    set first 0",
        "  }",
        "}",
        "proc one_line {text} { return [string map {\"\\n\" \" | \"} [string trim $text]] }",
        # the text that a report prints, as a string
        "proc captured {command} { sta::redirect_string_begin; set failed [catch {uplevel 1 $command} message]; "
        "set text [sta::redirect_string_end]; if {$failed} { error $message }; return $text }",
        # the net of each port with no load outside the block; outputs held constant
        "foreach name [concat $clock_ports $inputs $outputs] {",
        "  set term [[sta::get_port_pin [get_ports $name]] term]",
        "  set net [$term net]",
        "  if {$net eq \"NULL\" || $net eq \"\"} { puts \"net [list $name] none\"; continue }",
        "  set text [captured {report_net -digits 5 [get_full_name $net]}]",
        "  puts \"net [list $name] [one_line $text]\"",
        "}",
        "proc clock_ports {clock} { set found {}; foreach source [get_property [get_clocks $clock] sources] { lappend found {*}[get_ports [get_full_name $source]] }; return $found }",
        "proc dump {point derate} {",
        "  foreach name $::inputs {",
        "    set text [captured {report_required -digits 5 [get_ports $name]}]",
        "    puts \"required $point $derate [list $name] [one_line $text]\"",
        "  }",
        "  foreach name $::outputs {",
        "    set text [captured {report_arrival -digits 5 [get_ports $name]}]",
        "    puts \"arrival $point $derate [list $name] [one_line $text]\"",
        "  }",
        "}",
    ]
    derates = {"own": None, "none": "set_timing_derate -early 1.0\nset_timing_derate -late 1.0"}
    for derate, command in derates.items():
        if command:
            lines.append(command)
        for name in POINTS:
            point = points[name]
            lines.append(f"# point {name}")
            for clock, slew in sorted(point["clock_slew"].items()):
                lines.append(f"set_input_transition {slew} [clock_ports {tcl_name(clock)}]")
            for port in sorted(ports.values(), key=lambda port: port.name):
                if port.direction == "input" and not port.is_clock:
                    slew = point["slew"].get(port.name, 0.0)
                    lines.append(f"set_input_transition {slew} [get_ports {tcl_name(port.name)}]")
                elif port.direction == "output":
                    load = point["load"].get(port.name, 0.0)
                    lines.append(f"set_load {load} [get_ports {tcl_name(port.name)}]")
            lines.append(f"dump {name} {derate}")
    # an input whose required times all read zero may have no timed path at all (the timer
    # then gives its arrival as its required time): its paths are counted
    lines += [
        "foreach name $inputs {",
        "  set text [captured {report_required -digits 5 [get_ports $name]}]",
        "  set zero 1",
        "  foreach value [regexp -all -inline {[-]?[0-9]+[.][0-9]+} $text] { if {$value != 0} { set zero 0 } }",
        "  if {$zero} { puts \"paths [list $name] [llength [find_timing_paths -from [get_ports $name] -path_delay min_max -group_path_count 1]]\" }",
        "}",
    ]
    # the reason of each port that the block may not time: its constant value
    lines += [
        "foreach name [concat $inputs $outputs] {",
        "  set text [captured {report_constant [get_ports $name]}]",
        "  puts \"constant [list $name] [one_line $text]\"",
        "}",
        "puts \"session done\"",
    ]
    return "\n".join(lines) + "\n"


RE_EDGE = re.compile(r"\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)")


def number_or_none(word):
    try:
        value = float(word)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e20 else None


def edges_of(text):
    # {(clock, edge): {(rf, "min"|"max"): value}} from report_required or report_arrival
    found = {}
    for clock, edge, rise_min, rise_max, fall_min, fall_max in RE_EDGE.findall(text):
        values = found.setdefault((clock, edge), {})
        for key, word in ((("rise", "min"), rise_min), (("rise", "max"), rise_max),
                          (("fall", "min"), fall_min), (("fall", "max"), fall_max)):
            value = number_or_none(word)
            if value is not None:
                values[key] = value
    return found


def net_load(text):
    # the largest total capacitance of a report_net, and its number of loads
    number_ = r"(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)"
    total = re.search(r"Total capacitance: " + number_ + r"(?:-" + number_ + r")?", text)
    loads = re.search(r"Number of loads: (\d+)", text)
    if total is None or loads is None:
        return None
    return float(total.group(2) or total.group(1)), int(loads.group(1))


def read_session(text):
    block = {"periods": {}, "ports": {}, "nets": {}, "required": {}, "arrival": {}, "constant": {}, "paths": {}}
    for line in text.splitlines():
        head = line.split(" ", 1)[0]
        if head == "period":
            _, clock, value = line.split()
            block["periods"][clock] = float(value)
        elif head == "paths":
            words = tcl_words(line)
            block["paths"][words[1]] = int(words[2])
        elif head in ("port", "net", "constant", "required", "arrival"):
            words = tcl_words(line)
            if head == "port":
                block["ports"][words[1]] = words[2]
            elif head == "net":
                block["nets"][words[1]] = net_load(words[2]) if words[2] != "none" else None
            elif head == "constant":
                block["constant"][words[1]] = words[2]
            else:
                point, derate, name, rest = words[1], words[2], words[3], words[4] if len(words) > 4 else ""
                block[head][(point, derate, name)] = edges_of(rest)
    for name, count in block["paths"].items():
        if count == 0:
            for key in [key for key in block["required"] if key[2] == name]:
                block["required"][key] = {}
    if "session done" not in text:
        raise TimerError("the timer's session did not finish")
    if not block["ports"] or not block["periods"]:
        raise TimerError("the timer named no ports or no clocks")
    return block


def tcl_words(line):
    # a line of words as Tcl's list quoting writes them: plain words and braced ones; the
    # last word runs to the end of the line
    words = []
    index = 0
    while index < len(line):
        if line[index] == " ":
            index += 1
            continue
        if len(words) >= 4 and line.startswith(("required", "arrival")):
            words.append(line[index:])
            break
        if line[index] == "{":
            depth = 0
            for end in range(index, len(line)):
                if line[end] == "{":
                    depth += 1
                elif line[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            words.append(line[index + 1:end])
            index = end + 1
        else:
            end = line.find(" ", index)
            end = len(line) if end < 0 else end
            words.append(line[index:end].replace("\\[", "[").replace("\\]", "]"))
            index = end
        if len(words) == 2 and line.startswith(("net", "constant", "paths")):
            words.append(line[index:].strip())
            break
        if len(words) == 2 and line.startswith("port"):
            words.append(line[index:].strip())
            break
    return words


def run_session(arguments, corner, lib_path, spef, libs, points, ports, work):
    # with --reuse, a finished session of the same script on inputs no newer than its log
    # is read again instead of timing the block anew
    sdc = work / f"block_{corner}.sdc"
    block_constraints(arguments.sdc, sdc)
    script = work / f"block_{corner}.tcl"
    text = session_script(arguments, corner, spef, libs, str(sdc), points, ports)
    log = work / f"block_{corner}.log"
    if arguments.reuse and script.exists() and log.exists() and script.read_text(encoding="utf-8") == text:
        inputs = [arguments.netlist, arguments.sdc, spef]
        if "session done" in log.read_text(encoding="utf-8", errors="replace") and \
                all(os.path.getmtime(path) <= os.path.getmtime(log) for path in inputs):
            print(f"timing views: {corner}: the block's timing of {log} is reused")
            return None, log, None
    script.write_text(text, encoding="utf-8")
    command = arguments.sta.split() + ["-no_splash", "-exit", str(script)]
    handle = open(log, "w", encoding="utf-8")
    return subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, text=True), log, handle


# ---------------------------------------------------------------------------------------
# the comparison

def limit_of(block_value):
    return max(TOLERANCE_PS, TOLERANCE_SHARE * abs(block_value))


def compare_corner(corner, ports, points, block):
    # rows of (port, kind, clock, edge, point, model, block, block without derate, limit,
    # verdict) and the ports without arcs with their reasons
    rows = []
    failures = []
    unarced = []
    names = set(ports)
    for name in sorted(names - set(block["ports"])):
        failures.append(f"{name}: in the model, not a port of the block")
    for name in sorted(set(block["ports"]) - names):
        failures.append(f"{name}: a port of the block, not in the model")
    periods = block["periods"]

    def add(port, kind, clock, edge, point, model_value, block_value, bare_value, limit=None):
        limit = limit_of(block_value) if limit is None else limit
        difference = model_value - block_value
        verdict = "ok" if abs(difference) <= limit else "FAIL"
        rows.append((port, kind, clock or "-", edge, point, model_value, block_value, bare_value, difference, limit, verdict))
        if verdict == "FAIL":
            failures.append(f"{port}: {kind} {clock or ''} {edge} at point {point}: model {model_value:.2f}, "
                            f"block {block_value:.2f}, difference {difference:+.2f} beyond {limit:.2f}")

    for name in sorted(names & set(block["ports"])):
        port = ports[name]
        if port.error:
            failures.append(f"{name}: cannot be read: {port.error}")
            continue
        net = block["nets"].get(name)
        if net is None:
            failures.append(f"{name}: the block's net of this port cannot be read")
        else:
            limit = max(TOLERANCE_SHARE * net[0], port.capacitance_rounding)
            add(name, "capacitance", None, "-", "-", port.capacitance, net[0], net[0], limit)
        if port.is_clock:
            unarced.append((name, "clock port: its arcs are the clock's tree, period and pulse width, "
                                  "no setup, hold or clock-to-output"))
            continue
        timed = False
        for point in POINTS:
            if port.direction == "input":
                own = block["required"].get((point, "own", name), {})
                bare = block["required"].get((point, "none", name), {})
                clocks = {clock for clock, edge in own if edge == "^" and own[(clock, edge)]}
                clocks |= {clock for kind, clock in port.arcs if kind in ("setup", "hold")}
                for clock in sorted(clocks):
                    measured = own.get((clock, "^"), {})
                    measured_bare = bare.get((clock, "^"), {})
                    for kind, bound in (("setup", "max"), ("hold", "min")):
                        tables = port.arcs.get((kind, clock))
                        for edge in ("rise", "fall"):
                            value = measured.get((edge, bound))
                            if tables is None and value is None:
                                continue
                            if tables is None:
                                failures.append(f"{name}: the block times {kind} {edge} against {clock}, the model has no arc")
                                continue
                            if value is None:
                                failures.append(f"{name}: the model has a {kind} arc from {clock}, the block times no {edge} path")
                                continue
                            timed = True
                            model_value = tables[edge].lookup(table_point(points[point], name, clock))
                            bare_value = measured_bare.get((edge, bound))
                            if kind == "setup":
                                block_value = periods[clock] - value
                                bare_value = None if bare_value is None else periods[clock] - bare_value
                            else:
                                block_value = value
                            add(name, kind, clock, edge, point, model_value, block_value, bare_value)
            else:
                own = block["arrival"].get((point, "own", name), {})
                bare = block["arrival"].get((point, "none", name), {})
                clocks = {clock for clock, edge in own if own[(clock, edge)]}
                clocks |= {clock for kind, clock in port.arcs if kind in ("late", "early")}
                for clock in sorted(clocks):
                    measured = own.get((clock, "^"), {})
                    measured_bare = bare.get((clock, "^"), {})
                    if (clock, "v") in own:
                        failures.append(f"{name}: the block has a path from the falling edge of {clock}, which the check does not compare")
                    for kind, bound in (("late", "max"), ("early", "min")):
                        tables = port.arcs.get((kind, clock))
                        for edge in ("rise", "fall"):
                            value = measured.get((edge, bound))
                            if tables is None and value is None:
                                continue
                            if tables is None:
                                failures.append(f"{name}: the block has a {kind} {edge} path from {clock}, the model has no arc")
                                continue
                            if value is None:
                                failures.append(f"{name}: the model has a {kind} arc from {clock}, the block has no {edge} path")
                                continue
                            timed = True
                            model_value = tables[edge].lookup(table_point(points[point], name, clock))
                            add(name, f"clock_to_output_{kind}", clock, edge, point, model_value, value,
                                measured_bare.get((edge, bound)))
        if not timed:
            if port.arcs:
                continue
            unarced.append((name, no_arc_reason(name, port, block)))
    return rows, failures, unarced


def no_arc_reason(name, port, block):
    net = block["nets"].get(name)
    constant = block["constant"].get(name, "")
    # report_constant prints the port's name and its value: 0, 1 or X where it switches
    value = re.search(r"\s([01])\s*$", constant)
    if port.direction == "input":
        if net is not None and net[1] == 0:
            return "input that reaches no cell: its net has no load in the block"
        return "input with no timed path to a register in the block"
    if value:
        return f"output held constant at {value.group(1)} in the block (report_constant), no clocked path"
    return f"output with no clocked path in the block ({constant or 'no constant found'})"


# ---------------------------------------------------------------------------------------
# OpenSTA reads every view

def read_in_sta(sta, path):
    # OpenSTA reads the file and lists the cell's pins; any error fails
    script = (
        f"read_liberty {tcl_name(str(path))}\n"
        "set cells [get_lib_cells */dsp_core]\n"
        "puts \"cells [llength $cells]\"\n"
        "puts \"pins [llength [get_lib_pins -of_objects $cells]]\"\n"
    )
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    command = sta.split() + ["-no_splash", "-exit", handle.name]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    pathlib.Path(handle.name).unlink()
    output = result.stdout + result.stderr
    if result.returncode != 0 or re.search(r"\bError\b|\bERROR\b", output):
        raise LibertyError(f"{path}: OpenSTA failed to read it:\n{output[-2000:]}")
    cells = re.search(r"^cells (\d+)$", output, re.MULTILINE)
    pins = re.search(r"^pins (\d+)$", output, re.MULTILINE)
    if cells is None or pins is None or int(cells.group(1)) != 1 or int(pins.group(1)) == 0:
        raise LibertyError(f"{path}: OpenSTA found no cell dsp_core with pins:\n{output[-2000:]}")
    return int(pins.group(1))


# ---------------------------------------------------------------------------------------

def write_report(path, corner, lib_path, points, rows, failures, unarced):
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(f"# {lib_path} against the block's own timing, corner {corner}; ps and fF\n")
        handle.write(f"# limit: max({TOLERANCE_PS} ps, {TOLERANCE_SHARE:.0%} of the block's figure); "
                     f"capacitance {TOLERANCE_SHARE:.0%} or the printed rounding\n")
        for name in POINTS:
            slews = " ".join(f"{clock} {value:g} ps" for clock, value in sorted(points[name]["clock_slew"].items()))
            handle.write(f"# point {name}: clock slew {slews}; input slew and output load at "
                         f"{'the first' if name == 'A' else 'the middle'} index value of each port's table\n")
        handle.write("# port kind clock edge point model block block_without_derate difference limit verdict\n")
        for row in rows:
            bare = "-" if row[7] is None else f"{row[7]:.3f}"
            handle.write(f"{row[0]} {row[1]} {row[2]} {row[3]} {row[4]} {row[5]:.3f} {row[6]:.3f} {bare} "
                         f"{row[8]:+.3f} {row[9]:.3f} {row[10]}\n")
        for name, reason in unarced:
            handle.write(f"# no arc: {name}: {reason}\n")
        for failure in failures:
            handle.write(f"# FAIL: {failure}\n")


def summary(corner, rows, failures, unarced, prefix):
    compared = {row[0] for row in rows if row[1] != "capacitance"}
    print(f"{prefix}: {corner}: {len(compared)} ports with timing arcs compared, "
          f"{len({row[0] for row in rows})} capacitances, {len(rows)} figures, {len(failures)} failures")
    groups = {}
    for row in rows:
        groups.setdefault(row[1], []).append(row)
    for kind in KINDS:
        if kind not in groups:
            continue
        worst = max(groups[kind], key=lambda row: abs(row[8]))
        failed = sum(1 for row in groups[kind] if row[10] == "FAIL")
        unit = "fF" if kind == "capacitance" else "ps"
        places = 4 if kind == "capacitance" else 2
        line = (f"{prefix}: {corner}: {kind}: {len(groups[kind])} figures, {failed} beyond the limit; worst "
                f"{worst[8]:+.{places}f} {unit} ({worst[0]} {worst[1]} {worst[2]} {worst[3]} point {worst[4]}: model "
                f"{worst[5]:.{places}f}, block {worst[6]:.{places}f}, limit {worst[9]:.{places}f})")
        bare_rows = [row for row in groups[kind] if row[7] is not None]
        if kind != "capacitance" and bare_rows:
            bare_worst = max(bare_rows, key=lambda row: abs(row[5] - row[7]))
            beyond = sum(1 for row in bare_rows if abs(row[5] - row[7]) > limit_of(row[7]))
            line += (f"; against the block without its OCV derate the worst is {bare_worst[5] - bare_worst[7]:+.2f} ps, "
                     f"{beyond} beyond the limit")
        print(line)
    reasons = {}
    for name, reason in unarced:
        reasons.setdefault(reason, []).append(name)
    for reason, names in reasons.items():
        print(f"{prefix}: {corner}: no arc: {compressed(names)}: {reason}")


def compressed(names):
    # bus bits as ranges: cfg_wdata[3..31]
    buses = {}
    plain = []
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            plain.append(name)
    parts = sorted(plain)
    for bus, bits in sorted(buses.items()):
        bits.sort()
        runs = []
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            runs.append(f"{start}" if start == previous else f"{start}..{previous}")
            if bit is not None:
                start = previous = bit
        parts.append(f"{bus}[{','.join(runs)}]")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="every port of the hand-off timing models against the block's own timing")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True, help="the hand-off constraints")
    parser.add_argument("--setup", help="the kit's flow setup, which names the slow and fast cell libraries")
    parser.add_argument("--corner", nargs=3, action="append", metavar=("NAME", "LIBERTY", "SPEF"), required=True,
                        help="a corner to compare: its name, its model and its extraction")
    parser.add_argument("--cell-libs", nargs=2, action="append", default=[], metavar=("CORNER", "LIBS"),
                        help="the cell libraries of a corner that the kit's setup does not name")
    parser.add_argument("--read", nargs="*", default=[], help="further models that OpenSTA must read")
    parser.add_argument("--work", required=True)
    parser.add_argument("--reuse", action="store_true",
                        help="read a finished timer session of the same script again instead of timing anew")
    arguments = parser.parse_args()
    prefix = "timing views"
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    cell_libs = {corner: libs.split() for corner, libs in arguments.cell_libs}

    # every view read by OpenSTA, with the same pins
    counts = {}
    try:
        for path in [corner[1] for corner in arguments.corner] + arguments.read:
            counts[path] = read_in_sta(arguments.sta, path)
            print(f"{prefix}: {path}: read by OpenSTA, cell dsp_core with {counts[path]} pins")
    except (LibertyError, OSError, subprocess.TimeoutExpired) as error:
        print(f"{prefix}: FAIL: {error}")
        return 1
    failed = len(set(counts.values())) != 1
    if failed:
        print(f"{prefix}: FAIL: the views have different pin counts: {counts}")

    # the models, their points and a timer session for each corner, all at once
    sessions = {}
    models = {}
    for corner, lib_path, spef in arguments.corner:
        try:
            library, ports = read_model(lib_path)
            points = choose_points(ports)
        except (LibertyError, OSError, ValueError) as error:
            print(f"{prefix}: FAIL: {error}")
            return 1
        if corner not in cell_libs and not arguments.setup:
            print(f"{prefix}: no cell libraries for corner {corner}: give --setup or --cell-libs")
            return 2
        models[corner] = (lib_path, ports, points)
        try:
            sessions[corner] = run_session(arguments, corner, lib_path, spef, cell_libs.get(corner), points, ports, work)
        except (TimerError, OSError) as error:
            print(f"{prefix}: cannot time the block: {error}")
            return 2
    broken = False
    for corner, (process, log, handle) in sessions.items():
        if process is None:
            continue
        try:
            process.wait(timeout=1800)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
        handle.close()
        if process.returncode != 0:
            print(f"{prefix}: the timer failed at corner {corner} (exit {process.returncode}); its log, {log}, ends:")
            print("\n".join(log.read_text(encoding="utf-8", errors="replace").splitlines()[-15:]))
            broken = True
    if broken:
        return 2

    for corner, (lib_path, ports, points) in models.items():
        log = sessions[corner][1]
        try:
            block = read_session(log.read_text(encoding="utf-8", errors="replace"))
        except (TimerError, ValueError, IndexError) as error:
            print(f"{prefix}: cannot read the timer's output at corner {corner} ({log}): {error}")
            return 2
        rows, failures, unarced = compare_corner(corner, ports, points, block)
        report = work / f"timing_views_{corner}.txt"
        write_report(report, corner, lib_path, points, rows, failures, unarced)
        summary(corner, rows, failures, unarced, prefix)
        for failure in failures[:10]:
            print(f"{prefix}: {corner}: FAIL: {failure}")
        if len(failures) > 10:
            print(f"{prefix}: {corner}: and {len(failures) - 10} more failures in {report}")
        if failures:
            failed = True
        print(f"{prefix}: {corner}: every figure in {report}")
    if failed:
        print(f"{prefix}: FAIL")
        return 1
    print(f"{prefix}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
