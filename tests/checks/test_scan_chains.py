import pathlib
import subprocess
import sys

from small_netlist import LENGTH, chain_report, write_netlist, write_rtl

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "checks" / "scan_chains.py"


def run(tmp_path, report=True, **netlist):
    path = write_netlist(tmp_path / "placed.v", **netlist)
    rtl = write_rtl(tmp_path / "rtl")
    command = [sys.executable, str(SCRIPT), str(path), "--kit", "asap7", "--rtl", str(rtl)]
    if report:
        listing = tmp_path / "scan_chains.txt"
        listing.write_text(chain_report())
        command += ["--report", str(listing)]
    return subprocess.run(command, capture_output=True, text=True)


def test_stitched_chains_pass(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert f"chain 0 {LENGTH} flops, {LENGTH} inversions" in result.stdout


def test_swapped_scan_connections_fail(tmp_path):
    result = run(tmp_path, swap=((2, 1), (5, 1)))
    assert result.returncode == 1
    assert "chain 2: ends on scan_out[5]" in result.stdout


def test_swap_within_a_chain_differs_from_the_report(tmp_path):
    # the last two flops of chain 3 trade scan inputs: a loop, so the trace stops
    result = run(tmp_path, swap=((3, 1), (3, 2)))
    assert result.returncode == 1


def test_port_clock_flop_on_a_core_chain_fails(tmp_path):
    result = run(tmp_path, clock_of={(4, 0): "cfg_clk"})
    assert result.returncode == 1
    assert "on chain 4 with clock cfg_clk" in result.stdout


def test_chain_ending_on_synchroniser_fails(tmp_path):
    result = run(tmp_path, report=False, sync_position=LENGTH - 1)
    assert result.returncode == 1
    assert "ends on the synchroniser stage u_sync.stage1" in result.stdout


def test_flop_without_scan_fails(tmp_path):
    extra = " DFFHQNx1_ASAP7_75t_L plain (.CLK(clk), .D(1'b0), .QN(spare));"
    result = run(tmp_path, extra=extra)
    assert result.returncode == 1
    assert "has no scan input" in result.stdout


def test_unchained_scan_flop_fails(tmp_path):
    # a scan flop whose scan input is its own output, as before stitching
    extra = " SDFHx4_ASAP7_75t_L lone (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(own), .QN(own));"
    result = run(tmp_path, extra=extra)
    assert result.returncode == 1
    assert "lone: on no chain" in result.stdout


def test_cut_netlist_cannot_be_read(tmp_path):
    path = write_netlist(tmp_path / "placed.v")
    path.write_text(path.read_text()[:-200])
    rtl = write_rtl(tmp_path / "rtl")
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), "--kit", "asap7", "--rtl", str(rtl)],
                            capture_output=True, text=True)
    assert result.returncode == 2
