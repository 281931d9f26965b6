"""Unit count of a hand-counted netlist, and failures on inputs that cannot be counted."""
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "unit_count"
STUBS = ["--liberty", str(CASES / "cells.lib"), "--lef", str(CASES / "cells.lef")]


def run(netlist, *options, top=CASES / "top.sv"):
    command = [sys.executable, str(ROOT / "scripts" / "unit_count.py"), str(netlist), "--rtl-top", str(top),
               *STUBS, *options]
    return subprocess.run(command, capture_output=True, text=True)


def rows(text):
    """Table rows by their first column, split on runs of two spaces."""
    found = {}
    for line in text.splitlines():
        fields = re.split(r"\s{2,}", line.strip())
        if len(fields) >= 5 and not fields[0].startswith("-"):
            found[fields[0]] = fields[1:]
    return found


# The netlist's cells, by hand (LEF sizes: INV 1, AND2 2, AND3 3, OR2 2, TIELO 1, DFF 4, ICG 5):
#   u_queue_ctrl  both g_state clock gates and flip-flops, _02_ _03_ _10_ (enable of function 0),
#                 _04_ (next state of function 3), _06_ (next state of function 0)
#   u_func_state  pend_valid[3], _07_ (its next state), _11_ (fed only by it, drives y)
#   top level     rst_q, _09_ (tie on z)
#   between units _01_ (enable of function 3, also read by _07_), _05_ (d into both units),
#                 _08_ (q from both units)
UNITS = {
    "u_queue_ctrl": ["9", "2", "2", "0", "25.00", "58.1"],
    "u_func_state": ["3", "1", "0", "0", "8.00", "18.6"],
    "top level": ["2", "1", "0", "0", "5.00", "11.6"],
    "between units": ["3", "0", "0", "0", "5.00", "11.6"],
    "total": ["17", "4", "2", "0", "43.00", "100.0"],
}

# Functions 2 and above: g_state[3] (flip-flop and gate) with _04_, pend_valid[3] with _07_, and
# _01_, which reaches both; _05_ also feeds function 0, so the cone stops there.
FUNCTIONS = {
    "several arrays": ["between units", "0", "0", "1", "2.00"],
    "u_func_state.pend_valid": ["u_func_state", "3..3 (1)", "1", "0", "1", "7.00"],
    "u_queue_ctrl.g_state": ["u_queue_ctrl", "3..3 (1)", "1", "1", "1", "10.00"],
    "total": ["2", "1", "3", "19.00"],
}


def test_units():
    result = run(CASES / "netlist.v")
    assert result.returncode == 0, result.stderr
    found = rows(result.stdout)
    for unit, expected in UNITS.items():
        assert found[unit] == expected, unit
    assert "17 cells, 4 flip-flops, 2 clock gates, 0 macros, 43.00 um2" in result.stdout


def test_functions_at_or_above(tmp_path):
    rst = tmp_path / "count.rst"
    result = run(CASES / "netlist.v", "--functions", "2", "--rst", str(rst))
    assert result.returncode == 0, result.stderr
    tail = result.stdout.split("functions 2 and above", 1)[1]
    found = rows(tail)
    for array, expected in FUNCTIONS.items():
        assert found[array] == expected, array
    assert "6 cells, 19.00 um2" in tail
    assert "left out: 1 cells that also feed functions below 2, 1 cells (1.00 um2) fed only from the set, " \
           "1 cells that mix its outputs with others" in tail
    table = rst.read_text()
    assert re.search(r"^u_queue_ctrl\.g_state +u_queue_ctrl +3\.\.3 \(1\) +1 +1 +1 +10\.00$", table, re.M)
    assert re.search(r"^total +17 +4 +2 +0 +43\.00 +100\.0$", table, re.M)


def test_functions_above_all():
    result = run(CASES / "netlist.v", "--functions", "4")
    assert result.returncode == 0, result.stderr
    assert "no register or clock gate carries a function index of 4 or above" in result.stdout


def write(path, text):
    path.write_text(text)
    return path


@pytest.mark.parametrize("case", ["unparsed", "missing", "cut short", "no units", "other units", "no size",
                                  "no function arrays"])
def test_bad_input_fails(tmp_path, case):
    netlist = CASES / "netlist.v"
    top = CASES / "top.sv"
    options = []
    text = netlist.read_text()
    if case == "unparsed":
        netlist, reason = CASES / "unparsed.v", "statement not read: INVx1_ASAP7_75t_L _05_ .A(d)"
    elif case == "missing":
        netlist, reason = tmp_path / "absent.v", "absent.v: no such file"
    elif case == "cut short":
        netlist = write(tmp_path / "cut.v", text[:text.index("_11_") + 30])
        reason = "does not end with endmodule"
    elif case == "no units":
        top = write(tmp_path / "top.sv", "module alkaid_wfq (input logic clk);\nendmodule\n")
        reason = "no instances found in the top module"
    elif case == "other units":
        top = write(tmp_path / "top.sv", "module alkaid_wfq (input logic clk);\n  wfq_intake u_intake (\n"
                                         "    .clk (clk)\n  );\nendmodule\n")
        reason = "hierarchy u_queue_ctrl is not a top-level instance"
    elif case == "no size":
        netlist = write(tmp_path / "nosize.v", text.replace("AND3x1_ASAP7_75t_L", "AND3x2_ASAP7_75t_L"))
        reason = "master AND3x2_ASAP7_75t_L has no"
    else:
        netlist = write(tmp_path / "plain.v", re.sub(r"\.(g_state|pend_valid)\[(\d)\]", r".word\2", text))
        options, reason = ["--functions", "2"], "no instance belongs to a per-function array"
    result = run(netlist, *options, top=top)
    assert result.returncode == 1
    assert "unit_count: FAIL" in result.stderr and reason in result.stderr
    assert result.stdout == ""
