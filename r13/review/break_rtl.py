#!/usr/bin/env python3
"""Writes a deliberately broken copy of the release 1.3 RTL: one fault, one
textual change, for showing that a review test fails on it (issue 18,
section 3; design review, 4.5). The released RTL and the patched copy are
only read.

    python3 r13/review/break_rtl.py --fault NAME --src build/r13/review_src/rtl --out DIR
    python3 r13/review/break_rtl.py --list

The copy is DIR/rtl. The change must match exactly once, or nothing is
written. With --module-suffix S the changed file's module is renamed
MODULE_S and written alone as DIR/FILE (for the proof's miter).
"""

import argparse
import shutil
import sys
from pathlib import Path

# fault: (file, text in the RTL, its replacement, what it breaks)
FAULTS = {
    # ECO-R1 item 3: a MODE write that clears CNT_EN drops the products that
    # it meets at their add edge (the add would follow CNT_EN of the add cycle)
    "r1_add_follows_cnt_en": (
        "dsp_cfg_core.sv",
        "  assign macs_low = {1'b0, macs[2:0]} + {1'b0, mac_sum};",
        "  assign macs_low = {1'b0, macs[2:0]} + ((mode_write & !access_wdata[1]) ? 4'd0 : {1'b0, mac_sum});",
        "the products added at the edge that ends a MODE write clearing CNT_EN are dropped",
    ),
    # ECO-R3: the held access registers load from the pins during cfg_rst_n
    "r3_hold_in_reset": (
        "dsp_cfg_port.sv",
        "    .en(start),",
        "    .en(start | cfg_rst),",
        "the held access registers take the pins in every cycle of the register-port reset",
    ),
    # ECO-R4: the retimed reset no longer enables the CYCLES clock gate
    "r4_gate_without_reset": (
        "dsp_cfg_core.sv",
        "  assign cycles_load = count_enable | cycles_write | rst;",
        "  assign cycles_load = count_enable | cycles_write;",
        "rst_n does not clear CYCLES unless CNT_EN is set or a write meets it",
    ),
    # ECO-R6: CYCLES stops one early
    "r6_cycles_stop_early": (
        "dsp_cfg_core.sv",
        "  assign cycles_full = &cycles;",
        "  assign cycles_full = &cycles[31:1];",
        "CYCLES stops at 0xFFFF_FFFE",
    ),
    # ECO-R6: MACS wraps instead of stopping
    "r6_macs_wrap": (
        "dsp_cfg_core.sv",
        "  assign macs_full = macs_low[3] & (&macs[31:3]);",
        "  assign macs_full = 1'b0;",
        "MACS wraps past 0xFFFF_FFFF",
    ),
    # ECO-R7: the product count is no longer qualified by the freeze
    "r7_freeze_count": (
        "dsp_mac.sv",
        "  assign mac_count = {~freeze & (|ex3_write), 1'b0};",
        "  assign mac_count = {(|ex3_write), 1'b0};",
        "a bundle held in EX3 by a freeze counts its products in every frozen cycle",
    ),
    # ECO-R8: CYCLES leaves out the frozen cycles
    "r8_frozen_not_counted": (
        "dsp_cfg_core.sv",
        "  assign cycles_load = count_enable | cycles_write | rst;",
        "  assign cycles_load = (count_enable & !stall_q) | cycles_write | rst;",
        "CYCLES counts only cycles with stall_q low",
    ),
    # ECO-R11: REV reads 0x00 in the base
    "r11_rev_zero": (
        "dsp_cfg_core.sv",
        "  localparam logic [7:0] REV_VALUE = 8'h10;",
        "  localparam logic [7:0] REV_VALUE = 8'h00;",
        "REV reads 0x00",
    ),
    # ECO-R12: a new access may start while the previous one's acknowledge
    # is still on its way, so a stale acknowledge could end it (tried: at the
    # interface's clock pairs the four-phase timing hides it)
    "r12_start_ignores_ack": (
        "dsp_cfg_port.sv",
        "  assign start = host_ready & request_q & !cfg_ack & !req_level & !ack_seen & !core_held;",
        "  assign start = host_ready & request_q & !cfg_ack & !req_level & !core_held;",
        "the port starts an access without waiting for the clk side's acknowledge to fall",
    ),
    # the surviving mutant write_beats_reset (design review 4.6): a counter
    # write wins over the retimed reset at the same edge, in both counters
    # or in one
    "wbr_both": (
        "dsp_cfg_core.sv",
        None,
        None,
        "a counter write wins over the retimed reset at one edge (CYCLES and MACS)",
    ),
    "wbr_cycles": (
        "dsp_cfg_core.sv",
        None,
        None,
        "a CYCLES write wins over the retimed reset at one edge",
    ),
    "wbr_macs": (
        "dsp_cfg_core.sv",
        None,
        None,
        "a MACS write wins over the retimed reset at one edge",
    ),
    # a control for the proof: a fault that is not equivalent under any
    # reset length (the reset value of CYCLES is 1)
    "control_cycles_reset_one": (
        "dsp_cfg_core.sv",
        "      cycles <= 32'd0;\n    end else if (cycles_write) begin",
        "      cycles <= 32'd1;\n    end else if (cycles_write) begin",
        "rst_n sets CYCLES to 1",
    ),
}

# ECO-R12: the acknowledge passes K more cfg_clk register stages before the
# port's synchroniser (an added port stage), for K of 2, 3 and 6
ACK_SYNC = "  dsp_sync u_ack_sync (\n    .clk(cfg_clk),\n    .d(ack_level),\n    .q(ack_seen)\n  );"


def ack_stages(stages):
    declarations = "".join(f"  logic ack_late_{index};\n" for index in range(1, stages + 1))
    registers = "  always_ff @(posedge cfg_clk) begin\n    ack_late_1 <= ack_level;\n"
    registers += "".join(f"    ack_late_{index} <= ack_late_{index - 1};\n" for index in range(2, stages + 1))
    registers += "  end\n"
    return declarations + "\n" + registers + "\n" + ACK_SYNC.replace(".d(ack_level)", f".d(ack_late_{stages})")


for STAGES in (2, 3, 6):
    FAULTS[f"r12_ack_late{STAGES}"] = (
        "dsp_cfg_port.sv",
        ACK_SYNC,
        ack_stages(STAGES),
        f"the acknowledge passes {STAGES} more cfg_clk stages on its way to the port",
    )

# write_beats_reset: the reset and write branches of a counter swapped
CYCLES_ORDER = (
    "    if (rst) begin\n"
    "      cycles <= 32'd0;\n"
    "    end else if (cycles_write) begin\n"
    "      cycles <= hold_wdata;\n"
    "    end else if (!cycles_full) begin",
    "    if (cycles_write) begin\n"
    "      cycles <= hold_wdata;\n"
    "    end else if (rst) begin\n"
    "      cycles <= 32'd0;\n"
    "    end else if (!cycles_full) begin",
)
MACS_ORDER = (
    "    if (rst) begin\n"
    "      macs <= 32'd0;\n"
    "    end else if (macs_write) begin\n"
    "      macs <= hold_wdata;\n"
    "    end else if (macs_full) begin",
    "    if (macs_write) begin\n"
    "      macs <= hold_wdata;\n"
    "    end else if (rst) begin\n"
    "      macs <= 32'd0;\n"
    "    end else if (macs_full) begin",
)
SWAPS = {"wbr_both": (CYCLES_ORDER, MACS_ORDER), "wbr_cycles": (CYCLES_ORDER,), "wbr_macs": (MACS_ORDER,)}


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        raise SystemExit(f"{where}: the text to change is found {count} times, not once")
    return text.replace(old, new)


def broken_text(fault, text):
    name, old, new, _ = FAULTS[fault]
    if fault in SWAPS:
        for old_order, new_order in SWAPS[fault]:
            text = replace_once(text, old_order, new_order, f"{fault} in {name}")
        return text
    return replace_once(text, old, new, f"{fault} in {name}")


def main():
    parser = argparse.ArgumentParser(description="writes a broken copy of the RTL")
    parser.add_argument("--fault", choices=sorted(FAULTS))
    parser.add_argument("--src", type=Path, help="the RTL folder to copy")
    parser.add_argument("--out", type=Path, help="the folder that receives rtl/ (or the one file)")
    parser.add_argument("--module-suffix", help="write the changed file alone, its module renamed")
    parser.add_argument("--list", action="store_true", help="list the faults")
    options = parser.parse_args()
    if options.list:
        for fault, (name, _, _, what) in sorted(FAULTS.items()):
            print(f"{fault}: {name}: {what}")
        return
    if options.fault is None or options.src is None or options.out is None:
        parser.error("--fault, --src and --out are needed")
    name = FAULTS[options.fault][0]
    source = options.src / name
    text = broken_text(options.fault, source.read_text())
    if options.module_suffix:
        module = name[:-len(".sv")]
        text = replace_once(text, f"module {module}\n", f"module {module}_{options.module_suffix}\n",
                            f"module name in {name}")
        options.out.mkdir(parents=True, exist_ok=True)
        (options.out / name).write_text(text)
        print(f"wrote {options.out / name}: {FAULTS[options.fault][3]}")
        return
    target = options.out / "rtl"
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(options.src, target)
    (target / name).write_text(text)
    print(f"wrote {target}: {options.fault}: {FAULTS[options.fault][3]}")


if __name__ == "__main__":
    sys.exit(main())
