import re

# cells that the chain and clock traces pass through, by kit
# each entry: a pattern of the cell name and its pins
KITS = {
    "asap7": {
        "scan_flops": re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|SL|R)$"),
        "plain_flops": re.compile(r"^(DFF\w*|DHLx\d+|DLLx\d+|ASYNC_DFF\w*)_ASAP7_75t_(L|SL|R)$"),
        "clock_pin": "CLK",
        "scan_input_pin": "SI",
        "scan_enable_pin": "SE",
        "outputs": {"QN": True},
        "buffers": re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(L|SL|R)$"),
        "inverters": re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(L|SL|R)$"),
        "gate_input_pin": "A",
        "gate_output_pin": "Y",
        "clock_gates": re.compile(r"^ICGx\w+_ASAP7_75t_(L|SL|R)$"),
        "clock_gate_input_pin": "CLK",
        "clock_gate_output_pin": "GCLK",
    },
    "ihp": {
        "scan_flops": re.compile(r"^sg13g2_sdfrbpq?_\d+$"),
        "plain_flops": re.compile(r"^sg13g2_(dfrbpq?|dfrbp|sdfbbp|dfbbp|dllrq|dllr|dlhq|dlhrq|dlhr)_\d+$"),
        "clock_pin": "CLK",
        "scan_input_pin": "SCD",
        "scan_enable_pin": "SCE",
        "outputs": {"Q": False, "Q_N": True},
        "buffers": re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1|dlygate4sd\d_\d)$"),
        "inverters": re.compile(r"^sg13g2_inv_\d+$"),
        "gate_input_pin": "A",
        "gate_output_pin": None,
        "clock_gates": re.compile(r"^sg13g2_s?lgcp_\d+$"),
        "clock_gate_input_pin": "CLK",
        "clock_gate_output_pin": "GCLK",
    },
}


def repeater_output_pin(kit, cell):
    # output pin of a buffer or inverter: IHP buffers drive X, inverters Y
    table = KITS[kit]
    if table["gate_output_pin"] is not None:
        return table["gate_output_pin"]
    if table["inverters"].match(cell):
        return "Y"
    return "X"


def kind_of(kit, cell):
    table = KITS[kit]
    for kind in ("scan_flops", "plain_flops", "buffers", "inverters", "clock_gates"):
        if table[kind].match(cell):
            return kind
    return None
