# Picture of a stage from its DEF: the registers of each unit in a colour of their own,
# the other cells in grey, the wires of the pass-through bus, and a scale bar.
# Run as: klayout -zz -r flow/stages/image.py, with LYT, LEFS, DEF, IMAGE and SCALE set.
import os
import re

import pya

# units by the names that the flat netlist keeps, in the order of the floorplan's groups
UNITS = [
    ("pass-through", r"u_pass[./]", "#ffffff"),
    ("load/store", r"u_cl[01][./](u_lsu|ex1_lsu_)", "#3b82f6"),
    ("execution", r"u_cl[01][./](u_alu|alu_|u_shf|shf_|u_mac|ex2_|ex3_|u_gate_ex)", "#ef4444"),
    ("register file", r"u_cl[01][./]", "#22c55e"),
    ("input buffer", r"u_buf[01][./]", "#eab308"),
    ("middle column", r"(u_control|u_cfg|u_cfg_core)[./]", "#a855f7"),
]
BUFFER = r"^(BUF|INV|HB)|^sg13g2_(buf|inv|dlygate)"


# nets of the sample bus: the ports' nets and the nets into the data pins of the
# pass-through flops, each followed back through the buffers and inverters that drive it
def bus_nets(def_path):
    with open(def_path, encoding="utf-8") as handle:
        text = handle.read().replace("\\", "")
    components = text.split("\nCOMPONENTS", 1)[1].split("\nEND COMPONENTS", 1)[0]
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components, re.M))
    nets_text = text.split("\nNETS", 1)[1].split("\nEND NETS", 1)[0]
    pins_of = {}
    net_of = {}
    for name, body in re.findall(r"^\s*- (\S+)((?:\s*\( [^)]* \))*)", nets_text, re.M):
        pins = re.findall(r"\( (\S+) (\S+) \)", body)
        pins_of[name] = pins
        for pin in pins:
            net_of[pin] = name
    found = {name for name in pins_of if re.match(r"pt_(in|out)_", name)}
    found |= {name for name, pins in pins_of.items() for inst, pin in pins if inst.startswith("u_pass") and pin == "D"}
    queue = list(found)
    while queue:
        name = queue.pop()
        for inst, pin in pins_of[name]:
            if pin in ("Y", "X") and re.match(BUFFER, masters.get(inst, "")):
                source = net_of.get((inst, "A"))
                if source and source not in found:
                    found.add(source)
                    queue.append(source)
    return found

technology = pya.Technology()
technology.load(os.environ["LYT"])
options = technology.load_layout_options

# the technology file names its LEF files relative to the DEF; give them whole
config = options.lefdef_config
config.lef_files = os.environ["LEFS"].split()
config.read_lef_with_def = False
config.instance_property_name = "name"
config.macro_resolution_mode = 1
config.produce_net_names = True
config.net_property_name = "net"
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
if config.map_file and not os.path.isabs(config.map_file):
    config.map_file = os.path.join(os.path.dirname(os.environ["LYT"]), config.map_file)
options.lefdef_config = config

source = pya.Layout()
source.read(os.environ["DEF"], options)
top = source.top_cell()

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
die_layer = picture.layer(1, 0)
cell_layer = picture.layer(2, 0)
unit_layers = [picture.layer(10 + index, 0) for index in range(len(UNITS))]
bus_layer = picture.layer(30, 0)

canvas.shapes(die_layer).insert(top.bbox())

# cells: a register takes the colour of the first unit whose pattern fits its name;
# fill, decap and tap cells are left out
for inst in top.each_inst():
    name = inst.property("name")
    if name is None or re.match(r"(FILLER|TAP|PHY)_", name):
        continue
    layer = cell_layer
    for index, (unit, pattern, colour) in enumerate(UNITS):
        if re.match(pattern, name):
            layer = unit_layers[index]
            break
    canvas.shapes(layer).insert(inst.bbox())

# wires and pins of the bus, on every layer
bus = bus_nets(os.environ["DEF"])
for layer_index in source.layer_indexes():
    for shape in top.shapes(layer_index).each():
        net = shape.property("net")
        if net is not None and str(net) in bus and not shape.is_text():
            canvas.shapes(bus_layer).insert(shape.polygon)

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview_index = index
cellview = view.cellview(index)
cellview.layout().assign(picture)
cellview.cell = cellview.layout().top_cell()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", str(0.02 * top.dbbox().height()))
view.set_config("text-color", "#dddddd")


def show(layer, colour, dither, frame=None):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source_cellview = index
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int((frame or colour)[1:], 16)
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)


show(die_layer, "#000000", 1, "#bbbbbb")
show(cell_layer, "#555555", 0)
for layer, (unit, pattern, colour) in zip(unit_layers, UNITS):
    show(layer, colour, 0)
show(bus_layer, "#00e5ff", 5)

# legend along the north edge, above the die: a swatch and a name for each colour
box = top.dbbox()
text_layer = picture.layer(40, 0)
swatch = 0.012 * box.width()
step = box.width() / (len(UNITS) + 1)
entries = [(layer, unit) for layer, (unit, pattern, colour) in zip(unit_layers, UNITS)] + [(bus_layer, "bus wires")]
for position, (layer, label) in enumerate(entries):
    left = box.left + position * step
    bottom = box.top + 0.025 * box.height()
    canvas.shapes(layer).insert(pya.DBox(left, bottom, left + swatch, bottom + swatch))
    canvas.shapes(text_layer).insert(pya.DText(label, left + 1.5 * swatch, bottom + swatch / 2))
cellview.layout().assign(picture)
cellview.cell = cellview.layout().top_cell()
show(text_layer, "#dddddd", 1)

# scale bar along the south edge, below the die
scale = float(os.environ["SCALE"])
ruler = pya.Annotation()
ruler.p1 = pya.DPoint(box.left, box.bottom - 0.03 * box.height())
ruler.p2 = pya.DPoint(box.left + scale, box.bottom - 0.03 * box.height())
ruler.fmt = f"{scale:g} um"
ruler.style = pya.Annotation.StyleRuler
view.insert_annotation(ruler)

view.zoom_box(box.enlarged(0.02 * box.width(), 0.08 * box.height()))
view.max_hier()
width = 900
height = int(width * box.height() * 1.16 / (box.width() * 1.04))
view.save_image(os.environ["IMAGE"], width, height)
print(f"image: wrote {os.environ['IMAGE']}; colours: " + ", ".join(f"{unit} {colour}" for unit, pattern, colour in UNITS) + ", bus wires #00e5ff")
