#!/usr/bin/env python3
"""Cells, flip-flops, clock gates and area of a flat netlist by RTL unit, and what belongs to functions at or above a count."""
import argparse
import collections
import os
import pathlib
import re
import sys

import check_floorplan
import power_breakdown

ROOT = pathlib.Path(__file__).resolve().parents[1]
LIBERTY_GROUPS = ["INVBUF_{vt}_TT_nldm_220122.lib.gz", "SIMPLE_{vt}_TT_nldm_211120.lib.gz", "AO_{vt}_TT_nldm_211120.lib.gz",
                  "OA_{vt}_TT_nldm_211120.lib.gz", "SEQ_{vt}_TT_nldm_220123.lib"]
MACRO_LIBERTY = ["fakeram_256x128.lib", "fakeregfile_64x64.lib"]

# Arrays with one element per function, each with its function index in the first group. The
# sorter's leaves are numbered by tree position, which is turned into a function below.
FUNCTION_ARRAYS = [
    ("u_queue_ctrl.g_state", re.compile(r"u_queue_ctrl\.g_state\[(\d+)\]\.")),
    ("u_queue_ctrl.g_status", re.compile(r"u_queue_ctrl\.g_status\[(\d+)\]\.")),
    ("u_func_state.g_pend", re.compile(r"u_func_state\.g_pend\[(\d+)\]\.")),
    ("u_func_state.pend_valid", re.compile(r"u_func_state\.pend_valid\[(\d+)\]\$")),
    ("u_sorter.g_leaf", re.compile(r"u_sorter\.g_leaf\[(\d+)\]\.")),
]
LEAF_ARRAY = "u_sorter.g_leaf"
NUMBER = re.compile(r"-?\d+(\.\d+)?")


def fail(message):
    print(f"unit_count: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# The shared readers stop through their module's own fail, which should name this script.
power_breakdown.fail = fail


def default_liberty():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    folder = os.path.join(platform, "lib/NLDM")
    names = [f"asap7sc7p5t_{group.format(vt=vt)}" for vt in ("LVT", "SLVT", "RVT") for group in LIBERTY_GROUPS]
    return [os.path.join(folder, name) for name in names + MACRO_LIBERTY]


def default_lef():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    return [os.path.join(platform, "lef", name) for name in check_floorplan.KIT_LEFS]


def read_inputs(args):
    for path in [args.netlist, args.rtl_top] + args.liberty + args.lef:
        if not os.path.isfile(path):
            fail(f"{path}: no such file")
    with open(args.netlist, "rb") as handle:
        handle.seek(max(0, os.path.getsize(args.netlist) - 256))
        if not handle.read().rstrip().endswith(b"endmodule"):
            fail(f"{args.netlist}: does not end with endmodule, cut short")
    units = power_breakdown.read_units(args.rtl_top)
    cells = power_breakdown.read_liberty(args.liberty)
    if not cells:
        fail(f"no cell in the Liberty files {args.liberty}")
    masters, _ = check_floorplan.read_lef(args.lef)
    try:
        ports, instances = power_breakdown.read_netlist(args.netlist)
    except (IndexError, ValueError) as error:
        fail(f"{args.netlist}: a statement cut short or malformed ({error})")
    if not instances:
        fail(f"{args.netlist}: no cell instances")
    for name, instance in instances.items():
        size = masters.get(instance["master"], {}).get("size", (0.0, 0.0))
        if size[0] * size[1] <= 0.0:
            fail(f"{name}: master {instance['master']} has no size in the LEF files")
    return units, cells, masters, ports, instances


def is_macro(instance, masters):
    return masters[instance["master"]]["class"].startswith("BLOCK")


def area_of(instance, masters):
    width, height = masters[instance["master"]]["size"]
    return width * height


# Units, by the rules of the power breakdown

def attribute(units, cells, ports, instances, clock_ports):
    drivers, loads = power_breakdown.connect(ports, instances, cells)
    missing = clock_ports - set(ports)
    if missing:
        fail(f"clock ports {sorted(missing)} are not ports of the netlist")
    _, clock_tree = power_breakdown.trace_clocks(instances, cells, drivers, clock_ports)

    category = {}
    named = {}
    for name in instances:
        unit = power_breakdown.unit_by_name(name, units)
        if unit is not None:
            named[name] = unit
            category[name] = unit
        elif name in clock_tree:
            category[name] = "clock tree buffers"
        elif power_breakdown.PORT_BUFFER.fullmatch(name):
            if not power_breakdown.reaches_port(name, instances, cells, ports, drivers, loads):
                fail(f"port buffer {name} reaches no port through buffers")
            category[name] = "port buffers"
        elif power_breakdown.HOLD_BUFFER.fullmatch(name):
            category[name] = "hold buffers"
        elif power_breakdown.SPARE.fullmatch(name):
            category[name] = "spare cells"
    if not named:
        fail(f"no instance carries the name of a unit ({', '.join(units)})")

    # An unnamed register would let the walk below pass through it as if it were a gate.
    for name, instance in instances.items():
        cell = cells[instance["master"]]
        if name not in category and (cell["flop"] or cell["latch"] or cell["clock_gate"]):
            fail(f"{name} ({instance['master']}) is a register or clock gate without a unit's name")

    transparent = {name for name in instances if name not in category or category[name] == "hold buffers"}
    assigned = power_breakdown.assign_units(instances, cells, drivers, loads, named, transparent)
    for name in transparent:
        if category.get(name) is None and not assigned[name]:
            if power_breakdown.drives_port(name, instances, cells, ports):
                assigned[name] = {"top level"}
            elif power_breakdown.reaches_port(name, instances, cells, ports, drivers, loads):
                category[name] = "port buffers"
    unresolved = [name for name in transparent if category.get(name) is None and not assigned[name]]
    if unresolved:
        fail(f"{len(unresolved)} cells reach no unit's register or macro either way, first {unresolved[0]} "
             f"({instances[unresolved[0]]['master']})")
    for name, found in assigned.items():
        if category.get(name) is None:
            category[name] = next(iter(found)) if len(found) == 1 else "between units"
    return category, drivers, loads


def unit_table(units, category, instances, cells, masters):
    rows = units + ["top level", "between units"] + power_breakdown.LAYOUT_ROWS
    table = {row: collections.Counter() for row in rows}
    for name, instance in instances.items():
        row = category[name]
        if row not in table:
            fail(f"{name}: category {row} is not a row of the table")
        cell = cells[instance["master"]]
        entry = table[row]
        entry["cells"] += 1
        entry["area"] += area_of(instance, masters)
        if cell["flop"]:
            entry["flops"] += 1
        elif cell["clock_gate"]:
            entry["gates"] += 1
        elif is_macro(instance, masters):
            entry["macros"] += 1
    empty = [unit for unit in units if not table[unit]["cells"]]
    if empty:
        fail(f"units without a cell in the netlist: {', '.join(empty)}")
    return {row: entry for row, entry in table.items() if row in units or entry["cells"]}


# Functions at or above a count

def function_index(name, leaves):
    for array, pattern in FUNCTION_ARRAYS:
        match = pattern.search(name)
        if match:
            index = int(match.group(1))
            if array == LEAF_ARRAY:
                # tree position p = (f % 4) * (leaves / 4) + f / 4, as the sorter places function f
                quarter = leaves // 4
                index = (index % quarter) * 4 + index // quarter
            return array, index
    return None


def beyond(count, instances, cells, masters, drivers, loads):
    leaf_pattern = dict(FUNCTION_ARRAYS)[LEAF_ARRAY]
    leaf_positions = {int(match.group(1)) for name in instances for match in [leaf_pattern.search(name)] if match}
    leaves = len(leaf_positions)
    if leaves and (leaves % 4 or leaf_positions != set(range(leaves))):
        fail(f"sorter leaves at {len(leaf_positions)} positions, not 0 to a multiple of four less one")

    indexed = {}
    for name in instances:
        found = function_index(name, leaves)
        if found:
            indexed[name] = found
    if not indexed:
        fail("no instance belongs to a per-function array (" + ", ".join(array for array, _ in FUNCTION_ARRAYS) + ")")
    top_index = max(index for _, index in indexed.values())
    named = {name: array for name, (array, index) in indexed.items() if index >= count}
    for name in named:
        cell = cells[instances[name]["master"]]
        if not (cell["flop"] or cell["clock_gate"]):
            fail(f"{name} carries a function index but is neither a flip-flop nor a clock gate")

    def output_loads(name):
        instance = instances[name]
        result = []
        for pin in cells[instance["master"]]["outputs"]:
            for net in instance["pins"].get(pin, []):
                if net is not None:
                    result.extend(loads.get(net, []))
        return result

    def input_drivers(name):
        instance = instances[name]
        result = []
        for pin in cells[instance["master"]]["inputs"]:
            for net in instance["pins"].get(pin, []):
                if net is not None:
                    result.append(drivers.get(net, ("port", net)))
        return result

    def combinational(name):
        cell = cells[instances[name]["master"]]
        return not (cell["flop"] or cell["latch"] or cell["clock_gate"] or is_macro(instances[name], masters))

    # Exclusive fan-in cone: a gate joins once every load of its output lies in the set, so the
    # walk stops at registers, ports and gates that also serve functions below the count.
    cone = {}
    pending = collections.deque(driver for name in named for driver, _ in input_drivers(name) if driver != "port")
    while pending:
        name = pending.popleft()
        if name in cone or name in named or not combinational(name):
            continue
        reached = output_loads(name)
        if not reached or any(load == "port" or (load not in named and load not in cone) for load, _ in reached):
            continue
        arrays = {named.get(load) or cone[load] for load, _ in reached}
        cone[name] = arrays.pop() if len(arrays) == 1 else "several arrays"
        pending.extend(driver for driver, _ in input_drivers(name) if driver != "port")

    # Gates fed only by the set, and the boundary on either side, which the count leaves out
    inside = set(named) | set(cone)
    fed = set()
    pending = collections.deque(load for name in inside for load, _ in output_loads(name) if load != "port")
    while pending:
        name = pending.popleft()
        if name in inside or name in fed or not combinational(name):
            continue
        sources = input_drivers(name)
        if all(driver != "port" and (driver in inside or driver in fed) for driver, _ in sources):
            fed.add(name)
            pending.extend(load for load, _ in output_loads(name) if load != "port")
    shared_in = {driver for name in inside for driver, _ in input_drivers(name)
                 if driver != "port" and driver not in inside and combinational(driver)}
    shared_out = {load for name in inside | fed for load, _ in output_loads(name)
                  if load != "port" and load not in inside and load not in fed}
    return {"named": named, "cone": cone, "fed": fed, "shared_in": shared_in, "shared_out": shared_out,
            "indexed": indexed, "top_index": top_index, "leaves": leaves}


def function_rows(result, instances, cells, masters, category):
    table = {}
    indices = collections.defaultdict(set)
    for name, array in result["named"].items():
        entry = table.setdefault((array, category[name]), collections.Counter())
        cell = cells[instances[name]["master"]]
        entry["flops" if cell["flop"] else "gates"] += 1
        entry["area"] += area_of(instances[name], masters)
        indices[array].add(result["indexed"][name][1])
    for name, array in result["cone"].items():
        entry = table.setdefault((array, category[name]), collections.Counter())
        entry["cone"] += 1
        entry["area"] += area_of(instances[name], masters)
    return table, indices


# Output

def format_table(header, rows, rst=False):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    numeric = [all(NUMBER.fullmatch(str(row[column])) for row in rows if row[column] != "")
               for column in range(len(header))]

    def line(row):
        cells = [str(value).rjust(width) if right else str(value).ljust(width)
                 for value, width, right in zip(row, widths, numeric)]
        return ("  " if not rst else " ").join(cells).rstrip()

    if rst:
        rule = " ".join("=" * width for width in widths)
        body = [line(row) for row in rows[:-1]] + [rule.replace("=", "-"), line(rows[-1])] if rows else []
        return "\n".join([rule, line(header), rule] + body + [rule])
    rule = "  ".join("-" * width for width in widths)
    return "\n".join([line(header), rule] + [line(row) for row in rows[:-1]] + [rule, line(rows[-1])])


def unit_rows(table, total_area):
    rows = []
    for unit, entry in table.items():
        rows.append([unit, entry["cells"], entry["flops"], entry["gates"], entry["macros"], f"{entry['area']:.2f}",
                     f"{100.0 * entry['area'] / total_area:.1f}"])
    totals = collections.Counter()
    for entry in table.values():
        totals.update(entry)
    rows.append(["total", totals["cells"], totals["flops"], totals["gates"], totals["macros"],
                 f"{totals['area']:.2f}", "100.0"])
    return rows, totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate-level netlist (synth.v or final.v)")
    parser.add_argument("--rtl-top", default=str(ROOT / "rtl/alkaid_wfq.sv"), help="RTL top module, for the unit names")
    parser.add_argument("--liberty", nargs="+", help="Liberty files of every master (default the kit's typical corner)")
    parser.add_argument("--lef", nargs="+", help="LEF files with the master sizes (default the kit's)")
    parser.add_argument("--clock-port", action="append", help="clock port (default clk)")
    parser.add_argument("--functions", type=int, help="list what belongs to functions of this index and above")
    parser.add_argument("--rst", help="RST file for the tables")
    args = parser.parse_args()
    args.liberty = args.liberty or default_liberty()
    args.lef = args.lef or default_lef()
    if args.functions is not None and args.functions < 1:
        fail(f"--functions {args.functions}: a function count is at least 1")

    units, cells, masters, ports, instances = read_inputs(args)
    category, drivers, loads = attribute(units, cells, ports, instances, set(args.clock_port or ["clk"]))
    table = unit_table(units, category, instances, cells, masters)
    total_area = sum(area_of(instance, masters) for instance in instances.values())
    rows, totals = unit_rows(table, total_area)
    if totals["cells"] != len(instances):
        fail(f"the rows hold {totals['cells']} cells, the netlist {len(instances)}")

    header = ["unit", "cells", "flops", "gates", "macros", "area um2", "area %"]
    text = [f"unit count: {args.netlist}, {len(instances)} cells, {totals['flops']} flip-flops, "
            f"{totals['gates']} clock gates, {totals['macros']} macros, {total_area:.2f} um2 of cells",
            "", format_table(header, rows)]
    rst = [format_table(header, rows, rst=True)]

    if args.functions is not None:
        result = beyond(args.functions, instances, cells, masters, drivers, loads)
        count = args.functions
        function_table, indices = function_rows(result, instances, cells, masters, category)
        text += ["", f"functions {count} and above: per-function arrays indexed up to {result['top_index']}"
                 + (f", sorter leaves by tree position of {result['leaves']}" if result["leaves"] else "")]
        if not function_table:
            text.append(f"no register or clock gate carries a function index of {count} or above")
            rst += ["", text[-1]]
        else:
            function_header = ["array", "unit", "functions", "flops", "gates", "comb cells", "area um2"]
            function_out = []
            for (array, unit), entry in sorted(function_table.items()):
                found = sorted(indices.get(array, ()))
                span = f"{found[0]}..{found[-1]} ({len(found)})" if found else ""
                function_out.append([array, unit, span, entry["flops"], entry["gates"], entry["cone"],
                                     f"{entry['area']:.2f}"])
            flops = sum(entry["flops"] for entry in function_table.values())
            gates = sum(entry["gates"] for entry in function_table.values())
            cone = sum(entry["cone"] for entry in function_table.values())
            area = sum(entry["area"] for entry in function_table.values())
            function_out.append(["total", "", "", flops, gates, cone, f"{area:.2f}"])
            fed_area = sum(area_of(instances[name], masters) for name in result["fed"])
            text += ["", format_table(function_header, function_out), "",
                     f"{len(result['named']) + cone} cells, {area:.2f} um2 ({100.0 * area / total_area:.2f}% of the "
                     f"cell area); comb cells are the exclusive fan-in cone of the listed registers and gates",
                     f"left out: {len(result['shared_in'])} cells that also feed functions below {count}, "
                     f"{len(result['fed'])} cells ({fed_area:.2f} um2) fed only from the set, "
                     f"{len(result['shared_out'])} cells that mix its outputs with others"]
            rst += ["", format_table(function_header, function_out, rst=True)]

    print("\n".join(text))
    if args.rst:
        with open(args.rst, "w") as out:
            out.write("\n".join(rst) + "\n")


if __name__ == "__main__":
    main()
