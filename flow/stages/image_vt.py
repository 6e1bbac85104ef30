# Picture of a stage from its DEF with the cells coloured by Vt flavour: super-low Vt
# (SLVT, masters ending _ASAP7_75t_SL) in red, low Vt (LVT, _ASAP7_75t_L) in light grey,
# any other flavour in blue; registers, latches and clock gates framed in dark blue. A legend
# above the die gives the counts and the SLVT share (the cells of checks/slvt_share.py:
# fill, decap and tap cells are left out); a scale bar runs below the die.
# Run as: klayout -zz -r flow/stages/image_vt.py, with LYT, LEFS, DEF, IMAGE and SCALE set
# as for flow/stages/image.py. LEFS must hold the LEF of every flavour that the DEF uses:
# a cell whose master no LEF gives has no outline, and the script stops on it.
# flow/stages/image.py cannot be imported (it reads the environment and writes its
# picture when it is loaded), so the few lines that read the DEF and draw the layers are
# repeated here from it.
import os
import re

import pya

# flavour by the master's suffix, as checks/slvt_share.py reads it
CELL_NAME = re.compile(r"^\S+_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
# registers, latches and clock gates of the ASAP7 library
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF|ICG)")

# colours: fill, frame
SLVT = "#ff2020"
LVT = "#b4b4b4"
OTHER_VT = "#3b82f6"
REGISTER_FRAME = "#3060a0"

technology = pya.Technology()
technology.load(os.environ["LYT"])
options = technology.load_layout_options

# the technology file names its LEF files relative to the DEF; give them whole. Wires,
# pins and blockages are not drawn, so they are not read
config = options.lefdef_config
config.lef_files = os.environ["LEFS"].split()
config.read_lef_with_def = False
config.instance_property_name = "name"
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_routing = False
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
# one layer for each flavour and kind: (flavour, register)
GROUPS = [
    ("slvt", False, "SLVT logic", SLVT, SLVT),
    ("slvt", True, "SLVT registers", SLVT, REGISTER_FRAME),
    ("lvt", False, "LVT logic", LVT, LVT),
    ("lvt", True, "LVT registers", LVT, REGISTER_FRAME),
    ("other", False, "other Vt logic", OTHER_VT, OTHER_VT),
    ("other", True, "other Vt registers", OTHER_VT, REGISTER_FRAME),
]
group_layers = {(flavour, register): picture.layer(10 + index, 0)
                for index, (flavour, register, label, fill, frame) in enumerate(GROUPS)}
counts = {(flavour, register): 0 for flavour, register, label, fill, frame in GROUPS}

canvas.shapes(die_layer).insert(top.bbox())

# cells: the components of the DEF (the reader gives vias as cells with no name); a master
# of no ASAP7 flavour, or with no outline from the LEFs, stops the script
problems = []
for inst in top.each_inst():
    name = inst.property("name")
    if name is None:
        continue
    master = inst.cell.name
    if master.startswith(PHYSICAL):
        continue
    match = CELL_NAME.match(master)
    if not match:
        problems.append(f"{name}: master {master} is of no ASAP7 flavour")
        continue
    if inst.bbox().empty() or inst.bbox().area() == 0:
        problems.append(f"{name}: master {master} has no outline (its LEF is not in LEFS)")
        continue
    flavour = {"SL": "slvt", "L": "lvt"}.get(match.group(1), "other")
    register = bool(SEQUENTIAL.match(master))
    counts[(flavour, register)] += 1
    canvas.shapes(group_layers[(flavour, register)]).insert(inst.bbox())
if problems:
    for line in problems[:10]:
        print(f"image_vt: {line}")
    raise RuntimeError(f"image_vt: {len(problems)} cells cannot be drawn by flavour")

total = sum(counts.values())
if total == 0:
    raise RuntimeError("image_vt: the DEF has no cells")
slvt_total = counts[("slvt", False)] + counts[("slvt", True)]
share = 100.0 * slvt_total / total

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


# legend along the north edge, above the die: a swatch, a name and a count for each
# group that has cells, then the share
box = top.dbbox()
entries = [(flavour, register, label) for flavour, register, label, fill, frame in GROUPS
           if counts[(flavour, register)] or flavour != "other"]
swatch = 0.012 * box.width()
step = box.width() / (len(entries) + 1)
bottom = box.top + 0.025 * box.height()
for position, (flavour, register, label) in enumerate(entries):
    left = box.left + position * step
    canvas.shapes(group_layers[(flavour, register)]).insert(pya.DBox(left, bottom, left + swatch, bottom + swatch))
    text = f"{label} {counts[(flavour, register)]}"
    canvas.shapes(text_layer).insert(pya.DText(text, left + 1.5 * swatch, bottom + swatch / 2))
left = box.left + len(entries) * step
canvas.shapes(text_layer).insert(pya.DText(f"SLVT {share:.2f}% of {total}", left, bottom + swatch / 2))

cellview.layout().assign(picture)
cellview.cell = cellview.layout().top_cell()
show(die_layer, "#000000", 1, "#bbbbbb")
# grey first, so that red is drawn over it where cells touch
for flavour in ("lvt", "other", "slvt"):
    for register in (False, True):
        for group_flavour, group_register, label, fill, frame in GROUPS:
            if (group_flavour, group_register) == (flavour, register):
                show(group_layers[(flavour, register)], fill, 0, frame)
show(text_layer, "#dddddd", 1)

# scale bar along the south edge, below the die
scale = float(os.environ["SCALE"])
ruler = pya.Annotation()
ruler.p1 = pya.DPoint(box.left, box.bottom - 0.03 * box.height())
ruler.p2 = pya.DPoint(box.left + scale, box.bottom - 0.03 * box.height())
ruler.fmt = f"{scale:g} um"
ruler.style = pya.Annotation.StyleRuler
view.insert_annotation(ruler)

# twice image.py's width, so that a register's frame shows
view.zoom_box(box.enlarged(0.02 * box.width(), 0.08 * box.height()))
view.max_hier()
width = 1800
height = int(width * box.height() * 1.16 / (box.width() * 1.04))
view.save_image(os.environ["IMAGE"], width, height)
listing = ", ".join(f"{label} {counts[(flavour, register)]}" for flavour, register, label, fill, frame in GROUPS)
print(f"image_vt: wrote {os.environ['IMAGE']}; {total} cells ({listing}), SLVT {share:.2f}%; "
      f"colours: SLVT {SLVT}, LVT {LVT}, other Vt {OTHER_VT}, register frames {REGISTER_FRAME}")
