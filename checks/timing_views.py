import argparse
import pathlib
import re
import subprocess
import sys
import tempfile


class LibertyError(Exception):
    pass


def group_body(text, start):
    # the text between the brace that opens at start and the brace that closes it
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise LibertyError("a group is not closed")


def groups(text, name):
    # the bodies of the groups of a given name at any depth, with their arguments
    found = []
    for match in re.finditer(r"\b" + name + r"\s*\(([^)]*)\)\s*\{", text):
        found.append((match.group(1).strip().strip('"'), group_body(text, match.end() - 1)))
    return found


def clock_to_output(path, port, clock):
    # the late rising clock-to-output of a port at the table's first entry (least slew and
    # load); the groups with an sdf_cond hold the early times and are left out
    text = pathlib.Path(path).read_text(encoding="utf-8")
    pins = [body for name, body in groups(text, "pin") if name == port]
    if len(pins) != 1:
        raise LibertyError(f"{path}: {len(pins)} pins named {port}")
    values = []
    for _, timing in groups(pins[0], "timing"):
        if not re.search(r'related_pin\s*:\s*"' + re.escape(clock) + r'"', timing):
            continue
        if not re.search(r"timing_type\s*:\s*rising_edge", timing):
            continue
        if "sdf_cond" in timing:
            continue
        tables = groups(timing, "cell_rise")
        if not tables:
            raise LibertyError(f"{path}: an arc of {port} has no cell_rise")
        numbers = re.search(r'values\s*\(\s*"\s*([-0-9.eE+]+)', tables[0][1])
        if numbers is None:
            raise LibertyError(f"{path}: the cell_rise of {port} has no values")
        values.append(float(numbers.group(1)))
    if not values:
        raise LibertyError(f"{path}: no late rising arc from {clock} to {port}")
    return max(values)


def read_in_sta(sta, path):
    # OpenSTA reads the file and lists the cell's pins; any error fails
    script = (
        f"read_liberty {path}\n"
        "set cells [get_lib_cells */dsp_core]\n"
        "puts \"cells [llength $cells]\"\n"
        "puts \"pins [llength [get_lib_pins -of_objects $cells]]\"\n"
        "puts \"time_unit [sta::unit_scale_suffix time]\"\n"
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


def main():
    parser = argparse.ArgumentParser(description="timing views read by OpenSTA, slow slower than fast")
    parser.add_argument("libs", nargs="+")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--clock", required=True)
    arguments = parser.parse_args()
    failed = False
    counts = {}
    try:
        for path in arguments.libs:
            counts[path] = read_in_sta(arguments.sta, path)
            print(f"timing views: {path}: read by OpenSTA, cell dsp_core with {counts[path]} pins")
        slow = clock_to_output(arguments.slow, arguments.port, arguments.clock)
        fast = clock_to_output(arguments.fast, arguments.port, arguments.clock)
    except (LibertyError, OSError, subprocess.TimeoutExpired) as error:
        print(f"timing views: FAIL: {error}")
        return 1
    if len(set(counts.values())) != 1:
        print(f"timing views: the views have different pin counts: {counts}")
        failed = True
    print(f"timing views: {arguments.clock} to {arguments.port}, late rise at the least slew and load: "
          f"slow {slow}, fast {fast} (library time unit)")
    if not slow > fast:
        print("timing views: the slow clock-to-output is not larger than the fast one")
        failed = True
    if failed:
        print("timing views: FAIL")
        return 1
    print("timing views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
