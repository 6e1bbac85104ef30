import re


class DefError(Exception):
    pass


def tokens_of(text):
    # comments run from '#' to the end of the line
    text = re.sub(r"#[^\n]*", " ", text)
    text = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ")
    return text.split()


def statements_of(words):
    statement = []
    for word in words:
        if word == ";":
            yield statement
            statement = []
        else:
            statement.append(word)
    # the closing END lines have no semicolon
    if statement:
        yield statement


def unescape(name):
    return name.replace("\\", "")


def number(word, what):
    try:
        return float(word)
    except ValueError:
        raise DefError(f"expected a number for {what}, found '{word}'") from None


def points_of(words):
    # ( x y ) groups; a '*' repeats the previous coordinate
    points = []
    index = 0
    while index < len(words):
        if words[index] != "(":
            index += 1
            continue
        end = words.index(")", index)
        values = words[index + 1:end]
        point = []
        for axis, value in enumerate(values[:2]):
            if value == "*":
                point.append(points[-1][axis])
            else:
                point.append(number(value, "a point"))
        points.append(tuple(point))
        index = end + 1
    return points


def transform(offset_x, offset_y, orient):
    # rotation of a pin shape's offset by the pin's orientation
    table = {
        "N": (offset_x, offset_y),
        "S": (-offset_x, -offset_y),
        "W": (-offset_y, offset_x),
        "E": (offset_y, -offset_x),
        "FN": (-offset_x, offset_y),
        "FS": (offset_x, -offset_y),
        "FW": (offset_y, offset_x),
        "FE": (-offset_y, -offset_x),
    }
    if orient not in table:
        raise DefError(f"unknown orientation {orient}")
    return table[orient]


def read_pin(words):
    pin = {"name": unescape(words[1]), "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "NET":
                pin["net"] = unescape(words[index + 2])
            elif key == "DIRECTION":
                pin["direction"] = words[index + 2]
            elif key == "USE":
                pin["use"] = words[index + 2]
            elif key == "PORT":
                port = {"layer": None, "rect": None, "place": None}
                pin["ports"].append(port)
            elif key == "LAYER":
                if port is None:
                    port = {"layer": None, "rect": None, "place": None}
                    pin["ports"].append(port)
                port["layer"] = words[index + 2]
                corners = points_of(words[index + 3:])[:2]
                if len(corners) != 2:
                    raise DefError(f"pin {pin['name']}: a layer shape needs two corners")
                port["rect"] = corners
            elif key in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"layer": None, "rect": None, "place": None}
                    pin["ports"].append(port)
                place = points_of(words[index + 2:index + 6])
                orient = words[index + 6]
                port["place"] = (place[0][0], place[0][1], orient)
        index += 1
    return pin


def pin_box(pin):
    # box (x1, y1, x2, y2) of the first placed shape, in database units
    for port in pin["ports"]:
        if port["rect"] is None or port["place"] is None:
            continue
        x, y, orient = port["place"]
        corners = [transform(cx, cy, orient) for cx, cy in port["rect"]]
        xs = [x + cx for cx, cy in corners]
        ys = [y + cy for cx, cy in corners]
        return (min(xs), min(ys), max(xs), max(ys))
    return None


WIRE_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW")


def read_net(words):
    # layers of the net's wires and rectangles, and the names of its vias
    net = {"name": unescape(words[1]), "use": "SIGNAL", "layers": set(), "vias": set(), "routed": False}
    index = 2
    in_wiring = False
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            in_wiring = key in WIRE_KEYWORDS
            if key == "USE":
                net["use"] = words[index + 2]
            if in_wiring:
                net["routed"] = True
                net["layers"].add(words[index + 2])
                index += 3
                continue
            index += 2
            continue
        if in_wiring and word == "NEW":
            net["layers"].add(words[index + 1])
            index += 2
            continue
        # a patch after a point is on the layer already named; a rectangle that
        # stands alone names its layer
        if in_wiring and word == "RECT":
            if words[index + 1] != "(":
                net["layers"].add(words[index + 1])
            index += 2
            continue
        if in_wiring and word == ")" and index + 1 < len(words):
            following = words[index + 1]
            if following not in ("(", "+", "NEW", "RECT", "VIRTUAL", "MASK") and not following.startswith("+"):
                net["vias"].add(following)
        index += 1
    return net


def read_def(path):
    with open(path, encoding="utf-8", errors="strict") as handle:
        words = tokens_of(handle.read())

    design = {"units": None, "diearea": None, "rows": [], "components": [], "pins": [], "nets": []}
    section = None
    ended = False
    for statement in statements_of(words):
        if not statement:
            continue
        head = statement[0]

        # sections
        while statement[:1] == ["END"]:
            if len(statement) < 2:
                raise DefError("END without a name")
            if statement[1] == section:
                section = None
            elif statement[1] == "DESIGN":
                ended = True
            else:
                raise DefError(f"END {statement[1]} inside {section}")
            statement = statement[2:]
        if not statement:
            continue
        if ended:
            raise DefError("text after END DESIGN")
        head = statement[0]
        if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES",
                    "REGIONS", "GROUPS", "NONDEFAULTRULES", "FILLS", "SCANCHAINS",
                    "PROPERTYDEFINITIONS", "STYLES", "PINPROPERTIES"):
            section = head
            continue
        if section == "PROPERTYDEFINITIONS" or section == "NONDEFAULTRULES":
            continue

        # header
        if section is None:
            if head == "UNITS":
                design["units"] = number(statement[3], "the units")
            elif head == "DIEAREA":
                design["diearea"] = points_of(statement[1:])
            elif head == "ROW":
                design["rows"].append({
                    "name": statement[1],
                    "site": statement[2],
                    "x": number(statement[3], "a row"),
                    "y": number(statement[4], "a row"),
                    "orient": statement[5],
                    "count_x": int(number(statement[7], "a row")) if len(statement) > 7 and statement[6] == "DO" else 1,
                    "count_y": int(number(statement[9], "a row")) if len(statement) > 9 and statement[6] == "DO" else 1,
                    "step_x": number(statement[11], "a row") if len(statement) > 11 and statement[10] == "STEP" else 0.0,
                })
            continue

        # section entries
        if head == "-" and len(statement) < 2:
            raise DefError("an entry has no name")
        if section == "COMPONENTS" and head == "-":
            component = {"name": unescape(statement[1]), "macro": statement[2], "status": None, "place": None}
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = points_of(statement[index + 1:index + 5])
                    component["status"] = word
                    component["place"] = (place[0][0], place[0][1], statement[index + 5])
                elif word == "UNPLACED":
                    component["status"] = word
            design["components"].append(component)
        elif section == "PINS" and head == "-":
            design["pins"].append(read_pin(statement))
        elif section == "NETS" and head == "-":
            design["nets"].append(read_net(statement))

    if not ended:
        raise DefError("no END DESIGN: the file is cut short")
    if design["units"] is None:
        raise DefError("no UNITS DISTANCE MICRONS line")
    if not design["diearea"]:
        raise DefError("no DIEAREA")
    return design


def die_box(design):
    # a polygon of more than four corners fails
    corners = design["diearea"]
    xs = sorted({x for x, y in corners})
    ys = sorted({y for x, y in corners})
    if len(corners) == 2 or (len(corners) == 4 and len(xs) == 2 and len(ys) == 2):
        return (xs[0], ys[0], xs[-1], ys[-1])
    raise DefError(f"the die is not a rectangle: {len(corners)} corners")
