# Picture of a release 1.3 layout from its DEF with the spare cells marked: every other
# cell in dark grey, spare gates in orange, spare flops in magenta, spare ties in yellow,
# antenna diodes in cyan, the revision ties (u_cfg_core.u_rev_*) in green; a legend above
# the die gives the counts; a scale bar runs below it. With NETS set to a file of net
# names (one a line), the wiring of those nets is drawn in white over the cells: the
# nets that a metal-only change rewired.
# Run as: klayout -zz -r r13/flow/image_spares.py, with LYT, LEFS, DEF, IMAGE and SCALE set
# as for flow/stages/image.py, and NETS optionally. flow/stages/image.py cannot be
# imported (it reads the environment and writes its picture when it is loaded), so the
# few lines that read the DEF and draw the layers are repeated here from it.
import os
import re

import pya

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|sg13g2_fill|sg13g2_decap)")
GROUPS = [
    ("gate", re.compile(r"^spare_.*_gate\d+$"), "spare gates", "#ff9020"),
    ("flop", re.compile(r"^spare_.*_flop\d+$"), "spare flops", "#ff30ff"),
    ("tie", re.compile(r"^spare_.*_tie\d+$"), "spare ties", "#ffff30"),
    ("diode", re.compile(r"^spare_.*_diode\d+$"), "antenna diodes", "#30ffff"),
    ("rev", re.compile(r"^u_cfg_core\.u_rev_\d\.u_tie_(hi|lo)$"), "revision ties", "#30ff30"),
]
OTHER = "#505050"
WIRE = "#ffffff"

net_names = set()
if os.environ.get("NETS"):
    with open(os.environ["NETS"]) as handle:
        for line in handle:
            # a name a line, or "net NAME" as route_change.tcl's routed_nets.txt has it
            words = line.split()
            if words and not words[0].startswith("#"):
                net_names.add(words[-1].replace("\\", ""))

technology = pya.Technology()
technology.load(os.environ["LYT"])
options = technology.load_layout_options

# the technology file names its LEF files relative to the DEF; give them whole. Wiring
# is read only when nets are to be drawn, with each shape's net as a property
config = options.lefdef_config
config.lef_files = os.environ["LEFS"].split()
config.read_lef_with_def = False
config.instance_property_name = "name"
config.net_property_name = "net"
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_routing = bool(net_names)
config.produce_special_routing = False
config.produce_pins = False
config.produce_obstructions = False
config.produce_blockages = False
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
text_layer = picture.layer(40, 0)
other_layer = picture.layer(2, 0)
wire_layer = picture.layer(50, 0)
group_layers = {key: picture.layer(10 + index, 0) for index, (key, pattern, label, colour) in enumerate(GROUPS)}
counts = {key: 0 for key, pattern, label, colour in GROUPS}
others = 0

canvas.shapes(die_layer).insert(top.bbox())
for inst in top.each_inst():
    name = inst.property("name")
    if name is None:
        continue
    name = name.replace("\\", "")
    if PHYSICAL.match(inst.cell.name):
        continue
    for key, pattern, label, colour in GROUPS:
        if pattern.match(name):
            counts[key] += 1
            canvas.shapes(group_layers[key]).insert(inst.bbox())
            break
    else:
        others += 1
        canvas.shapes(other_layer).insert(inst.bbox())

# the wiring of the named nets, from every layer of the top cell
wires = 0
found = set()
if net_names:
    for layer_index in source.layer_indexes():
        for shape in top.shapes(layer_index).each():
            net = shape.property("net")
            if net is None:
                continue
            net = str(net).replace("\\", "")
            if net in net_names and not shape.is_text():
                canvas.shapes(wire_layer).insert(shape.bbox())
                found.add(net)
                wires += 1
    # a net left with one pin and no wire (a tie that lost its only load) has nothing to
    # draw: it is named in the output, not drawn
    missing = net_names - found
    for net in sorted(missing):
        print(f"image_spares: net {net} has no wiring in the DEF")

if sum(counts.values()) == 0:
    raise RuntimeError("image_spares: the DEF has no spare cell and no revision tie")

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview_index = index
cellview = view.cellview(index)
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


# legend along the north edge, above the die
box = top.dbbox()
entries = [(key, label) for key, pattern, label, colour in GROUPS if counts[key]]
swatch = 0.012 * box.width()
step = box.width() / (len(entries) + (2 if net_names else 1))
bottom = box.top + 0.025 * box.height()
for position, (key, label) in enumerate(entries):
    left = box.left + position * step
    canvas.shapes(group_layers[key]).insert(pya.DBox(left, bottom, left + swatch, bottom + swatch))
    canvas.shapes(text_layer).insert(pya.DText(f"{label} {counts[key]}", left + 1.5 * swatch, bottom + swatch / 2))
left = box.left + len(entries) * step
canvas.shapes(other_layer).insert(pya.DBox(left, bottom, left + swatch, bottom + swatch))
canvas.shapes(text_layer).insert(pya.DText(f"other cells {others}", left + 1.5 * swatch, bottom + swatch / 2))
if net_names:
    left += step
    canvas.shapes(wire_layer).insert(pya.DBox(left, bottom, left + swatch, bottom + swatch))
    canvas.shapes(text_layer).insert(pya.DText(f"rewired nets {len(found)} of {len(net_names)}", left + 1.5 * swatch, bottom + swatch / 2))

cellview.layout().assign(picture)
cellview.cell = cellview.layout().top_cell()
show(die_layer, "#000000", 1, "#bbbbbb")
show(other_layer, OTHER, 0)
for key, pattern, label, colour in GROUPS:
    show(group_layers[key], colour, 0)
show(wire_layer, WIRE, 0)
show(text_layer, "#dddddd", 1)

scale = float(os.environ["SCALE"])
ruler = pya.Annotation()
ruler.p1 = pya.DPoint(box.left, box.bottom - 0.03 * box.height())
ruler.p2 = pya.DPoint(box.left + scale, box.bottom - 0.03 * box.height())
ruler.fmt = f"{scale:g} um"
ruler.style = pya.Annotation.StyleRuler
view.insert_annotation(ruler)

view.zoom_box(box.enlarged(0.02 * box.width(), 0.08 * box.height()))
view.max_hier()
width = 1800
height = int(width * box.height() * 1.16 / (box.width() * 1.04))
view.save_image(os.environ["IMAGE"], width, height)
listing = ", ".join(f"{label} {counts[key]}" for key, pattern, label, colour in GROUPS)
print(f"image_spares: wrote {os.environ['IMAGE']}; {listing}, other cells {others}, "
      f"{wires} wire shapes of {len(found)} nets")
