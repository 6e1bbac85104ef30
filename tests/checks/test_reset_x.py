import pathlib
import subprocess

from small_netlist import PORTS

ROOT = pathlib.Path(__file__).resolve().parents[2]

CONTROL_OUTPUTS = ["bnd0_ready", "bnd1_ready", "mem0_req", "mem1_req", "mem0_we", "mem1_we",
                   "mem0_be[0]", "mem0_be[1]", "mem0_be[2]", "mem0_be[3]",
                   "mem1_be[0]", "mem1_be[1]", "mem1_be[2]", "mem1_be[3]"]


def write_netlist(path, unreset=None):
    # control outputs held low by tie cells, the sample bus valid and the acknowledge
    # (the request) through two flops; 'unreset' names an output driven instead by a
    # flop that nothing sets
    lines = ["module dsp_core (" + ", ".join(name for _, _, name in PORTS) + ");"]
    for direction, width, name in PORTS:
        lines.append(f" {direction} {width}{name};")
    for index, output in enumerate(CONTROL_OUTPUTS):
        if output == unreset:
            lines.append(" DFFHQNx1_ASAP7_75t_L held (.CLK(clk), .D(loop), .QN(loop));")
            lines.append(f" BUFx2_ASAP7_75t_L held_buffer (.A(loop), .Y({output}));")
        else:
            lines.append(f" TIELOx1_ASAP7_75t_L tie_{index} (.L({output}));")
    if unreset == "cfg_ack":
        lines.append(" DFFHQNx1_ASAP7_75t_L held (.CLK(cfg_clk), .D(loop), .QN(loop));")
        lines.append(" BUFx2_ASAP7_75t_L held_buffer (.A(loop), .Y(cfg_ack));")
    else:
        lines.append(" DFFHQNx1_ASAP7_75t_L ack_first (.CLK(cfg_clk), .D(cfg_req), .QN(ack_inverted));")
        lines.append(" DFFHQNx1_ASAP7_75t_L ack_second (.CLK(cfg_clk), .D(ack_inverted), .QN(cfg_ack));")
    lines.append(" DFFHQNx1_ASAP7_75t_L valid_first (.CLK(clk), .D(pt_in_valid), .QN(valid_inverted));")
    lines.append(" DFFHQNx1_ASAP7_75t_L valid_second (.CLK(clk), .D(valid_inverted), .QN(pt_out_valid));")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return path


def run(tmp_path, unreset=None):
    path = write_netlist(tmp_path / "netlist.v", unreset)
    command = ["make", "--no-print-directory", "reset-x", "KIT=asap7",
               f"RESET_NETLIST={path}", f"RESET_DIR={tmp_path / 'reset'}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result, (tmp_path / "reset" / "reset_x.log").read_text()


def test_known_outputs_pass(tmp_path):
    result, log = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr + log
    assert "reset_x: pass" in log


def test_unknown_memory_request_fails(tmp_path):
    result, log = run(tmp_path, unreset="mem1_req")
    assert result.returncode != 0
    assert "mem1_req is unknown" in log


def test_unknown_acknowledge_fails(tmp_path):
    result, log = run(tmp_path, unreset="cfg_ack")
    assert result.returncode != 0
    assert "cfg_ack is unknown" in log
