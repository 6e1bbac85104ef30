#!/usr/bin/env python3
"""The hand-off abstract (LEF) against the hand-off layout (GDS), and the pins of the
integration notes' pin tables against both.

  size          the LEF's SIZE (at ORIGIN 0 0) equals the die box that the GDS carries on
                the kit's DIEAREA layer, and no shape of the GDS lies outside that box;
  pins          every RECT of every LEF pin is a pin shape of the GDS's top cell on the
                same layer (the kit's pin datatype of that layer), with the same corners,
                and every pin shape of the GDS's top cell is a RECT of a LEF pin; every
                label of the GDS (the kit's label datatype) lies in a pin shape of the pin
                that it names, and every LEF pin has such a label;
  obstructions  on every routing layer that the GDS draws on (its cells included), the
                LEF's obstructions and pins of that layer cover every shape;
  pin tables    each pin of a pin table (checks/pin_table.py, included by
                doc/integration.rst) lies in the GDS and in the LEF on the layer and with
                the centre that the table gives, to the table's printed places; the tables
                hold every pin of the west and east edges of the pin order
                (checks/pin_order.py) in its order, bit 0 southmost and each east pin at its
                west pin's height; and every signal pin of the GDS lies on the edge that
                the pin order plans for it.

The layers come from the kit's KLayout technology (.lyt), or the layer map file that it
names, as the flow's GDS merge reads them: a LEF layer's drawn, pin and label datatypes.

Exit status: 0 when all agree, 1 on a difference, 2 when an input cannot be read.
"""
import argparse
import os
import re
import sys

from handoff_lef import LefError, read_lef_macro
from pin_order import bus_heights, edge_of, edge_rule

try:
    import klayout.db as db
except ImportError:  # inside KLayout itself
    import pya as db


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------------------
# the kit's layers

def layer_map(lyt_path):
    # {"drawn": {layer: (number, datatype)}, "pin": {...}, "label": {...}, "die": (n, d)}
    # from the LEF/DEF layer map of the technology, or the map file that it names
    with open(lyt_path, encoding="utf-8") as handle:
        text = handle.read()
    lefdef = re.search(r"<lefdef>(.*?)</lefdef>", text, re.DOTALL)
    if lefdef is None:
        raise InputError(f"{lyt_path}: no lefdef section")
    section = lefdef.group(1)
    map_file = re.search(r"<map-file>\s*([^<]*?)\s*</map-file>", section)
    if map_file and map_file.group(1):
        path = map_file.group(1)
        if not os.path.isabs(path):
            path = os.path.join(os.path.dirname(lyt_path), path)
        return map_file_layers(path)
    for found in re.finditer(r"<layer-map>\s*layer_map\((.*?)\)\s*</layer-map>", section, re.DOTALL):
        entries = re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", found.group(1))
        if entries:
            return layer_map_entries(entries, lyt_path)
    raise InputError(f"{lyt_path}: no layer map in the lefdef section")


def layer_map_entries(entries, what):
    layers = {"drawn": {}, "pin": {}, "label": {}, "die": None}
    for name, number, datatype in entries:
        pair = (int(number), int(datatype))
        if name == "DIEAREA":
            layers["die"] = pair
        elif name.endswith(".PIN"):
            layers["pin"][name[:-4]] = pair
        elif name.endswith(".LABEL"):
            layers["label"][name[:-6]] = pair
        elif "." not in name:
            layers["drawn"][name] = pair
    if layers["die"] is None or not layers["pin"]:
        raise InputError(f"{what}: the layer map has no DIEAREA or no pin layers")
    return layers


def map_file_layers(path):
    # lines of: layer, purposes (comma separated), GDS number, GDS datatype; NAME lines give
    # the labels of a layer's pins as LAYER/PIN
    layers = {"drawn": {}, "pin": {}, "label": {}, "die": None}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, purposes, number, datatype = words
            pair = (int(number), int(datatype))
            purposes = set(purposes.split(","))
            if name == "DIEAREA":
                layers["die"] = pair
            elif name == "NAME":
                if "/" in words[1] and words[1].split("/")[1] == "PIN":
                    layers["label"][words[1].split("/")[0]] = pair
            elif "NET" in purposes:
                layers["drawn"][name] = pair
            elif purposes <= {"PIN", "LEFPIN"} and "PIN" in purposes:
                layers["pin"].setdefault(name, pair)
    if layers["die"] is None or not layers["pin"]:
        raise InputError(f"{path}: the layer map has no DIEAREA or no pin layers")
    return layers


# ---------------------------------------------------------------------------------------
# the GDS

def read_gds(path, layers):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path}: {len(tops)} top cells")
    top = tops[0]
    gds = {"dbu": layout.dbu, "top": top.name, "die": None, "bbox": top.bbox(), "pins": [], "labels": [],
           "layout": layout, "cell": top}
    die_index = layout.find_layer(*layers["die"])
    boxes = [] if die_index is None else [shape.bbox() for shape in top.shapes(die_index).each()]
    if len(boxes) != 1:
        raise InputError(f"{path}: {len(boxes)} shapes on the die layer {layers['die']}, one expected")
    gds["die"] = boxes[0]
    for name, pair in layers["pin"].items():
        index = layout.find_layer(*pair)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                continue
            box = shape.bbox()
            rectangle = shape.is_box() or (shape.is_polygon() and shape.polygon.area() == box.area())
            gds["pins"].append((name, box, rectangle))
    for name, pair in layers["label"].items():
        index = layout.find_layer(*pair)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                text = shape.text
                gds["labels"].append((name, text.string, db.Point(text.trans.disp.x, text.trans.disp.y)))
    return gds


def to_gds(box, dbu):
    # a LEF box in um as a GDS box in database units
    return db.Box(round(box[0] / dbu), round(box[1] / dbu), round(box[2] / dbu), round(box[3] / dbu))


def micron_box(box, dbu):
    return f"({box.left * dbu:g}, {box.bottom * dbu:g}, {box.right * dbu:g}, {box.top * dbu:g})"


# ---------------------------------------------------------------------------------------
# the comparison

def compare(macro, gds, layers):
    errors = []
    notes = []
    dbu = gds["dbu"]
    die = gds["die"]

    # size: the die at the origin, and nothing outside it
    if macro["size"] is None:
        errors.append("the LEF gives no SIZE")
    else:
        lef_die = to_gds((macro["origin"][0], macro["origin"][1], macro["size"][0], macro["size"][1]), dbu)
        if lef_die != die or die.left != 0 or die.bottom != 0:
            errors.append(f"SIZE {macro['size'][0]:g} BY {macro['size'][1]:g} at the origin, the GDS's die is {micron_box(die, dbu)}")
    if not die.contains(gds["bbox"].p1) or not die.contains(gds["bbox"].p2):
        errors.append(f"the GDS's shapes reach {micron_box(gds['bbox'], dbu)}, beyond the die {micron_box(die, dbu)}")

    # pins: the same rectangles on the same layers
    lef_shapes = {}
    for name, pin in macro["pins"].items():
        for layer, box in pin["shapes"]:
            lef_shapes.setdefault((layer, to_gds(box, dbu)), []).append(name)
    gds_shapes = {}
    for layer, box, rectangle in gds["pins"]:
        if not rectangle:
            errors.append(f"GDS pin shape {micron_box(box, dbu)} on {layer} is not a rectangle")
        gds_shapes.setdefault((layer, box), 0)
        gds_shapes[(layer, box)] += 1
    for (layer, box), names in sorted(lef_shapes.items(), key=lambda item: item[1]):
        if (layer, box) not in gds_shapes:
            errors.append(f"pin {names[0]}: LEF shape {micron_box(box, dbu)} on {layer} is not a pin shape of the GDS")
        elif len(names) > 1:
            errors.append(f"pins {' '.join(names)} share the shape {micron_box(box, dbu)} on {layer}")
    for (layer, box), count in gds_shapes.items():
        if (layer, box) not in lef_shapes:
            errors.append(f"GDS pin shape {micron_box(box, dbu)} on {layer} is no shape of a LEF pin")
        if count > 1:
            errors.append(f"GDS pin shape {micron_box(box, dbu)} on {layer} is drawn {count} times")

    # labels: each in a shape of the pin that it names, and each pin labelled
    labelled = set()
    for layer, text, point in gds["labels"]:
        owners = {name for (shape_layer, box), names in lef_shapes.items() if shape_layer == layer
                  and box.contains(point) for name in names}
        if text not in macro["pins"]:
            errors.append(f"GDS label {text} on {layer} names no LEF pin")
        elif text not in owners:
            errors.append(f"GDS label {text} on {layer} at ({point.x * dbu:g}, {point.y * dbu:g}) lies in no shape of that pin")
        else:
            labelled.add(text)
    for name in sorted(set(macro["pins"]) - labelled):
        errors.append(f"pin {name}: no label of the GDS names it")

    # obstructions: every routing layer's shapes covered by the LEF's obstructions and pins
    layout, top = gds["layout"], gds["cell"]
    blocked = {}
    for layer, box in macro["obstruction_shapes"]:
        blocked.setdefault(layer, db.Region()).insert(to_gds(box, dbu))
    for (layer, box), names in lef_shapes.items():
        blocked.setdefault(layer, db.Region()).insert(box)
    used = []
    for layer in sorted(layers["pin"]):
        pair = layers["drawn"].get(layer)
        index = None if pair is None else layout.find_layer(*pair)
        if index is None or top.bbox(index).empty():
            if layer in macro["obstructions"]:
                notes.append(f"{layer} is blocked in the LEF, and the GDS draws nothing on it")
            continue
        used.append(layer)
        shapes = db.Region(top.begin_shapes_rec(index))
        uncovered = shapes - blocked.get(layer, db.Region())
        if not uncovered.is_empty():
            errors.append(f"{layer}: {uncovered.count()} shapes of the GDS, {uncovered.area() * dbu * dbu:.3f} um2, "
                          f"lie outside the LEF's obstructions and pins, such as {micron_box(uncovered.bbox(), dbu)}")
    return errors, notes, used


# ---------------------------------------------------------------------------------------
# the pin tables of the integration notes

ROW = re.compile(r"^(\d+|valid)\s+``([^`]+)``\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+``([^`]+)``\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*$")


def read_pin_table(path):
    rows = []
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = ROW.match(line.strip())
            if match:
                rows.append(match.groups())
    if not rows:
        raise InputError(f"{path}: no rows of pins")
    return rows


def places(text):
    return len(text.split(".")[1]) if "." in text else 0


def check_pin_tables(paths, macro, gds):
    errors = []
    dbu = gds["dbu"]
    # the centre and layer of each signal pin of the GDS, by the label inside its shape
    shapes_by_pin = {}
    for layer, text, point in gds["labels"]:
        for shape_layer, box, rectangle in gds["pins"]:
            if shape_layer == layer and box.contains(point):
                shapes_by_pin.setdefault(text, []).append((layer, box))
    rows = []
    for path in paths:
        rows += read_pin_table(path)
    listed = []
    for bit, west, west_layer, west_x, west_y, east, east_layer, east_x, east_y in rows:
        for name, layer, x, y in ((west, west_layer, west_x, west_y), (east, east_layer, east_x, east_y)):
            listed.append(name)
            # half the last printed place, as the table rounds
            tolerance = 0.5 * 10 ** -min(places(x), places(y)) + dbu / 2
            for view, shapes in (("GDS", shapes_by_pin.get(name, [])),
                                 ("LEF", [(shape_layer, to_gds(box, dbu)) for shape_layer, box in macro["pins"].get(name, {"shapes": []})["shapes"]])):
                if len(shapes) != 1:
                    errors.append(f"pin table: {name}: {len(shapes)} shapes in the {view}, one expected")
                    continue
                shape_layer, box = shapes[0]
                centre_x = (box.left + box.right) / 2 * dbu
                centre_y = (box.bottom + box.top) / 2 * dbu
                if shape_layer != layer:
                    errors.append(f"pin table: {name}: on {layer} in the table, on {shape_layer} in the {view}")
                if abs(centre_x - float(x)) > tolerance or abs(centre_y - float(y)) > tolerance:
                    errors.append(f"pin table: {name}: at ({x}, {y}) um in the table, centre ({centre_x:g}, {centre_y:g}) in the {view}")

    # the tables hold the west and east pins of the pin order, in its order
    signal = [name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    sides = sorted(name for name in signal if edge_rule(name) in ("west", "east"))
    if sorted(listed) != sides:
        missing = sorted(set(sides) - set(listed))
        extra = sorted(set(listed) - set(sides))
        errors.append(f"pin table: the tables list {len(listed)} pins, the pin order puts {len(sides)} on the west "
                      f"and east edges (missing {' '.join(missing[:5]) or 'none'}, extra {' '.join(extra[:5]) or 'none'})")
    for index, row in enumerate(rows):
        wanted = ("valid", "pt_in_valid", "pt_out_valid") if index == len(rows) - 1 else \
            (str(index), f"pt_in_data[{index}]", f"pt_out_data[{index}]")
        if (row[0], row[1], row[5]) != wanted:
            errors.append(f"pin table: row {index} is {row[0]} {row[1]} {row[5]}, the pin order wants {' '.join(wanted)}")
            break

    # the pin order's own rules on the GDS: edges, bit 0 southmost, east at west's height
    die = (gds["die"].left, gds["die"].bottom, gds["die"].right, gds["die"].top)
    centres = {}
    for name in signal:
        shapes = shapes_by_pin.get(name, [])
        if not shapes:
            continue
        box = shapes[0][1]
        centres[name] = ((box.left + box.right) / 2, (box.bottom + box.top) / 2)
        found = edge_of((box.left, box.bottom, box.right, box.top), die)
        if found != edge_rule(name):
            errors.append(f"pin order: {name} lies on the {found or 'no single'} edge of the GDS, planned {edge_rule(name)}")
    west, west_valid = bus_heights(centres, "pt_in")
    east, east_valid = bus_heights(centres, "pt_out")
    order = [west[bit] for bit in sorted(west)] + ([west_valid] if west_valid is not None else [])
    if any(upper <= lower for lower, upper in zip(order, order[1:])):
        errors.append("pin order: in the GDS, pt_in_data[0] is not southmost with each bit above the last and valid northmost")
    if east != west or east_valid != west_valid:
        errors.append("pin order: in the GDS, the east pins are not at the heights of their west pins")
    return errors, len(listed)


def main(arguments):
    parser = argparse.ArgumentParser(description="the hand-off LEF against the hand-off GDS, and the pin tables against both")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, which names its layer map")
    parser.add_argument("--pin-table", action="append", default=[], help="a pin table of the integration notes")
    parser.add_argument("--macro", default="dsp_core")
    options = parser.parse_args(arguments)
    try:
        layers = layer_map(options.lyt)
        macro = read_lef_macro(options.lef, options.macro)
        gds = read_gds(options.gds, layers)
    except (InputError, LefError, OSError, ValueError, IndexError, RuntimeError) as error:
        print(f"handoff gds: cannot read the views: {error}")
        return 2
    try:
        errors, notes, used = compare(macro, gds, layers)
        table_errors, listed = check_pin_tables(options.pin_table, macro, gds) if options.pin_table else ([], 0)
    except (InputError, OSError) as error:
        print(f"handoff gds: cannot read the views: {error}")
        return 2
    errors += table_errors
    for error in errors[:50]:
        print(f"handoff gds: {error}")
    if len(errors) > 50:
        print(f"handoff gds: and {len(errors) - 50} more")
    for note in notes:
        print(f"handoff gds: note: {note}")
    die = gds["die"]
    shapes = sum(len(pin["shapes"]) for pin in macro["pins"].values())
    print(f"handoff gds: die {die.width() * gds['dbu']:g} by {die.height() * gds['dbu']:g} um, "
          f"{len(macro['pins'])} LEF pins with {shapes} shapes, {len(gds['pins'])} GDS pin shapes, "
          f"{len(gds['labels'])} labels; routing layers drawn in the GDS: {' '.join(used)}; "
          f"LEF obstructions on {' '.join(sorted(macro['obstructions']))}; "
          f"{listed} pins of the pin tables placed")
    if errors:
        print(f"handoff gds: FAIL, {len(errors)} differences")
        return 1
    print("handoff gds: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
