# small netlists of dsp_core's ports with sixteen short scan chains, written by the
# tests of the scan checks

PORTS = [
    ("input", "", "clk"),
    ("input", "", "cfg_clk"),
    ("input", "", "rst_n"),
    ("input", "", "cfg_rst_n"),
    ("input", "", "bnd0_valid"),
    ("input", "[105:0] ", "bnd0_data"),
    ("output", "", "bnd0_ready"),
    ("input", "", "bnd1_valid"),
    ("input", "[105:0] ", "bnd1_data"),
    ("output", "", "bnd1_ready"),
    ("input", "", "stall"),
    ("output", "", "mem0_req"),
    ("output", "", "mem0_we"),
    ("output", "[3:0] ", "mem0_be"),
    ("output", "[31:0] ", "mem0_addr"),
    ("output", "[31:0] ", "mem0_wdata"),
    ("input", "[31:0] ", "mem0_rdata"),
    ("output", "", "mem1_req"),
    ("output", "", "mem1_we"),
    ("output", "[3:0] ", "mem1_be"),
    ("output", "[31:0] ", "mem1_addr"),
    ("output", "[31:0] ", "mem1_wdata"),
    ("input", "[31:0] ", "mem1_rdata"),
    ("input", "", "pt_in_valid"),
    ("input", "[127:0] ", "pt_in_data"),
    ("output", "", "pt_out_valid"),
    ("output", "[127:0] ", "pt_out_data"),
    ("input", "", "cfg_req"),
    ("input", "", "cfg_we"),
    ("input", "[11:0] ", "cfg_addr"),
    ("input", "[31:0] ", "cfg_wdata"),
    ("output", "", "cfg_ack"),
    ("output", "[31:0] ", "cfg_rdata"),
    ("input", "", "scan_en"),
    ("input", "[15:0] ", "scan_in"),
    ("output", "[15:0] ", "scan_out"),
]

# flop names of each chain; chain 15 runs on cfg_clk, and its second flop is the
# first stage of the synchroniser u_sync
LENGTH = 3


def flop_name(chain, position, sync_position=1):
    if chain == 15 and position == sync_position:
        return "u_sync.stage1$_DFF_P_"
    return f"u_chain{chain}.bits[{position}]$_DFF_P_"


def chain_report(inversions=LENGTH):
    lines = ["# chain length scan_in scan_out inversions"]
    for chain in range(16):
        lines.append(f"chain {chain} {LENGTH} scan_in[{chain}] scan_out[{chain}] {inversions}")
        for position in range(LENGTH):
            lines.append(f"{chain} {position} {flop_name(chain, position)} QN")
    return "\n".join(lines) + "\n"


def write_netlist(path, swap=None, clock_of=None, flop_cell="SDFHx1_ASAP7_75t_L", extra="", sync_position=1):
    # swap: two (chain, position) pairs whose scan inputs trade places
    # clock_of: (chain, position) -> clock port, for a flop on the wrong clock
    clock_of = clock_of or {}
    scan_input = {}
    for chain in range(16):
        for position in range(LENGTH):
            if position == 0:
                scan_input[(chain, position)] = f"scan_in[{chain}]"
            else:
                scan_input[(chain, position)] = f"q_{chain}_{position - 1}"
    if swap:
        first, second = swap
        scan_input[first], scan_input[second] = scan_input[second], scan_input[first]

    lines = ["module dsp_core (" + ", ".join(name for _, _, name in PORTS) + ");"]
    for direction, width, name in PORTS:
        lines.append(f" {direction} {width}{name};")
    lines.append(" wire se_buffered;")
    lines.append(" BUFx2_ASAP7_75t_L se_buffer (.A(scan_en), .Y(se_buffered));")
    lines.append(" TAPCELL_ASAP7_75t_L tap_0 ();")
    for chain in range(16):
        for position in range(LENGTH):
            clock = "cfg_clk" if chain == 15 else "clk"
            clock = clock_of.get((chain, position), clock)
            name = flop_name(chain, position, sync_position)
            lines.append(f" {flop_cell} \\{name}  (.CLK({clock}), .D(1'b0), .SE(se_buffered), "
                         f".SI({scan_input[(chain, position)]}), .QN(q_{chain}_{position}));")
        lines.append(f" BUFx2_ASAP7_75t_L \\scan_out_buffer_{chain}  (.A(q_{chain}_{LENGTH - 1}), .Y(scan_out[{chain}]));")
    lines.append(extra)
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return path


def write_rtl(folder):
    # the hierarchy that names the synchroniser
    folder.mkdir(exist_ok=True)
    (folder / "dsp_core.sv").write_text(
        "module dsp_core (input logic clk);\n"
        "  dsp_sync u_sync (\n    .clk(clk)\n  );\n"
        "endmodule\n"
    )
    (folder / "dsp_sync.sv").write_text("module dsp_sync (input logic clk);\nendmodule\n")
    return folder
