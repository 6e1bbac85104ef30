"""checks/pin_tables_equal.py passes two pin tables of the same pins under other headers,
fails where one pin moves, changes layer or is missing, and cannot pass a file without
a table."""
import pathlib
import subprocess
import sys

from small_def import DIE, planned_pins, write_def

CHECKS = pathlib.Path(__file__).resolve().parents[2] / "checks"


def table(folder, name, kit, places=None):
    # a table written by checks/pin_table.py from a small DEF, as make pin-tables writes it
    folder.mkdir(parents=True, exist_ok=True)
    def_path = write_def(folder / f"{name}.def", places)
    output = folder / f"{name}.rst"
    command = [sys.executable, str(CHECKS / "pin_table.py"), str(def_path), str(output),
               "--kit", kit, "--run", f"run of {name}"]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return output


def compare(reference, compared):
    command = [sys.executable, str(CHECKS / "pin_tables_equal.py"), str(reference), str(compared)]
    return subprocess.run(command, capture_output=True, text=True)


def test_same_pins_under_other_headers_pass(tmp_path):
    old = table(tmp_path / "old", "release", "asap7")
    new = table(tmp_path / "new", "grade", "asap7_fast")
    # the headers differ: kit, run and DEF
    assert old.read_text().splitlines()[:4] != new.read_text().splitlines()[:4]
    result = compare(old, new)
    assert result.returncode == 0, result.stdout
    assert "pin_tables_equal: pass, 5 rows" in result.stdout


def test_one_pin_moved_fails(tmp_path):
    old = table(tmp_path / "old", "release", "asap7")
    places = planned_pins()
    # the west pin of bit 2 one database unit higher is 0.001 um off, and its east pin too
    places["pt_in_data[2]"] = (0, 32001, "E")
    places["pt_out_data[2]"] = (DIE[2], 32001, "W")
    new = table(tmp_path / "new", "grade", "asap7_fast", places)
    result = compare(old, new)
    assert result.returncode == 1
    assert "bit 2:" in result.stdout


def test_one_coordinate_changed_by_hand_fails(tmp_path):
    old = table(tmp_path / "old", "release", "asap7")
    text = old.read_text()
    row = next(line for line in text.splitlines() if line.startswith("valid "))
    changed = row.replace("34.000", "34.004", 1)
    assert changed != row
    new = tmp_path / "changed.rst"
    new.write_text(text.replace(row, changed))
    result = compare(old, new)
    assert result.returncode == 1
    assert "bit valid:" in result.stdout


def test_pin_missing_fails(tmp_path):
    old = table(tmp_path / "old", "release", "asap7")
    new = table(tmp_path / "new", "grade", "asap7_fast", planned_pins(bus_bits=3))
    result = compare(old, new)
    assert result.returncode == 1
    assert "bits differ" in result.stdout


def test_file_without_table_cannot_pass(tmp_path):
    old = table(tmp_path / "old", "release", "asap7")
    header_only = tmp_path / "header.rst"
    header_only.write_text("\n".join(old.read_text().splitlines()[:4]) + "\n")
    assert compare(old, header_only).returncode == 2


def test_line_not_understood_cannot_pass(tmp_path):
    old = table(tmp_path / "old", "release", "asap7")
    text = old.read_text()
    new = tmp_path / "garbled.rst"
    new.write_text(text.replace("``pt_in_data[1]``", "pt_in_data[1]", 1))
    result = compare(old, new)
    assert result.returncode == 2
    assert "not a rule, the column heads or a row" in result.stdout
