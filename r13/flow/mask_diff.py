# The masks that a metal-only change altered: the change's GDS against the base's, layer
# by layer (GDS layer and datatype), each flattened and compared by XOR. Writes a table of
# every layer of either GDS with its shape counts and the area of its XOR, names each
# layer from the kit's layer map (by number where the map has none: the cells' own
# layers), and fails (exit 1) when a layer outside ALLOWED differs or when either GDS
# cannot be read.
# Run as: klayout -zz -r r13/flow/mask_diff.py, with
#   BASE, RESULT   the base's and the change's GDS
#   MAP            the kit's layer map: an ASAP7 .lyt (its LEF/DEF layer_map) or an IHP
#                  .map file (name, purposes, layer, datatype a line)
#   ALLOWED        names of the layers the change may alter, separated by spaces; a
#                  name stands for every datatype that the map gives it
#   REPORT         the table to write
import os
import re
import sys

import pya


def read_names(path):
    """(layer, datatype) -> name, from a .lyt's layer_map or a .map file."""
    names = {}
    text = open(path).read()
    if path.endswith(".lyt"):
        for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text):
            names[(int(layer), int(datatype))] = name.strip()
    else:
        for line in text.splitlines():
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, purposes, layer, datatype = words
            names[(int(layer), int(datatype))] = f"{name}.{purposes}" if purposes not in ("NET,SPNET,PIN,LEFPIN,VIA", "VIA") else name
    if not names:
        raise RuntimeError(f"mask_diff: no layer names read from {path}")
    return names


def layer_regions(layout):
    """(layer, datatype) -> flattened region of the top cell."""
    top = layout.top_cell()
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = pya.Region(top.begin_shapes_rec(index))
        region.merge()
        regions[(info.layer, info.datatype)] = region
    return regions


base = pya.Layout()
base.read(os.environ["BASE"])
result = pya.Layout()
result.read(os.environ["RESULT"])
if abs(base.dbu - result.dbu) > 1e-12:
    raise RuntimeError(f"mask_diff: database units differ, {base.dbu} and {result.dbu}")
names = read_names(os.environ["MAP"])
allowed_names = set(os.environ.get("ALLOWED", "").split())

base_regions = layer_regions(base)
result_regions = layer_regions(result)
faults = []
rows = []
for key in sorted(set(base_regions) | set(result_regions)):
    # the cells' own layers (wells, implants, diffusion, poly) have no name in the LEF/DEF
    # layer map: they are named by number, and fail like any layer if they differ
    name = names.get(key, f"gds{key[0]}/{key[1]}")
    old = base_regions.get(key, pya.Region())
    new = result_regions.get(key, pya.Region())
    xor = old ^ new
    area = xor.area() * base.dbu * base.dbu
    changed = not xor.is_empty()
    stem = name.split(".")[0]
    if changed and stem not in allowed_names and name not in allowed_names:
        faults.append(f"layer {name} ({key[0]}/{key[1]}) differs, {area:.6f} um2 of XOR, and is not among the layers the change may alter")
    rows.append((name, key, old.count(), new.count(), area, changed))

with open(os.environ["REPORT"], "w") as handle:
    handle.write(f"# mask_diff.py: {os.environ['RESULT']} against {os.environ['BASE']}\n")
    handle.write(f"# layers the change may alter: {' '.join(sorted(allowed_names))}\n")
    handle.write(f"{'layer':<22} {'gds':>8} {'shapes base':>12} {'shapes change':>14} {'xor um2':>12}  changed\n")
    for name, key, old_count, new_count, area, changed in rows:
        handle.write(f"{name:<22} {key[0]:>4}/{key[1]:<3} {old_count:>12} {new_count:>14} {area:>12.6f}  {'yes' if changed else 'no'}\n")
    changed_names = [row[0] for row in rows if row[5]]
    handle.write(f"changed layers: {' '.join(changed_names) if changed_names else 'none'}\n")
    for fault in faults:
        handle.write(f"fault: {fault}\n")
    handle.write("mask_diff: " + ("FAIL" if faults else "pass") + "\n")

print(open(os.environ["REPORT"]).read())
if faults:
    sys.exit(1)
