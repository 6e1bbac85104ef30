# small DEF and LEF files written by the tests of the layout checks

DIE = (0, 0, 150000, 100000)


def pin(name, x, y, orient, direction="INPUT", layer="M4", use="SIGNAL"):
    return (
        f"    - {name} + NET {name} + DIRECTION {direction} + USE {use}\n"
        f"      + PORT\n"
        f"        + LAYER {layer} ( -24 0 ) ( 24 48 )\n"
        f"        + PLACED ( {x} {y} ) {orient} ;\n"
    )


def planned_pins(bus_bits=4, sample_heights=None, overrides=None):
    # every port on its planned edge; pins on the north and south edges left to right
    overrides = overrides or {}
    north = ["bnd0_valid", "bnd0_data[0]", "bnd0_data[1]", "bnd0_ready", "stall", "clk", "cfg_clk",
             "rst_n", "cfg_rst_n", "cfg_req", "cfg_ack", "scan_en", "scan_in[0]", "scan_out[0]",
             "bnd1_valid", "bnd1_data[0]", "bnd1_data[1]", "bnd1_ready"]
    south = ["mem0_req", "mem0_rdata[0]", "mem1_req", "mem1_rdata[0]"]
    places = {}
    for index, name in enumerate(north):
        places[name] = (5000 + index * 7000, DIE[3], "S")
    for index, name in enumerate(south):
        x = 10000 + index * 10000 if name.startswith("mem0") else 90000 + index * 10000
        places[name] = (x, 0, "N")
    heights = sample_heights or [30000 + bit * 1000 for bit in range(bus_bits + 1)]
    for bit in range(bus_bits):
        places[f"pt_in_data[{bit}]"] = (0, heights[bit], "E")
        places[f"pt_out_data[{bit}]"] = (DIE[2], heights[bit], "W")
    places["pt_in_valid"] = (0, heights[bus_bits], "E")
    places["pt_out_valid"] = (DIE[2], heights[bus_bits], "W")
    places.update(overrides)
    return places


def write_def(path, places=None, components=(), rows=(), nets=(), die=DIE):
    places = planned_pins() if places is None else places
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN dsp_core ;",
        "UNITS DISTANCE MICRONS 1000 ;",
    ]
    if len(die) == 4:
        lines.append(f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;")
    else:
        lines.append("DIEAREA " + " ".join(f"( {x} {y} )" for x, y in die) + " ;")
    lines.extend(rows)
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, macro, x, y in components:
        lines.append(f"    - {name} {macro} + PLACED ( {x} {y} ) N ;")
    lines.append("END COMPONENTS")
    pins = [pin(name, x, y, orient) for name, (x, y, orient) in places.items()]
    pins.append(pin("VDD", 0, 0, "N", direction="INOUT", layer="M9", use="POWER"))
    lines.append(f"PINS {len(pins)} ;")
    lines.append("".join(pins).rstrip("\n"))
    lines.append("END PINS")
    lines.append(f"NETS {len(nets)} ;")
    lines.extend(nets)
    lines.append("END NETS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")
    return path


LEF = """VERSION 5.8 ;
SITE coreSite
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
END coreSite
MACRO INVx1
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END INVx1
END LIBRARY
"""


def write_lef(path):
    path.write_text(LEF)
    return path
