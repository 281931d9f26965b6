"""The floorplan check fails on a floorplan with known faults, and passes once they are mended.
The same holds for its checks of a routed final layout and of the pins against the pin file."""
import pathlib
import os
import re
import subprocess
import tempfile
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
PINS = CASES / "floorplan_pins.csv"
CHAIN_ROWS = [8741, 24064, 39386, 54709, 70031, 85354, 100676, 115999]

# Fill, SLVT cells and a via up to M8, beside the case's own cells
FINAL_CELLS = """VERSION 5.8 ;
MACRO FILLERBLOCK_ASAP7_75t_L
  CLASS CORE SPACER ;
  SIZE 20.000 BY 20.000 ;
END FILLERBLOCK_ASAP7_75t_L
MACRO BUFx2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.324 BY 0.270 ;
END BUFx2_ASAP7_75t_SL
VIA VIA78 DEFAULT
  LAYER M7 ;
    RECT -0.016 -0.032 0.016 0.032 ;
  LAYER V7 ;
    RECT -0.016 -0.016 0.016 0.016 ;
  LAYER M8 ;
    RECT -0.032 -0.016 0.032 0.016 ;
END VIA78
END LIBRARY
"""


# The test floorplans' outline is the one that 50% gives their 8,406.5 um2 of cells.
CASE_SETTINGS = {"outline_cell_area": "8406.5"}


def settings_file(changes):
    # The flow's settings followed by those of the level alkaid_wfq, which the flow sources last
    text = (ROOT / "flow" / "settings.tcl").read_text() + (ROOT / "flow" / "levels" / "alkaid_wfq.tcl").read_text()
    for name, value in {**CASE_SETTINGS, **changes}.items():
        text, count = re.subn(rf"^set {name} .*$", f"set {name} {value}", text, flags=re.M)
        assert count == 1, name
    handle = tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False)
    handle.write(text)
    handle.close()
    return handle.name


def run_check(def_file, *options, pins=PINS, settings=None):
    settings_path = settings_file(settings or {})
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--def", str(def_file),
         "--lef", str(CASES / "floorplan_cells.lef"), "--settings", settings_path,
         "--limits", str(ROOT / "signoff" / "alkaid_wfq.limits.toml"), "--pins", str(pins), *options],
        capture_output=True, text=True)
    os.unlink(settings_path)
    assert "Traceback" not in result.stderr, result.stderr
    faults = [line[5:] for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    return result.returncode, faults, result.stdout


def mended_text():
    text = (CASES / "floorplan_bad.def").read_text()
    text = text.replace("( 182844 39456 ) N +", "( 182844 39456 ) FN +")
    text = text.replace("+ LAYER M5 ( -42 -12 ) ( 42 12 )\n        + FIXED ( 60000 124698 ) N ;",
                        "+ LAYER M4 ( -42 -12 ) ( 42 12 )\n        + FIXED ( 42 30000 ) N ;")
    text = text.replace("    - chain7_c ( scan_out_buffer_7 Y ) + USE SIGNAL ;\n", "")
    text = text.replace("( PIN scan_out[7] ) + USE SIGNAL", "( PIN scan_out[7] ) ( scan_out_buffer_7 Y ) + USE SIGNAL")
    return text


def routed_text():
    """The mended case with wires on the chain nets, whose points stand in brackets like their pins."""
    text = mended_text()
    for chain, y in enumerate(CHAIN_ROWS):
        text = re.sub(rf"^(    - chain{chain}_a .*?) \+ USE SIGNAL ;",
                      rf"\1 + USE SIGNAL\n      + ROUTED M2 ( 100000 {y} ) ( 110000 * )\n      NEW M2 ( 110000 {y} ) VIA23 ;",
                      text, flags=re.M)
    return text


def add_components(text, lines):
    return text.replace("END COMPONENTS", "".join(f"    {line} ;\n" for line in lines) + "END COMPONENTS")


def write_final(tmp_path, text):
    lef = tmp_path / "final_cells.lef"
    lef.write_text(FINAL_CELLS)
    path = tmp_path / "final.def"
    path.write_text(text)
    return path, ["--final", "--lef", str(CASES / "floorplan_cells.lef"), "--lef", str(lef)]


def test_bad_floorplan_fails_on_each_planted_fault():
    code, faults, _ = run_check(CASES / "floorplan_bad.def")
    assert code == 1
    assert faults == [
        "banks: orientations west to east are ['MY', 'R0', 'R0', 'R0'], expected MY, R0, MY, R0",
        "pins: in_valid is on the north or south edge, not west",
        "pins: in_valid is on M5, not on M4 or M6",
        f"pins: in_valid is at (60.000, 124.698) on M5, {PINS} puts it at (0.042, 30.000) on M4",
        "scan: the chain from scan_in[7] stops after 2 flip-flops",
    ]


def test_mended_floorplan_passes(tmp_path):
    mended = tmp_path / "mended.def"
    mended.write_text(mended_text())
    code, faults, _ = run_check(mended)
    assert faults == []
    assert code == 0


def test_outline_fixed_for_another_netlist_fails(tmp_path):
    mended = tmp_path / "mended.def"
    mended.write_text(mended_text())
    code, faults, output = run_check(mended, settings={"outline_cell_area": "10000"})
    assert code == 1
    assert faults == ["utilization: the scan netlist has 8406.5 um2 of cells, the outline was fixed for 10000 um2"]
    # A netlist trimmed by one cell after the outline was fixed
    code, faults, output = run_check(mended, settings={"outline_cell_area": "8407.1"})
    assert code == 1
    assert faults == ["utilization: the scan netlist has 8406.5 um2 of cells, the outline was fixed for 8407 um2"]


def test_utilization_within_half_a_point_of_the_target(tmp_path):
    mended = tmp_path / "mended.def"
    mended.write_text(mended_text())
    # The case's cells start at 49.8%.
    code, faults, _ = run_check(mended, settings={"core_utilization": "0.494"})
    assert faults == []
    assert code == 0
    code, faults, _ = run_check(mended, settings={"core_utilization": "0.492"})
    assert code == 1
    assert faults == ["utilization: 49.8% at the floorplan, target 49.2% +- 0.5 points"]
    code, faults, _ = run_check(mended, settings={"core_utilization": "0.45"})
    assert code == 1
    assert faults == ["utilization: 49.8% at the floorplan, target 45% +- 0.5 points"]


def test_routed_final_layout_passes_and_fill_is_no_cell_area(tmp_path):
    # Fill as large as the logic would take utilization far above the placement density.
    fill = [f"- fill_{index} FILLERBLOCK_ASAP7_75t_L + PLACED ( {30000 + 22000 * (index % 3)} {2000 + 17200 * (index // 3)} ) N"
            for index in range(21)]
    path, options = write_final(tmp_path, add_components(routed_text(), fill))
    code, faults, output = run_check(path, *options)
    assert faults == []
    assert code == 0
    assert "final: core 245.16 x 122.58 um, cells 8407 um2, macros 6554 um2, utilization 49.8%" in output
    assert "final: 0 SLVT of 45 standard cells, 0.0%" in output
    assert "scan: 8 chains of 2 to 2 flip-flops" in output
    assert output.rstrip().endswith("final check passed")


def test_final_layout_fails_on_each_planted_fault(tmp_path):
    text = routed_text()
    more_logic = [f"- logic_more_{index} BLOCKOFCELLS + PLACED ( 30000 2000 ) N" for index in range(10)]
    slvt = [f"- fast_{index} BUFx2_ASAP7_75t_SL + PLACED ( 90000 {2000 + 270 * index} ) N" for index in range(30)]
    text = add_components(text, more_logic + slvt)
    text = text.replace("( 110000 8741 ) VIA23 ;", "( 110000 8741 ) VIA23\n      NEW M8 ( 110000 8741 ) ( * 20000 ) ;")
    text = text.replace("( 110000 24064 ) VIA23 ;", "( 110000 24064 ) VIA23\n      NEW M7 ( 110000 24064 ) VIA78 ;")
    text = text.replace("+ FIXED ( 249438 50000 ) N ;", "+ FIXED ( 42 50000 ) N ;")
    path, options = write_final(tmp_path, text)
    code, faults, _ = run_check(path, *options)
    assert code == 1
    assert faults == [
        "utilization: 63.1% in the final layout, above the placement density of 62%",
        "slvt: 35.3% of the standard cells are SLVT (30 of 85), limit 32%",
        "pins: eg_valid is on the west edge, not east",
        f"pins: eg_valid is at (0.042, 50.000) on M6, {PINS} puts it at (249.438, 50.000) on M6",
        "layers: signal net chain0_a is wired on M8",
        "layers: signal net chain1_a has via VIA78 up to M8",
    ]


def test_final_layout_fails_on_an_outline_of_another_aspect(tmp_path):
    text = routed_text().replace("DIEAREA ( 0 0 ) ( 249480 124740 )", "DIEAREA ( 0 0 ) ( 249480 160000 )")
    path, options = write_final(tmp_path, text)
    code, faults, _ = run_check(path, *options)
    assert code == 1
    assert "outline: die is 249.48 x 160.00 um, aspect 1.559, not 2:1" in faults
    assert "outline: core aspect 1.553, not 2:1" in faults


def test_slvt_limit_is_an_option(tmp_path):
    slvt = [f"- fast_{index} BUFx2_ASAP7_75t_SL + PLACED ( 90000 {2000 + 270 * index} ) N" for index in range(5)]
    path, options = write_final(tmp_path, add_components(routed_text(), slvt))
    assert run_check(path, *options)[:2] == (0, [])
    code, faults, _ = run_check(path, *options, "--slvt-limit", "9.5")
    assert code == 1
    assert faults == ["slvt: 10.0% of the standard cells are SLVT (5 of 50), limit 9.5%"]


def test_generated_via_above_the_top_layer_fails(tmp_path):
    via = ("VIAS 1 ;\n    - via7_8_test + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + ROWCOL 1 2  ;\n"
           "END VIAS\nCOMPONENTS")
    text = routed_text().replace("COMPONENTS", via, 1)
    path, options = write_final(tmp_path, text.replace("( 110000 39386 ) VIA23 ;", "( 110000 39386 ) via7_8_test ;"))
    code, faults, _ = run_check(path, *options)
    assert code == 1
    assert faults == ["layers: signal net chain2_a has via via7_8_test up to M8"]


def test_pin_off_the_pin_file_fails(tmp_path):
    # scan_in[3] one M4 track north, scan_out[5] on M6 instead of M4
    text = mended_text().replace("+ FIXED ( 42 54709 ) N ;", "+ FIXED ( 42 54757 ) N ;")
    text = re.sub(r"(- scan_out\[5\] .*?\+ LAYER) M4", r"\1 M6", text, flags=re.S)
    moved = tmp_path / "moved.def"
    moved.write_text(text)
    code, faults, _ = run_check(moved)
    assert code == 1
    assert faults == [
        f"pins: scan_in[3] is at (0.042, 54.757) on M4, {PINS} puts it at (0.042, 54.709) on M4",
        f"pins: scan_out[5] is at (249.438, 85.354) on M6, {PINS} puts it at (249.438, 85.354) on M4",
    ]


def test_pin_file_and_design_naming_different_ports_fails(tmp_path):
    mended = tmp_path / "mended.def"
    mended.write_text(mended_text())
    pins = tmp_path / "pins.csv"
    pins.write_text(PINS.read_text().replace("clk,west,", "clock,west,"))
    code, faults, _ = run_check(mended, pins=pins)
    assert code == 1
    assert faults == [f"pins: clk is not in {pins}", f"pins: {pins} names 1 ports that the design lacks: clock"]


def test_unreadable_pin_file_fails(tmp_path):
    mended = tmp_path / "mended.def"
    mended.write_text(mended_text())
    pins = tmp_path / "pins.csv"
    pins.write_text(PINS.read_text() + "in_valid,west,M4,0.042,30.000,0.084,0.024\n")
    code, faults, _ = run_check(mended, pins=pins)
    assert code == 1
    assert faults == [f"pin file: {pins}:22: in_valid is listed twice"]
    code, faults, _ = run_check(mended, pins=tmp_path / "absent.csv")
    assert code == 1
    assert len(faults) == 1 and faults[0].startswith("pin file: [Errno 2]")
