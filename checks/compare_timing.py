#!/usr/bin/env python3
"""Compare the flow's timing with sign-off's on the same setup endpoints.

Given two path reports (the text of report_checks, one worst path per endpoint,
with the cap and fanout fields, from the flow's timer and from sign-off's) and
the two SPEF files that each timer read, prints for the N worst endpoints of the
reference side (sign-off's by default):

- each side's slack and data arrival time at that endpoint, and their difference;
- for each stage of each side's path, the net that the stage drives, with its
  ground capacitance, coupling capacitance and resistance from both SPEFs.

The SPEF figures are scaled by each file's *C_UNIT and *R_UNIT, so corner files
that differ only in *C_UNIT read at their corner's capacitance. Capacitance is
printed in fF and resistance in ohms; times in the reports' own unit.

checks/compare_timing_paths.tcl writes such path reports from either timer.

Exit status: 0 when compared; 1 when --limit is given and the worst slacks of
the two reports differ by more than it; 2 on an input that cannot be read or
parsed, or two reports that share no endpoint.
"""

import argparse
import re
import sys


class ParseError(Exception):
    pass


# ---------------------------------------------------------------------------
# SPEF

# SPEF units and their scale to fF and ohms
CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def unescape(name):
    # SPEF escapes the characters of a flat name (u_cl0\.x\[3\]); reports print them plain
    return re.sub(r"\\(.)", r"\1", name)


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0
        self.couplings = 0


def read_spef(path):
    """Returns (nets by name, net names by driver pin "instance/pin")."""
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise ParseError(f"cannot open {path}: {error}")
    names = {}
    nets = {}
    drivers = {}
    cap_scale = None
    res_scale = None
    delimiter = ":"
    section = None
    net = None
    with handle:
        first = handle.readline()
        if not first.startswith("*SPEF"):
            raise ParseError(f"{path}: not a SPEF file (no *SPEF header)")
        for number, line in enumerate(handle, start=2):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT" or key == "*R_UNIT":
                try:
                    value = float(words[1])
                    unit = words[2].upper()
                    table = CAP_UNITS if key == "*C_UNIT" else RES_UNITS
                    scale = value * table[unit]
                except (IndexError, ValueError, KeyError):
                    raise ParseError(f"{path}:{number}: cannot read the unit line {line.strip()!r}")
                if key == "*C_UNIT":
                    cap_scale = scale
                else:
                    res_scale = scale
                continue
            if key == "*DELIMITER" and len(words) > 1:
                delimiter = words[1]
                continue
            if key == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and re.fullmatch(r"\*\d+", key) and len(words) == 2:
                names[key] = unescape(words[1])
                continue
            if key == "*D_NET":
                if cap_scale is None or res_scale is None:
                    raise ParseError(f"{path}:{number}: a net before *C_UNIT and *R_UNIT")
                try:
                    total = float(words[2]) * cap_scale
                except (IndexError, ValueError):
                    raise ParseError(f"{path}:{number}: cannot read {line.strip()!r}")
                name = names.get(words[1], unescape(words[1]))
                net = Net(name, total)
                nets[name] = net
                section = "net"
                continue
            if net is None:
                continue
            if key in ("*CONN", "*CAP", "*RES"):
                section = key
                continue
            if key == "*END":
                net = None
                section = None
                continue
            if section == "*CONN" and key == "*I" and len(words) >= 3:
                # *I instance:pin direction; the output pin drives the net
                if words[2] == "O":
                    instance, _, pin = words[1].rpartition(delimiter)
                    drivers[names.get(instance, unescape(instance)) + "/" + pin] = net.name
                continue
            if section == "*CONN" and key == "*P" and len(words) >= 3:
                # a port: an input port drives its net
                if words[2] == "I":
                    drivers[names.get(words[1], unescape(words[1]))] = net.name
                continue
            try:
                if section == "*CAP" and len(words) == 3:
                    net.ground += float(words[2]) * cap_scale
                elif section == "*CAP" and len(words) == 4:
                    net.coupling += float(words[3]) * cap_scale
                    net.couplings += 1
                elif section == "*RES" and len(words) == 4:
                    net.resistance += float(words[3]) * res_scale
                elif section in ("*CAP", "*RES"):
                    raise ValueError
            except ValueError:
                raise ParseError(f"{path}:{number}: cannot read {line.strip()!r} in net {net.name}")
    if not nets:
        raise ParseError(f"{path}: no *D_NET in the file")
    return nets, drivers


# ---------------------------------------------------------------------------
# path reports

class Path:
    def __init__(self, startpoint, endpoint):
        self.startpoint = startpoint
        self.endpoint = endpoint
        self.endpoint_pin = None
        self.stages = []        # (driver pin, cell, delay) for each stage that drives a net
        self.arrival = None
        self.slack = None


ROW = re.compile(r"^\s*(?P<numbers>(?:-?\d[\d.]*(?:e-?\d+)?\s+)+)(?P<edge>[\^v])\s+(?P<pin>\S+)(?:\s+\((?P<cell>[^)]*)\))?\s*$")


def read_paths(path):
    """Returns the paths of a report_checks text, in the order of the file."""
    try:
        text = open(path, encoding="utf-8", errors="replace").read()
    except OSError as error:
        raise ParseError(f"cannot open {path}: {error}")
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        start = re.match(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        if end is None:
            raise ParseError(f"{path}: a path from {start} has no Endpoint line")
        result = Path(start, end.group(1))
        kind = re.search(r"^Path Type: (\S+)", block, re.M)
        if kind is None:
            raise ParseError(f"{path}: the path to {result.endpoint} has no Path Type line")
        if kind.group(1) != "max":
            continue
        header = re.search(r"^(.*\bTime\b.*\bDescription)\s*$", block, re.M)
        if header is None:
            raise ParseError(f"{path}: the path to {result.endpoint} has no column header")
        columns = header.group(1).split()[:-1]
        if "Delay" not in columns or "Time" not in columns:
            raise ParseError(f"{path}: the path to {result.endpoint} lacks the Delay or Time column")
        if "Cap" not in columns:
            raise ParseError(f"{path}: the path to {result.endpoint} has no Cap column (report with -fields {{cap}})")
        arrival = re.search(r"^\s*(-?[\d.]+)\s+data arrival time", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if arrival is None or slack is None:
            raise ParseError(f"{path}: the path to {result.endpoint} has no data arrival time or slack")
        result.arrival = float(arrival.group(1))
        result.slack = float(slack.group(1))

        # the data path: from the row of the startpoint (its clock pin or port) to the arrival
        data = block[:arrival.start()]
        rows = []
        for line in data.splitlines():
            match = ROW.match(line)
            if match is None:
                continue
            numbers = match.group("numbers").split()
            rows.append((match.group("pin"), match.group("cell") or "", numbers))
        start_instance = result.startpoint
        first = None
        for index, (pin, _, _) in enumerate(rows):
            if pin == start_instance or pin.rpartition("/")[0] == start_instance:
                first = index
                break
        if first is None:
            raise ParseError(f"{path}: the path to {result.endpoint} never reaches its startpoint {start_instance}")
        # rows that drive a net carry every column; a pin that a net reaches lacks fanout and cap
        for pin, cell, numbers in rows[first:]:
            if len(numbers) == len(columns):
                delay = float(numbers[columns.index("Delay")])
                result.stages.append((pin, cell, delay))
        last_pin = rows[-1][0] if rows else ""
        result.endpoint_pin = last_pin
        paths.append(result)
    if not paths:
        raise ParseError(f"{path}: no setup path (no Startpoint line with Path Type max)")
    return paths


def by_endpoint(paths):
    # the worst path of each endpoint
    found = {}
    for path in paths:
        key = path.endpoint_pin
        if key not in found or path.slack < found[key].slack:
            found[key] = path
    return found


# ---------------------------------------------------------------------------
# printing

def net_columns(spef, pin):
    nets, drivers = spef
    name = drivers.get(pin)
    if name is None:
        return None, None
    return name, nets[name]


def format_net(net):
    if net is None:
        return f"{'-':>8} {'-':>8} {'-':>8} {'-':>9}"
    return f"{net.ground:8.3f} {net.coupling:8.3f} {net.ground + net.coupling:8.3f} {net.resistance:9.1f}"


def compare(options):
    flow_paths = read_paths(options.flow_paths)
    signoff_paths = read_paths(options.signoff_paths)
    flow_spef = read_spef(options.flow_spef)
    signoff_spef = read_spef(options.signoff_spef)
    flow_ends = by_endpoint(flow_paths)
    signoff_ends = by_endpoint(signoff_paths)
    reference, other = (signoff_ends, flow_ends) if options.by == "signoff" else (flow_ends, signoff_ends)
    chosen = sorted(reference.values(), key=lambda path: path.slack)[:options.count]
    shared = [path for path in chosen if path.endpoint_pin in other]
    if not shared:
        raise ParseError("the two reports share none of the chosen endpoints")

    scale = options.scale
    d = options.digits
    print(f"# flow: {options.flow_paths}, {options.flow_spef}")
    print(f"# sign-off: {options.signoff_paths}, {options.signoff_spef}")
    print(f"# the {len(chosen)} worst setup endpoints of the {options.by} report; times in the reports' unit times {scale:g}")
    print("# capacitance in fF (ground, coupling, total), resistance in ohms, of each stage's net in both SPEFs")
    print()
    print(f"{'#':>3} {'flow slack':>11} {'so slack':>11} {'diff':>9} {'flow arr':>11} {'so arr':>11} {'diff':>9}  endpoint")
    for index, path in enumerate(chosen, start=1):
        flow = flow_ends.get(path.endpoint_pin)
        signoff = signoff_ends.get(path.endpoint_pin)
        if flow is None or signoff is None:
            side = "flow" if flow is None else "sign-off"
            print(f"{index:3d} {'':>11} {'':>11} {'':>9} {'':>11} {'':>11} {'':>9}  {path.endpoint_pin} (not in the {side} report)")
            continue
        print(f"{index:3d} {flow.slack * scale:11.{d}f} {signoff.slack * scale:11.{d}f} {(flow.slack - signoff.slack) * scale:9.{d}f} "
              f"{flow.arrival * scale:11.{d}f} {signoff.arrival * scale:11.{d}f} {(flow.arrival - signoff.arrival) * scale:9.{d}f}  {path.endpoint_pin}")

    # stages of each shared path, on both sides
    for index, path in enumerate(chosen, start=1):
        flow = flow_ends.get(path.endpoint_pin)
        signoff = signoff_ends.get(path.endpoint_pin)
        if flow is None or signoff is None:
            continue
        print()
        print(f"[{index}] {path.endpoint_pin}: slack flow {flow.slack * scale:.{d}f}, sign-off {signoff.slack * scale:.{d}f}")
        for side, found in (("flow", flow), ("sign-off", signoff)):
            print(f"  {side} path from {found.startpoint}, {len(found.stages)} stages")
            print(f"    {'delay':>9}  {'flow SPEF: ground coupling total res':>37}  {'sign-off SPEF: ground coupling total res':>37}  {'total':>6}  driver (cell) net")
            for pin, cell, delay in found.stages:
                flow_name, flow_net = net_columns(flow_spef, pin)
                signoff_name, signoff_net = net_columns(signoff_spef, pin)
                ratio = "-"
                if flow_net is not None and signoff_net is not None and signoff_net.ground + signoff_net.coupling > 0:
                    ratio = f"{(flow_net.ground + flow_net.coupling) / (signoff_net.ground + signoff_net.coupling):6.3f}"
                name = flow_name or signoff_name or "(no net in either SPEF)"
                print(f"    {delay * scale:9.{d}f}  {format_net(flow_net):>37}  {format_net(signoff_net):>37}  {ratio:>6}  {pin} ({cell}) {name}")

    # worst slack of each whole report: each report holds its own worst endpoints
    flow_worst = min(path.slack for path in flow_paths)
    signoff_worst = min(path.slack for path in signoff_paths)
    gap = (flow_worst - signoff_worst) * scale
    print()
    print(f"worst setup slack: flow {flow_worst * scale:.{d}f}, sign-off {signoff_worst * scale:.{d}f}, flow minus sign-off {gap:.{d}f}")
    if options.limit is not None and abs(gap) > options.limit:
        print(f"compare_timing: FAIL, the worst slacks differ by {abs(gap):.{d}f}, more than {options.limit:g}")
        return 1
    return 0


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--flow-paths", required=True, help="the flow timer's report_checks text")
    parser.add_argument("--signoff-paths", required=True, help="sign-off's report_checks text")
    parser.add_argument("--flow-spef", required=True, help="the SPEF that the flow's timer read at this corner")
    parser.add_argument("--signoff-spef", required=True, help="the SPEF that sign-off read at this corner")
    parser.add_argument("--count", type=int, default=20, help="how many endpoints (20)")
    parser.add_argument("--by", choices=["signoff", "flow"], default="signoff", help="whose worst endpoints (signoff)")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on the reports' times for printing (1)")
    parser.add_argument("--digits", type=int, default=4, help="decimals of the printed times (4)")
    parser.add_argument("--limit", type=float, help="largest allowed gap of the worst slacks, in the printed unit")
    options = parser.parse_args(arguments)
    try:
        return compare(options)
    except ParseError as error:
        print(f"compare_timing: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
