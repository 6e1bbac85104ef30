import pathlib
import subprocess

from small_netlist import chain_report, write_netlist

ROOT = pathlib.Path(__file__).resolve().parents[2]


def flush(tmp_path, report=None, **netlist):
    path = write_netlist(tmp_path / "placed.v", **netlist)
    listing = tmp_path / "scan_chains.txt"
    listing.write_text(report or chain_report())
    command = ["make", "--no-print-directory", "scan-flush", "KIT=asap7",
               f"FLUSH_NETLIST={path}", f"FLUSH_REPORT={listing}", f"FLUSH_DIR={tmp_path / 'flush'}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result, (tmp_path / "flush" / "flush.log").read_text()


def test_stitched_chains_shift(tmp_path):
    result, log = flush(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr + log
    assert "scan_flush: pass, 16 chains" in log
    assert "chain 15 length 3 inverts 1 matched" in log


def test_swapped_scan_connections_fail(tmp_path):
    result, log = flush(tmp_path, swap=((2, 1), (5, 1)))
    assert result.returncode != 0
    assert "chain 2 broken" in log
    assert "chain 5 broken" in log


def test_missing_inversion_fails(tmp_path):
    # a report that counts no inverting output expects the pattern upright
    result, log = flush(tmp_path, report=chain_report(inversions=0))
    assert result.returncode != 0
    assert "scan_flush: FAIL, 16 chains broken" in log


def test_scan_enable_held_low_fails(tmp_path):
    # the flops' scan enable tied low: nothing shifts
    path = write_netlist(tmp_path / "placed.v")
    path.write_text(path.read_text().replace(".A(scan_en)", ".A(1'b0)"))
    listing = tmp_path / "scan_chains.txt"
    listing.write_text(chain_report())
    command = ["make", "--no-print-directory", "scan-flush", "KIT=asap7",
               f"FLUSH_NETLIST={path}", f"FLUSH_REPORT={listing}", f"FLUSH_DIR={tmp_path / 'flush'}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    assert result.returncode != 0
