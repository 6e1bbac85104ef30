#!/usr/bin/env python3
"""Release 1.3, metal-only change: proof from two DEFs that no shape on the held layers
changed (Architecture plan, section 9: ASAP7 M5 to M9 with V4 to V9, IHP Metal5,
TopMetal1, TopMetal2 with Via4, TopVia1, TopVia2).

Every wire, patch and via of every net and special net is drawn as rectangles, from the
DEF's points, the widths and wire extensions of the technology LEF and the DEF's
non-default rules, and the vias of the LEF and of the DEF's VIAS section. On each held
layer the merged shapes of the base and of the result must be equal (their XOR empty),
for the whole layer and for each net by name (special nets as special:NAME). With
--nets (route_change.tcl's routed_nets.txt) the routed nets' shape counts by layer are
listed too. Nets off the held layers are not compared here: splice_def.py compare shows
every other net's entry byte for byte as the base's.

Exit status: 0 equal, 1 a held shape changed, 2 an input that cannot be read or judged
(an unknown layer or via, a wiring statement that is not read): never a pass.
"""
import argparse
import os
import re
import sys

# splice_def.py lies beside this file and reads the DEF's sections
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from splice_def import SpliceError, read_def, read_routed_nets  # noqa: E402

HELD_LAYERS = {
    "asap7": ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"],
    "ihp": ["Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2"],
}

ORIENTS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class HeldError(Exception):
    pass


def tokens(text):
    text = re.sub(r"#[^\n]*", " ", text)
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


# ---------------------------------------------------------------------------------
# technology LEF: routing layers' widths and wire extensions, cut layers, vias
def read_lef(path, dbu):
    layers = {}
    vias = {}
    # quoted property values may hold semicolons; they are not read
    words = tokens(re.sub(r'"[^"]*"', ' "" ', open(path).read()))

    def micron(word):
        return int(round(float(word) * dbu))

    def block_end(start, name):
        # index of the END that closes the block NAME that starts at start
        at = start
        while at < len(words) - 1:
            if words[at].upper() == "END" and words[at + 1] == name:
                return at
            at += 1
        raise HeldError(f"{path}: block {name} has no END")

    def statements(start, stop):
        current = []
        for word in words[start:stop]:
            if word == ";":
                if current:
                    yield current
                current = []
            else:
                current.append(word)

    index = 0
    while index < len(words):
        word = words[index].upper()
        if word == "LAYER":
            name = words[index + 1]
            stop = block_end(index + 2, name)
            layer = {"type": None, "width": None, "extension": None}
            for statement in statements(index + 2, stop):
                key = statement[0].upper()
                if key == "TYPE" and len(statement) == 2:
                    layer["type"] = statement[1].upper()
                elif key == "WIDTH" and len(statement) == 2 and layer["width"] is None:
                    layer["width"] = micron(statement[1])
                elif key == "WIREEXTENSION" and len(statement) == 2:
                    layer["extension"] = micron(statement[1])
            layers[name] = layer
            index = stop + 2
            continue
        if word == "VIA":
            name = words[index + 1]
            stop = block_end(index + 2, name)
            shapes = []
            current = None
            generated = False
            for statement in statements(index + 2, stop):
                # the first statement carries the DEFAULT word of the via's line
                if statement[0].upper() == "DEFAULT":
                    statement = statement[1:]
                    if not statement:
                        continue
                key = statement[0].upper()
                if key == "LAYER":
                    current = statement[1]
                elif key == "RECT":
                    if current is None or len(statement) != 5:
                        raise HeldError(f"{path}: via {name}: RECT not read")
                    x1, y1, x2, y2 = (micron(value) for value in statement[1:5])
                    shapes.append((current, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif key in ("VIARULE", "POLYGON"):
                    generated = True
            vias[name] = {"shapes": shapes, "generated": generated}
            index = stop + 2
            continue
        if word in ("VIARULE", "NONDEFAULTRULE", "SITE", "MACRO", "SPACING", "PROPERTYDEFINITIONS", "UNITS"):
            name = words[index + 1] if word in ("VIARULE", "NONDEFAULTRULE", "SITE", "MACRO") else word
            if word == "SPACING":
                name = "SPACING"
            index = block_end(index + 1, name) + 2
            continue
        if word == "END":
            index += 2
            continue
        # any other statement runs to its semicolon
        while index < len(words) and words[index] != ";":
            index += 1
        index += 1
    return layers, vias


# ---------------------------------------------------------------------------------
# the DEF's own vias and non-default rules
def def_units(lines):
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            return int(words[3])
    raise HeldError("the DEF has no UNITS DISTANCE MICRONS line")


def def_statements(lines, section):
    # the statements ('- ... ;') of a section that is not cut into entries by splice_def
    inside = False
    text = []
    for line in lines:
        words = line.split()
        if not inside and words and words[0] == section and words[-1] == ";":
            inside = True
            continue
        if inside and words[:2] == ["END", section]:
            break
        if inside:
            text.append(line)
    statements = []
    current = []
    for word in tokens("".join(text)):
        if word == ";":
            if current:
                statements.append(current)
            current = []
        else:
            current.append(word)
    return statements


def generated_via(name, words):
    # a VIARULE via: cut array centred on the origin, metals enclosing it
    values = {}
    index = 0
    while index < len(words):
        if words[index] == "+":
            values[words[index + 1]] = []
            key = words[index + 1]
            index += 2
            while index < len(words) and words[index] != "+":
                values[key].append(words[index])
                index += 1
            continue
        index += 1
    for needed in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if needed not in values:
            raise HeldError(f"DEF via {name}: no {needed}")
    if "PATTERN" in values:
        raise HeldError(f"DEF via {name}: cut PATTERN is not read")
    cut_w, cut_h = (int(v) for v in values["CUTSIZE"])
    bottom, cut, top = values["LAYERS"]
    space_x, space_y = (int(v) for v in values["CUTSPACING"])
    bot_x, bot_y, top_x, top_y = (int(v) for v in values["ENCLOSURE"])
    rows, cols = (int(v) for v in values.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(v) for v in values.get("ORIGIN", ["0", "0"]))
    off = [int(v) for v in values.get("OFFSET", ["0", "0", "0", "0"])]
    width = cols * cut_w + (cols - 1) * space_x
    height = rows * cut_h + (rows - 1) * space_y
    x0 = -width // 2
    y0 = -height // 2
    shapes = []
    for row in range(rows):
        for col in range(cols):
            x = x0 + col * (cut_w + space_x)
            y = y0 + row * (cut_h + space_y)
            shapes.append((cut, x + origin_x, y + origin_y, x + cut_w + origin_x, y + cut_h + origin_y))
    shapes.append((bottom, x0 - bot_x + off[0] + origin_x, y0 - bot_y + off[1] + origin_y,
                   x0 + width + bot_x + off[0] + origin_x, y0 + height + bot_y + off[1] + origin_y))
    shapes.append((top, x0 - top_x + off[2] + origin_x, y0 - top_y + off[3] + origin_y,
                   x0 + width + top_x + off[2] + origin_x, y0 + height + top_y + off[3] + origin_y))
    return shapes


def read_def_vias(lines):
    vias = {}
    for words in def_statements(lines, "VIAS"):
        if words[0] != "-":
            raise HeldError(f"VIAS: cannot read {' '.join(words[:6])}")
        name = words[1]
        rest = words[2:]
        if "VIARULE" in rest:
            vias[name] = {"shapes": generated_via(name, rest), "generated": False}
            continue
        shapes = []
        index = 0
        while index < len(rest):
            if rest[index] == "+" and rest[index + 1] == "RECT":
                layer = rest[index + 2]
                x1, y1 = int(rest[index + 4]), int(rest[index + 5])
                x2, y2 = int(rest[index + 8]), int(rest[index + 9])
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index += 11
                continue
            if rest[index] == "+":
                raise HeldError(f"DEF via {name}: '+ {rest[index + 1]}' is not read")
            index += 1
        vias[name] = {"shapes": shapes, "generated": False}
    return vias


def read_rules(lines):
    # non-default rules: width by layer, and wire extension where given
    rules = {}
    for words in def_statements(lines, "NONDEFAULTRULES"):
        name = words[1]
        rule = {}
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "LAYER":
                layer = words[index + 2]
                entry = {}
                index += 3
                while index < len(words) and words[index] != "+":
                    if words[index] in ("WIDTH", "SPACING", "WIREEXT"):
                        entry[words[index]] = int(words[index + 1])
                        index += 2
                        continue
                    index += 1
                rule[layer] = entry
                continue
            index += 1
        rules[name] = rule
    return rules


# ---------------------------------------------------------------------------------
# wiring of one entry, as rectangles (layer, x1, y1, x2, y2)
class Tech:
    def __init__(self, layers, vias, rules):
        self.layers = layers
        self.vias = vias
        self.rules = rules

    def via(self, name):
        if name not in self.vias:
            raise HeldError(f"via {name} is in neither the LEF nor the DEF's VIAS")
        via = self.vias[name]
        if via["generated"] or not via["shapes"]:
            raise HeldError(f"via {name} has no shapes that are read")
        return via["shapes"]

    def via_layers(self, name):
        return {shape[0] for shape in self.via(name)}

    def width(self, layer, rule, taper):
        if layer not in self.layers or self.layers[layer]["width"] is None:
            raise HeldError(f"layer {layer} has no width in the LEF")
        if rule and not taper and rule in self.rules and layer in self.rules[rule] and "WIDTH" in self.rules[rule][layer]:
            return self.rules[rule][layer]["WIDTH"]
        return self.layers[layer]["width"]

    def extension(self, layer, rule, taper, width):
        if rule and not taper and rule in self.rules and "WIREEXT" in self.rules[rule].get(layer, {}):
            return self.rules[rule][layer]["WIREEXT"]
        extension = self.layers[layer]["extension"]
        return extension if extension is not None else width // 2


def segment(layer, first, second, width, extension_first, extension_second):
    (x1, y1), (x2, y2) = first, second
    half = width // 2
    if x1 == x2:
        low, high = (y1, y2) if y1 <= y2 else (y2, y1)
        ext_low, ext_high = (extension_first, extension_second) if y1 <= y2 else (extension_second, extension_first)
        return (layer, x1 - half, low - ext_low, x1 + width - half, high + ext_high)
    if y1 == y2:
        low, high = (x1, x2) if x1 <= x2 else (x2, x1)
        ext_low, ext_high = (extension_first, extension_second) if x1 <= x2 else (extension_second, extension_first)
        return (layer, low - ext_low, y1 - half, high + ext_high, y1 + width - half)
    raise HeldError(f"diagonal wire on {layer} from {first} to {second}")


def read_point(words, index, last):
    # ( x y [ext] ); '*' repeats the last point's value
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise HeldError(f"point ( {' '.join(values)} ) is not read")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if last is None:
                raise HeldError("'*' in the first point of a path")
            point.append(last[axis])
        else:
            point.append(int(value))
    extension = int(values[2]) if len(values) == 3 else None
    return (point[0], point[1]), extension, end + 1


WIRE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_OPTIONS = ("USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "NONDEFAULTRULE",
               "SHIELDNET", "VOLTAGE", "FIXEDBUMP", "FREQUENCY", "SUBNET", "VPIN", "XTALK", "MUSTJOIN")


def entry_shapes(lines, tech, special):
    """Rectangles of one NETS or SPECIALNETS entry."""
    words = tokens("".join(lines))
    name = words[1]
    shapes = []
    rule = None
    index = 2
    # connections first
    while index < len(words) and words[index] not in ("+", ";"):
        index += 1
    # the rule, wherever it stands among the options
    for at in range(index, len(words) - 2):
        if words[at] == "+" and words[at + 1] == "NONDEFAULTRULE":
            rule = words[at + 2]
    layer = None
    width = 0
    taper = False
    last = None
    last_extension = None
    in_wire = False
    while index < len(words):
        word = words[index]
        if word == ";":
            break
        if word == "+":
            key = words[index + 1]
            if key in WIRE_STARTS:
                in_wire = True
                index += 2
                layer, width, taper, last, index = start_path(words, index, tech, rule, special, name)
                continue
            if special and key == "RECT":
                rect_layer = words[index + 2]
                (x1, y1), _, after = read_point(words, index + 3, None)
                (x2, y2), _, after = read_point(words, after, None)
                shapes.append((rect_layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index = after
                continue
            if special and in_wire and key in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            if key in NET_OPTIONS or (special and key in ("SHAPE", "STYLE", "WIDTH")):
                in_wire = False
                index += 2
                while index < len(words) and words[index] not in ("+", ";"):
                    index += 1
                continue
            raise HeldError(f"net {name}: option '+ {key}' is not read")
        if not in_wire:
            raise HeldError(f"net {name}: '{word}' outside wiring is not read")
        if word == "NEW":
            index += 1
            layer, width, taper, last, index = start_path(words, index, tech, rule, special, name)
            continue
        if word == "(":
            point, extension, after = read_point(words, index, last)
            if extension is None:
                extension = 0 if special else tech.extension(layer, rule, taper, width)
            if last is not None:
                shapes.append(segment(layer, last, point, width, last_extension, extension))
            last, last_extension = point, extension
            index = after
            continue
        if word == "RECT":
            # RECT ( dx1 dy1 dx2 dy2 ), relative to the last point
            if last is None or words[index + 1] != "(":
                raise HeldError(f"net {name}: RECT without a point before it")
            end = words.index(")", index + 1)
            values = [int(value) for value in words[index + 2:end]]
            if len(values) != 4:
                raise HeldError(f"net {name}: RECT with {len(values)} numbers")
            x, y = last
            shapes.append((layer, x + min(values[0], values[2]), y + min(values[1], values[3]),
                           x + max(values[0], values[2]), y + max(values[1], values[3])))
            index = end + 1
            continue
        if word == "VIRTUAL":
            point, _, after = read_point(words, index + 1, last)
            last = point
            last_extension = 0 if special else tech.extension(layer, rule, taper, width)
            index = after
            continue
        if word in ("MASK", "STYLE"):
            index += 2
            continue
        if word == "DO":
            raise HeldError(f"net {name}: via arrays (DO) are not read")
        # a via at the last point, with an optional orientation
        if last is None:
            raise HeldError(f"net {name}: via {word} before a point")
        orient = words[index + 1] if orient_given(words, index) else "N"
        turn = ORIENTS[orient]
        x, y = last
        for via_layer, x1, y1, x2, y2 in tech.via(word):
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            shapes.append((via_layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
        # the path goes on on the via's other routing layer
        routing = [shape[0] for shape in tech.via(word) if tech.layers.get(shape[0], {}).get("type") == "ROUTING"]
        others = [other for other in routing if other != layer]
        if others:
            layer = others[0]
            if not special:
                width = tech.width(layer, rule, taper)
        last_extension = 0 if special else tech.extension(layer, rule, taper, width)
        index += 2 if orient_given(words, index) else 1
        continue
    return name, shapes


def orient_given(words, index):
    return index + 1 < len(words) and words[index + 1] in ORIENTS


def start_path(words, index, tech, rule, special, name):
    layer = words[index]
    if layer not in tech.layers:
        raise HeldError(f"net {name}: layer {layer} is not in the LEF")
    index += 1
    taper = False
    width = None
    if special:
        width = int(words[index])
        index += 1
    while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK", "+"):
        if words[index] == "TAPER":
            taper = True
            index += 1
        elif words[index] == "TAPERRULE":
            raise HeldError(f"net {name}: TAPERRULE is not read")
        elif words[index] == "+" and special and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        elif words[index] == "+":
            break
        else:
            index += 2
    if not special:
        width = tech.width(layer, rule, taper)
    return layer, width, taper, None, index


# ---------------------------------------------------------------------------------
def design_shapes(design, tech, held, every_layer_nets=None):
    """Held-layer rectangles by net (special nets by 'special:NAME'), and, for the nets
    named in every_layer_nets, the rectangles on every layer."""
    by_net = {}
    all_layers = {}
    for section, prefix in (("SPECIALNETS", "special:"), ("NETS", "")):
        special = section == "SPECIALNETS"
        for kind, key, lines in design["blocks"]:
            if kind != "entry" or key[0] != section:
                continue
            name, shapes = entry_shapes(lines, tech, special)
            kept = [shape for shape in shapes if shape[0] in held]
            if kept:
                by_net[prefix + name] = kept
            if every_layer_nets is not None and not special and name in every_layer_nets:
                all_layers[name] = shapes
    return by_net, all_layers


def region(shapes, layer):
    import klayout.db as db
    result = db.Region()
    for shape_layer, x1, y1, x2, y2 in shapes:
        if shape_layer == layer:
            result.insert(db.Box(x1, y1, x2, y2))
    result.merge()
    return result


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--kit", required=True, choices=sorted(HELD_LAYERS))
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--base", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--nets", help="route_change.tcl's routed_nets.txt: their wire on each layer is reported")
    parser.add_argument("--report", help="file for the table")
    options = parser.parse_args(arguments)
    held = HELD_LAYERS[options.kit]
    try:
        import klayout.db  # noqa: F401
    except ImportError as error:
        print(f"held_layers: cannot judge: {error}", file=sys.stderr)
        return 2
    try:
        base = read_def(options.base)
        result = read_def(options.result)
        dbu = def_units(base["lines"])
        if def_units(result["lines"]) != dbu:
            raise HeldError("the two DEFs have different units")
        layers, lef_vias = read_lef(options.lef, dbu)
        for name in held:
            if name not in layers:
                raise HeldError(f"held layer {name} is not in the LEF")
        routed = []
        if options.nets:
            routed, _ = read_routed_nets(options.nets)
        techs = []
        for design in (base, result):
            vias = dict(lef_vias)
            vias.update(read_def_vias(design["lines"]))
            techs.append(Tech(layers, vias, read_rules(design["lines"])))
        base_held, base_routed = design_shapes(base, techs[0], set(held), set(routed))
        result_held, result_routed = design_shapes(result, techs[1], set(held), set(routed))
    except (OSError, SpliceError, HeldError, ValueError, IndexError) as error:
        print(f"held_layers: cannot judge: {error}", file=sys.stderr)
        return 2

    lines = [f"# held_layers.py: shapes on the held layers of {options.kit}, base {options.base} against result {options.result}"]
    faults = []
    # net by net: equal lists need no drawing; others are compared merged
    names = sorted(set(base_held) | set(result_held))
    exact = 0
    for name in names:
        before = sorted(base_held.get(name, []))
        after = sorted(result_held.get(name, []))
        if before == after:
            exact += 1
            continue
        for layer in held:
            difference = region(before, layer) ^ region(after, layer)
            if not difference.is_empty():
                box = difference.bbox()
                faults.append(f"net {name}: {layer} differs over {difference.area() / dbu / dbu:.6f} um2"
                              f" near ({box.left / dbu:.3f}, {box.bottom / dbu:.3f})")
    lines.append(f"nets_with_held_shapes base {len(base_held)} result {len(result_held)}; equal shape lists {exact};"
                 f" redrawn and compared {len(names) - exact}")
    # layer by layer, all nets together
    lines.append(f"{'layer':<10} {'shapes base':>12} {'shapes result':>14} {'area base um2':>15} {'xor um2':>10}")
    all_base = [shape for shapes in base_held.values() for shape in shapes]
    all_result = [shape for shapes in result_held.values() for shape in shapes]
    for layer in held:
        before = region(all_base, layer)
        after = region(all_result, layer)
        difference = before ^ after
        count_before = sum(1 for shape in all_base if shape[0] == layer)
        count_after = sum(1 for shape in all_result if shape[0] == layer)
        lines.append(f"{layer:<10} {count_before:>12} {count_after:>14} {before.area() / dbu / dbu:>15.3f}"
                     f" {difference.area() / dbu / dbu:>10.6f}")
        if not difference.is_empty():
            faults.append(f"layer {layer}: base and result differ over {difference.area() / dbu / dbu:.6f} um2")
    if not all_base:
        faults.append("the base has no shape on the held layers: nothing was compared")
    # the routed nets' wire by layer
    for name in routed:
        for label, shapes in (("base", base_routed.get(name, [])), ("result", result_routed.get(name, []))):
            used = sorted({shape[0] for shape in shapes})
            counts = " ".join(f"{layer}={sum(1 for shape in shapes if shape[0] == layer)}" for layer in used)
            lines.append(f"routed_net {name} {label} shapes {counts or 'none'}")
    for fault in faults:
        lines.append(f"fault {fault}")
    lines.append(f"result {'pass' if not faults else 'FAIL'}")
    text = "\n".join(lines) + "\n"
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
