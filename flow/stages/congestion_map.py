# Congestion map of a global route: a picture of the gcell edges over the adjusted
# capacity, drawn over the floorplan's bands and columns, and a summary of where they lie.
# Run as: python3 flow/stages/congestion_map.py --report R --plan P --feeds F --strap-width W
#         --png OUT.png --summary OUT.txt
# R is the congestion report of global_route, P the floorplan stage's plan.txt and
# floorplan.txt (die and core), F its supply_feeds.txt (the straps' x positions).
# It fails on a file it cannot read or a line it cannot parse.
import argparse
import re
import struct
import sys
import zlib

BOX = re.compile(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer")
KIND = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
COMMENT = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)")
FEED = re.compile(r'\["\w+", ([-0-9.]+), ([-0-9.]+)\]')


class MapError(Exception):
    pass


def read_report(path):
    # one entry per gcell edge: direction, capacity, usage, overflow and box
    entries = []
    kind = None
    figures = None
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = KIND.match(line)
            if match:
                kind = match.group(1)
                figures = None
                continue
            if line.startswith("srcs:"):
                continue
            match = COMMENT.search(line)
            if match:
                figures = [int(value) for value in match.groups()]
                continue
            match = BOX.search(line)
            if match:
                if kind is None or figures is None:
                    raise MapError(f"{path}:{number}: a box without its type or figures")
                box = [float(value) for value in match.groups()]
                entries.append({"kind": kind, "capacity": figures[0], "usage": figures[1],
                                "overflow": figures[2], "box": box})
                kind = None
                figures = None
                continue
            raise MapError(f"{path}:{number}: line not understood: {line[:80]}")
    return entries


def read_plan(plan_path, floorplan_path):
    # die, core, bands, middle column, edge columns and the bus pins' y range
    plan = {"bands": {}}
    for path in (plan_path, floorplan_path):
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "band_um":
                    plan["bands"][words[1]] = (float(words[2]), float(words[3]))
                elif words[0] in ("middle_column_um", "passthrough_pins_um"):
                    plan[words[0]] = (float(words[1]), float(words[2]))
                elif words[0] == "edge_column_um":
                    plan[words[0]] = float(words[1])
                elif words[0] in ("die_um", "core_um"):
                    plan[words[0]] = [float(value) for value in words[1:5]]
    for key in ("die_um", "core_um", "middle_column_um", "passthrough_pins_um", "edge_column_um"):
        if key not in plan:
            raise MapError(f"{plan_path}, {floorplan_path}: no {key}")
    if set(plan["bands"]) != {"input", "regfile", "execute", "lsu"}:
        raise MapError(f"{plan_path}: bands {sorted(plan['bands'])}")
    return plan


def read_straps(path):
    xs = set()
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = FEED.search(line)
            if match:
                xs.add(float(match.group(1)))
    if not xs:
        raise MapError(f"{path}: no supply feed")
    return sorted(xs)


def region(entry, plan, straps, strap_width):
    # the part of the floorplan that holds the middle of an edge's box
    x0, y0, x1, y1 = entry["box"]
    x = (x0 + x1) / 2
    y = (y0 + y1) / 2
    core = plan["core_um"]
    edge = plan["edge_column_um"]
    if x < core[0] + edge or x > core[2] - edge:
        return "sample-bus edge columns"
    low, high = plan["passthrough_pins_um"]
    if low <= y <= high:
        return "sample-bus band"
    low, high = plan["middle_column_um"]
    if low <= x <= high:
        return "middle column"
    for strap in straps:
        if abs(x - strap) <= strap_width / 2:
            return "under a grid strap"
    for name, (low, high) in plan["bands"].items():
        if low <= y <= high:
            labels = {"input": "input-buffer band", "regfile": "register-file band",
                      "execute": "execution band", "lsu": "load/store band"}
            return labels[name]
    return "core margin"


def write_png(path, width, height, pixels):
    # pixels: rows of (r, g, b) tuples, written as an 8-bit RGB PNG
    raw = bytearray()
    for row in pixels:
        raw.append(0)
        for red, green, blue in row:
            raw += bytes((red, green, blue))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


def draw(entries, plan, straps, path, width):
    # the die scaled to the width given; core grey, bands outlined, overflow in colour
    die = plan["die_um"]
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    background = (30, 30, 30)
    pixels = [[background] * width for _ in range(height)]

    def to_pixel(x, y):
        column = int((x - die[0]) * scale)
        row = height - 1 - int((y - die[1]) * scale)
        return min(max(column, 0), width - 1), min(max(row, 0), height - 1)

    def fill(x0, y0, x1, y1, colour):
        c0, r1 = to_pixel(x0, y0)
        c1, r0 = to_pixel(x1, y1)
        for row in range(r0, r1 + 1):
            for column in range(c0, c1 + 1):
                pixels[row][column] = colour

    def hline(y, x0, x1, colour):
        c0, row = to_pixel(x0, y)
        c1, _ = to_pixel(x1, y)
        for column in range(c0, c1 + 1):
            pixels[row][column] = colour

    def vline(x, y0, y1, colour):
        column, r1 = to_pixel(x, y0)
        _, r0 = to_pixel(x, y1)
        for row in range(r0, r1 + 1):
            pixels[row][column] = colour

    core = plan["core_um"]
    fill(core[0], core[1], core[2], core[3], (70, 70, 70))
    for x in straps:
        vline(x, core[1], core[3], (90, 90, 120))
    # overflow: a gcell edge one track over in orange, three or more in red
    for entry in sorted(entries, key=lambda item: item["overflow"]):
        x0, y0, x1, y1 = entry["box"]
        colour = (255, 170, 0) if entry["overflow"] < 3 else (255, 40, 40)
        fill(x0, y0, x1, y1, colour)
    # bands, middle column, edge columns and the bus pins' range in white and cyan
    for low, high in plan["bands"].values():
        hline(low, core[0], core[2], (255, 255, 255))
        hline(high, core[0], core[2], (255, 255, 255))
    for x in plan["middle_column_um"]:
        vline(x, core[1], core[3], (255, 255, 255))
    edge = plan["edge_column_um"]
    vline(core[0] + edge, core[1], core[3], (0, 220, 220))
    vline(core[2] - edge, core[1], core[3], (0, 220, 220))
    for y in plan["passthrough_pins_um"]:
        hline(y, core[0], core[2], (0, 220, 220))
    write_png(path, width, height, pixels)


def summary(entries, plan, straps, strap_width, report_path):
    lines = [f"# congestion summary of {report_path}, written by flow/stages/congestion_map.py"]
    edges = len(entries)
    tracks = sum(entry["overflow"] for entry in entries)
    lines.append(f"edges_over_adjusted_capacity {edges}")
    lines.append(f"tracks_over_adjusted_capacity {tracks}")
    for kind in ("Horizontal", "Vertical"):
        chosen = [entry for entry in entries if entry["kind"] == kind]
        lines.append(f"direction {kind.lower()} edges {len(chosen)} tracks {sum(e['overflow'] for e in chosen)}")
    counts = {}
    for entry in entries:
        name = region(entry, plan, straps, strap_width)
        edge_count, track_count = counts.get(name, (0, 0))
        counts[name] = (edge_count + 1, track_count + entry["overflow"])
    for name, (edge_count, track_count) in sorted(counts.items(), key=lambda item: -item[1][1]):
        share = 100.0 * track_count / tracks if tracks else 0.0
        lines.append(f"region {name.replace(' ', '_')} edges {edge_count} tracks {track_count} share_pct {share:.1f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--feeds", required=True)
    parser.add_argument("--strap-width", type=float, required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()
    try:
        entries = read_report(args.report)
        plan = read_plan(args.plan, args.floorplan)
        straps = read_straps(args.feeds)
    except (OSError, MapError) as error:
        print(f"congestion map: {error}", file=sys.stderr)
        return 1
    draw(entries, plan, straps, args.png, args.width)
    text = summary(entries, plan, straps, args.strap_width, args.report)
    with open(args.summary, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
