import pathlib
import subprocess
import sys

from small_netlist import chain_report

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "checks" / "scan_flush_header.py"


def run(tmp_path, report):
    listing = tmp_path / "scan_chains.txt"
    listing.write_text(report)
    header = tmp_path / "chains.svh"
    result = subprocess.run([sys.executable, str(SCRIPT), str(listing), str(header)], capture_output=True, text=True)
    return result, header


def test_report_gives_lengths_and_inversions(tmp_path):
    result, header = run(tmp_path, chain_report())
    assert result.returncode == 0, result.stderr
    text = header.read_text()
    assert "CHAIN_LENGTH [CHAIN_COUNT] = '{3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3}" in text
    assert "CHAIN_INVERTS [CHAIN_COUNT] = '{1, 1, 1" in text


def test_length_that_the_listing_does_not_hold_fails(tmp_path):
    report = chain_report().replace("chain 7 3 ", "chain 7 4 ")
    result, header = run(tmp_path, report)
    assert result.returncode == 2


def test_missing_chain_fails(tmp_path):
    report = "\n".join(line for line in chain_report().splitlines() if not line.startswith(("chain 9 ", "9 ")))
    result, header = run(tmp_path, report)
    assert result.returncode == 2
