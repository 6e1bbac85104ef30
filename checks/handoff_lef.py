import argparse
import sys

from def_file import DefError, number, points_of, statements_of, tokens_of, transform, unescape


class LefError(Exception):
    pass


def pin_shapes(words):
    # every shape of a DEF pin, as (layer, box in database units); the place that ends a
    # port moves all the shapes of that port
    name = unescape(words[1])
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
    pending = []
    index = 2
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            index += 1
            continue
        key = words[index + 1]
        if key == "DIRECTION":
            pin["direction"] = words[index + 2]
        elif key == "USE":
            pin["use"] = words[index + 2]
        elif key == "PORT":
            pending = []
        elif key == "LAYER":
            corners = points_of(words[index + 3:index + 11])[:2]
            if len(corners) != 2:
                raise DefError(f"pin {name}: a layer shape needs two corners")
            pending.append((words[index + 2], corners))
        elif key in ("PLACED", "FIXED", "COVER"):
            place = points_of(words[index + 2:index + 6])[0]
            orient = words[index + 6]
            for layer, corners in pending:
                moved = [transform(x, y, orient) for x, y in corners]
                xs = [place[0] + x for x, y in moved]
                ys = [place[1] + y for x, y in moved]
                pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            pending = []
        index += 1
    if pending:
        raise DefError(f"pin {name}: a shape without a place")
    return pin


def read_def_pins(path):
    # the header and the PINS section only: the rest of a routed DEF is not needed
    text = []
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            text.append(line)
            if line.strip() == "END PINS":
                break
        else:
            raise DefError(f"{path}: no END PINS")
    design = {"units": None, "die": None, "pins": {}}
    in_pins = False
    for statement in statements_of(tokens_of("".join(text))):
        # an END line has no semicolon and comes joined to the next statement
        while statement[:1] == ["END"]:
            in_pins = False
            statement = statement[2:]
        if not statement:
            continue
        if statement[0] == "UNITS":
            design["units"] = number(statement[3], "the units")
        elif statement[0] == "DIEAREA":
            corners = points_of(statement[1:])
            if len(corners) != 2:
                raise DefError("the die is not given as two corners")
            design["die"] = (corners[0][0], corners[0][1], corners[1][0], corners[1][1])
        elif statement[0] == "PINS":
            in_pins = True
        elif in_pins and statement[0] == "-":
            pin = pin_shapes(statement)
            design["pins"][pin["name"]] = pin
    if design["units"] is None or design["die"] is None:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    if not design["pins"]:
        raise DefError(f"{path}: no pins")
    return design


def read_lef_macro(path, macro_name):
    # size, origin, pins with their shapes in microns, and the layers and shapes of the
    # obstructions of one macro.
    # MACRO, PIN, PORT, OBS and END lines have no semicolon, so each comes joined to the
    # statement after it and is taken off its front
    with open(path, encoding="utf-8") as handle:
        statements = list(statements_of(tokens_of(handle.read())))
    macro = None
    pin = None
    layer = None
    in_obs = False
    for statement in statements:
        while statement:
            head = statement[0]
            if head == "END":
                name = statement[1] if len(statement) > 1 else None
                if pin is not None and name == pin["name"]:
                    pin = None
                    statement = statement[2:]
                elif macro is not None and name == macro_name:
                    return macro
                elif name in ("LIBRARY", "UNITS") or (name is not None and macro is None and name != "END"):
                    statement = statement[2:]
                else:
                    in_obs = False
                    layer = None
                    statement = statement[1:]
            elif head == "MACRO" and len(statement) > 1:
                if statement[1] == macro_name:
                    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": set(),
                             "obstruction_shapes": []}
                statement = statement[2:]
            elif head == "PIN" and macro is not None and len(statement) > 1:
                pin = {"name": unescape(statement[1]), "direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][pin["name"]] = pin
                statement = statement[2:]
            elif head == "PORT" and macro is not None:
                layer = None
                statement = statement[1:]
            elif head == "OBS" and macro is not None:
                in_obs = True
                layer = None
                statement = statement[1:]
            else:
                break
        if not statement or macro is None:
            continue
        head = statement[0]
        if head == "SIZE":
            macro["size"] = (float(statement[1]), float(statement[3]))
        elif head == "ORIGIN":
            macro["origin"] = (float(statement[1]), float(statement[2]))
        elif head == "DIRECTION" and pin is not None:
            pin["direction"] = statement[1]
        elif head == "USE" and pin is not None:
            pin["use"] = statement[1]
        elif head == "LAYER":
            layer = statement[1]
            if in_obs:
                macro["obstructions"].add(layer)
        elif head == "RECT":
            values = [float(word) for word in statement[1:] if word != "MASK"][-4:]
            if layer is None or len(values) != 4:
                raise LefError(f"{path}: a RECT without a layer or four numbers")
            box = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))
            if pin is not None and not in_obs:
                pin["shapes"].append((layer, box))
            elif in_obs:
                macro["obstruction_shapes"].append((layer, box))
    if macro is None:
        raise LefError(f"{path}: no MACRO {macro_name}")
    raise LefError(f"{path}: MACRO {macro_name} has no END")


def covered(box, shapes, layer, tolerance):
    for other_layer, other in shapes:
        if other_layer != layer:
            continue
        if (other[0] <= box[0] + tolerance and other[1] <= box[1] + tolerance
                and other[2] >= box[2] - tolerance and other[3] >= box[3] - tolerance):
            return True
    return False


def compare(design, macro):
    errors = []
    units = design["units"]
    tolerance = 0.5 / units
    x0, y0, x1, y1 = design["die"]
    width = (x1 - x0) / units
    height = (y1 - y0) / units

    # size and origin
    if macro["size"] is None:
        errors.append("the LEF gives no SIZE")
    elif abs(macro["size"][0] - width) > tolerance or abs(macro["size"][1] - height) > tolerance:
        errors.append(f"SIZE {macro['size'][0]} BY {macro['size'][1]}, the die is {width} by {height} um")
    if abs(macro["origin"][0]) > tolerance or abs(macro["origin"][1]) > tolerance:
        errors.append(f"ORIGIN {macro['origin']}, expected 0 0")

    # the same pins, with the same direction and use
    missing = sorted(set(design["pins"]) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(design["pins"]))
    for name in missing:
        errors.append(f"pin {name} of the DEF is not in the LEF")
    for name in extra:
        errors.append(f"pin {name} of the LEF is not in the DEF")

    # every shape of a DEF pin, on its layer, inside a shape of the LEF pin; every shape of
    # a LEF pin inside the die
    shapes = 0
    for name, pin in design["pins"].items():
        if name not in macro["pins"]:
            continue
        lef_pin = macro["pins"][name]
        if pin["direction"] != lef_pin["direction"]:
            errors.append(f"pin {name}: direction {lef_pin['direction']} in the LEF, {pin['direction']} in the DEF")
        if pin["use"] != lef_pin["use"]:
            errors.append(f"pin {name}: use {lef_pin['use']} in the LEF, {pin['use']} in the DEF")
        if not pin["shapes"]:
            errors.append(f"pin {name}: no shape in the DEF")
        for layer, box in pin["shapes"]:
            shapes += 1
            microns = ((box[0] - x0) / units, (box[1] - y0) / units, (box[2] - x0) / units, (box[3] - y0) / units)
            if not covered(microns, lef_pin["shapes"], layer, tolerance):
                errors.append(f"pin {name}: DEF shape {microns} on {layer} is not in the LEF")
        for layer, box in lef_pin["shapes"]:
            if box[0] < -tolerance or box[1] < -tolerance or box[2] > width + tolerance or box[3] > height + tolerance:
                errors.append(f"pin {name}: LEF shape {box} on {layer} lies outside the die")

    if not macro["obstructions"]:
        errors.append("the LEF has no obstructions")
    return errors, shapes


def main():
    parser = argparse.ArgumentParser(description="a macro's LEF abstract against the DEF that it was written from")
    parser.add_argument("def_path")
    parser.add_argument("lef_path")
    parser.add_argument("--macro", default="dsp_core")
    arguments = parser.parse_args()
    try:
        design = read_def_pins(arguments.def_path)
        macro = read_lef_macro(arguments.lef_path, arguments.macro)
    except (DefError, LefError, OSError, ValueError, IndexError) as error:
        print(f"handoff lef: FAIL: {error}")
        return 1
    errors, shapes = compare(design, macro)
    for error in errors[:50]:
        print(f"handoff lef: {error}")
    if len(errors) > 50:
        print(f"handoff lef: and {len(errors) - 50} more")
    size = macro["size"]
    print(f"handoff lef: size {size[0] if size else '-'} by {size[1] if size else '-'} um, "
          f"{len(macro['pins'])} pins in the LEF, {len(design['pins'])} in the DEF, "
          f"{shapes} DEF pin shapes compared, obstructions on {' '.join(sorted(macro['obstructions']))}")
    if errors:
        print(f"handoff lef: FAIL, {len(errors)} differences")
        return 1
    print("handoff lef: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
