"""Hand-off names: a level named otherwise than the RTL top gets its cell renamed in every view, and
the script stops on a view that does not name the cell as expected."""
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]

VIEWS = {
    "lef": "VERSION 5.8 ;\nMACRO alkaid_wfq\n  FOREIGN alkaid_wfq 0 0 ;\n  SIZE 1 BY 1 ;\nEND alkaid_wfq\nEND LIBRARY\n",
    "sdc": "set sdc_version 2.0\ncurrent_design alkaid_wfq\ncreate_clock -name clk -period 1000 [get_ports clk]\n",
    "v": "module alkaid_wfq (clk);\n  input clk;\nendmodule\n",
    "lib": 'library (alkaid_wfq128_func_ss) {\n  cell ("alkaid_wfq128") {\n  }\n}\n',
}


def run(tmp_path, suffix, text, level="alkaid_wfq128"):
    source = tmp_path / f"view.{suffix}.raw"
    source.write_text(text)
    target = tmp_path / f"view.{suffix}"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "handoff_header.py"), str(source), str(target),
                             "--generator", "test", "--level", level], capture_output=True, text=True)
    return result.returncode, target.read_text() if target.exists() else "", result.stderr


@pytest.mark.parametrize("suffix", ["lef", "sdc", "v"])
def test_views_are_renamed(tmp_path, suffix):
    code, text, _ = run(tmp_path, suffix, VIEWS[suffix])
    assert code == 0
    assert "alkaid_wfq128" in text.splitlines()[0]
    body = "\n".join(text.splitlines()[1:])
    assert "alkaid_wfq " not in body.replace("alkaid_wfq128", "") and not body.rstrip().endswith(" alkaid_wfq")


def test_rtl_level_keeps_its_names(tmp_path):
    code, text, _ = run(tmp_path, "lef", VIEWS["lef"], level="alkaid_wfq")
    assert code == 0 and text.splitlines()[1:] == VIEWS["lef"].splitlines()


@pytest.mark.parametrize("suffix, text", [
    ("lef", VIEWS["lef"].replace("MACRO alkaid_wfq", "MACRO other")),
    ("v", VIEWS["v"].replace("module alkaid_wfq", "module other")),
    ("lib", VIEWS["lib"].replace('cell ("alkaid_wfq128")', 'cell ("alkaid_wfq")')),
], ids=["lef without the cell", "netlist without the module", "Liberty under the old name"])
def test_view_without_the_cell_fails(tmp_path, suffix, text):
    code, _, error = run(tmp_path, suffix, text)
    assert code != 0 and "expected" in error
