import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "checks" / "route_overflow.py"

# the global-route stage's log as laypnr writes it: a first route, then the incremental
# route that ends the stage; the last GRT-9010 line is the stage's figure
LOG = """[INFO GRT-9010] 1138 gcell edges exceed the adjusted capacity by 1185 tracks; all have free tracks.
[INFO RSZ-0032] Inserted 30 hold buffers.
[INFO GRT-0752] Incremental routing of 0 nets left an overflow of 133. Rerouting them with the nets around the congestion, in up to 3 passes.
[INFO GRT-9010] EDGES gcell edges exceed the adjusted capacity by TRACKS tracks; all have free tracks.
"""


def run(tmp_path, text, edges, tracks):
    log = tmp_path / "stage.log"
    log.write_text(text)
    result = subprocess.run(
        [sys.executable, str(SCRIPT), str(log), "--edges", str(edges), "--tracks", str(tracks)],
        capture_output=True, text=True)
    return result.returncode, result.stdout


def stage_log(edges, tracks):
    return LOG.replace("EDGES", str(edges)).replace("TRACKS", str(tracks))


def test_last_route_within_bound_passes(tmp_path):
    code, out = run(tmp_path, stage_log(128, 139), 128, 139)
    assert code == 0, out
    assert "128 gcell edges over by 139 tracks" in out


def test_first_route_is_not_the_figure(tmp_path):
    # the first route's 1138 edges are over the bound, the stage's last route is not
    code, out = run(tmp_path, stage_log(100, 110), 128, 139)
    assert code == 0, out


def test_edges_over_bound_fail(tmp_path):
    code, out = run(tmp_path, stage_log(129, 139), 128, 139)
    assert code == 1, out
    assert "FAIL" in out


def test_tracks_over_bound_fail(tmp_path):
    code, out = run(tmp_path, stage_log(128, 140), 128, 139)
    assert code == 1, out


def test_log_without_overflow_line_cannot_be_read(tmp_path):
    code, out = run(tmp_path, "[INFO GRT-0018] Total wirelength: 5162154 um\n", 128, 139)
    assert code == 2, out


def test_missing_log_cannot_be_read(tmp_path):
    result = subprocess.run(
        [sys.executable, str(SCRIPT), str(tmp_path / "none.log"), "--edges", "1", "--tracks", "1"],
        capture_output=True, text=True)
    assert result.returncode == 2
