"""The union of DRC windows counted from saved window lists: lists are read back as written, a run
that failed or found markers fails the count, and malformed or foreign lists stop it."""
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "drc_windows.py"
DIE = ["--die", "40", "20"]  # 4 columns and 2 rows of 10 um


def saved_list(tmp_path, name, drawn_windows, **changes):
    fields = {
        "run": name, "design": "alkaid_wfq", "def_sha256": "ab" * 32, "gds_sha256": "cd" * 32,
        "grid": "4 2 40.000 20.000", "verdict": "pass",
        "items": "gds/wires pass; gds/cells pass; deck pass", "drc_violations": "0",
        "drc_stock_markers": "100", "drc_seconds": "10.0", "cores": "2",
        "windows": str(len(drawn_windows)), "drawn": " ".join(drawn_windows),
    }
    fields.update(changes)
    path = tmp_path / f"{name}.txt"
    path.write_text("# test list\n" + "".join(f"{key}: {value}\n" for key, value in fields.items()
                                             if value is not None))
    return path


def count(*paths):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, paths), *DIE],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_union_of_lists(tmp_path):
    first = saved_list(tmp_path, "a", ["0,0", "1,0", "2,1"])
    second = saved_list(tmp_path, "b", ["1,0", "3,1"])
    code, out = count(first, second)
    assert code == 0, out
    assert "3 windows, 3 new, union 3 of 8" in out
    assert "2 windows, 1 new, union 4 of 8" in out
    assert "union: 4 of 8 windows (50.0%), 4 not drawn" in out
    assert "not drawn (column, row from the south-west, 10.000 x 10.000 um each): 0,1 1,1 2,0 3,0" in out


def test_failed_run_fails_the_count(tmp_path):
    good = saved_list(tmp_path, "a", ["0,0"])
    bad = saved_list(tmp_path, "b", ["1,0"], verdict="fail", drc_violations="3")
    code, out = count(good, bad)
    assert code == 1 and "drc did not pass or found markers" in out


@pytest.mark.parametrize("changes, message", [
    ({"grid": "5 2 50.000 20.000"}, "grid"),
    ({"windows": "4"}, "windows stated"),
    ({"drawn": "0,0 9,9"}, "outside the grid"),
    ({"drawn": "0,0 0,0"}, "windows stated"),
    ({"cores": None}, "no cores"),
    ({"drawn": "0;0"}, "invalid literal"),
])
def test_bad_lists_stop_the_count(tmp_path, changes, message):
    code, out = count(saved_list(tmp_path, "a", ["0,0", "1,1"], **changes))
    assert code != 0 and "union:" not in out
    assert message in out and "Traceback" not in out


def test_unknown_line_stops_the_count(tmp_path):
    path = saved_list(tmp_path, "a", ["0,0"])
    path.write_text(path.read_text() + "seed: 4\n")
    code, out = count(path)
    assert code != 0 and "unexpected line" in out
