"""The floorplan check fails on a floorplan with known faults, and passes once they are mended."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def run_check(def_file):
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--def", str(def_file),
         "--lef", str(CASES / "floorplan_cells.lef"), "--settings", str(ROOT / "flow" / "settings.tcl"),
         "--limits", str(ROOT / "signoff" / "alkaid_wfq.limits.toml")],
        capture_output=True, text=True)
    faults = [line[5:] for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    return result.returncode, faults


def test_bad_floorplan_fails_on_each_planted_fault():
    code, faults = run_check(CASES / "floorplan_bad.def")
    assert code == 1
    assert faults == [
        "banks: orientations west to east are ['MY', 'R0', 'R0', 'R0'], expected MY, R0, MY, R0",
        "pins: in_valid is on the north or south edge, not west",
        "pins: in_valid is on M5, not on M4 or M6",
        "scan: the chain from scan_in[7] stops after 2 flip-flops",
    ]


def test_mended_floorplan_passes(tmp_path):
    text = (CASES / "floorplan_bad.def").read_text()
    text = text.replace("( 182844 39456 ) N +", "( 182844 39456 ) FN +")
    text = text.replace("+ LAYER M5 ( -42 -12 ) ( 42 12 )\n        + FIXED ( 60000 124698 ) N ;",
                        "+ LAYER M4 ( -42 -12 ) ( 42 12 )\n        + FIXED ( 42 30000 ) N ;")
    text = text.replace("    - chain7_c ( scan_out_buffer_7 Y ) + USE SIGNAL ;\n", "")
    text = text.replace("( PIN scan_out[7] ) + USE SIGNAL", "( PIN scan_out[7] ) ( scan_out_buffer_7 Y ) + USE SIGNAL")
    mended = tmp_path / "mended.def"
    mended.write_text(text)
    code, faults = run_check(mended)
    assert faults == []
    assert code == 0

