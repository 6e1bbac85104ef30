"""checks/drop_per_rail.py passes a run within its bounds at the bounds' precision and
fails one over them, or one whose report it cannot read."""
import json
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "checks" / "drop_per_rail.py"


def write_report(folder, items, status="pass"):
    report = {"checks": {"ir": {"status": status, "items": items}}}
    path = folder / "report.json"
    path.write_text(json.dumps(report))
    return path


def run(report, *bounds):
    arguments = [sys.executable, str(SCRIPT), str(report)]
    for bound in bounds:
        arguments += ["--bound", bound]
    return subprocess.run(arguments, capture_output=True, text=True).returncode


ITEMS = [
    {"name": "drop/VDD", "status": "pass", "text": "0.82 % (at most 3), 5.74 mV at a (1, 2)"},
    {"name": "drop/VSS", "status": "pass", "text": "1.1864 % (at most 3), 8.3 mV at b (1, 2)"},
]


def test_within_bounds(tmp_path):
    assert run(write_report(tmp_path, ITEMS), "VDD=0.82", "VSS=1.1864") == 0


def test_one_rail_over(tmp_path):
    assert run(write_report(tmp_path, ITEMS), "VDD=0.82", "VSS=1.18") == 1


def test_missing_rail(tmp_path):
    assert run(write_report(tmp_path, ITEMS[:1]), "VDD=0.82", "VSS=1.1864") == 2


def test_unread_text(tmp_path):
    items = [dict(ITEMS[0], text="n/a"), ITEMS[1]]
    assert run(write_report(tmp_path, items), "VDD=0.82") == 2


def test_check_not_run(tmp_path):
    assert run(write_report(tmp_path, ITEMS, status="not run"), "VDD=0.82") == 2


def test_no_report(tmp_path):
    assert run(tmp_path / "missing.json", "VDD=0.82") == 2


def test_bound_precision(tmp_path):
    # 0.57525 and 0.5754 are 0.575 at the bound's three decimals; 0.5755 is 0.576
    for text, code in (("0.57525", 0), ("0.5754", 0), ("0.5755", 1), ("0.576", 1)):
        items = [{"name": "drop/VSS", "status": "pass", "text": f"{text} % (at most 2), 6.9 mV at c (1, 2)"}]
        assert run(write_report(tmp_path, items), "VSS=0.575") == code, text


def test_unread_bound(tmp_path):
    assert run(write_report(tmp_path, ITEMS), "VDD=zero") == 2
