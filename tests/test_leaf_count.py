"""The leaf count of a netlist passes only with exactly the level's function count of sorter leaves."""
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]


def netlist(tmp_path, positions):
    lines = ["module alkaid_wfq (clk);", "  input clk;"]
    for position in positions:
        lines.append(f"  DFFHQNx1_ASAP7_75t_L \\u_sorter.g_leaf[{position}].u_leaf.lf_valid$_DFF_P_  (.CLK(clk));")
    lines.append("endmodule")
    path = tmp_path / "synth.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def run(path, functions):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "leaf_count.py"), str(path),
                             "--functions", str(functions)], capture_output=True, text=True)
    return result.returncode, result.stdout


@pytest.mark.parametrize("functions", [96, 128])
def test_full_count_passes(tmp_path, functions):
    code, out = run(netlist(tmp_path, range(functions)), functions)
    assert code == 0 and f"pass, {functions} sorter leaves" in out


@pytest.mark.parametrize("positions, functions, reason", [
    (range(96), 128, "missing [96, 97, 98, 99, 100]"),
    (range(128), 96, "beyond the count [96, 97, 98, 99, 100]"),
    ([p for p in range(128) if p != 17], 128, "missing [17]"),
], ids=["96 leaves for 128", "128 leaves for 96", "one leaf lost"])
def test_wrong_count_fails(tmp_path, positions, functions, reason):
    code, out = run(netlist(tmp_path, positions), functions)
    assert code == 1 and "FAIL" in out and reason in out


def test_missing_netlist_fails(tmp_path):
    code, out = run(tmp_path / "absent.v", 96)
    assert code == 1 and "FAIL" in out
