#!/usr/bin/env python3
"""Break a per-instance power table down by unit and by kind, with the final netlist for connectivity."""
import argparse
import collections
import csv
import gzip
import json
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Cells that the layout adds, by instance name
PORT_BUFFER = re.compile(r"(input|output)\d+|scan_out_buffer_\d+")
HOLD_BUFFER = re.compile(r"hold\d+")
SPARE = re.compile(r"spare_[a-z]+_\d+_\w+")
# Physical cells are left out of the netlist, so they are known by their masters alone.
PHYSICAL_MASTER = re.compile(r"(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_\w+")
# Registers of the top module itself keep the name that synthesis gave them (signal$_TYPE_).
TOP_REGISTER = re.compile(r"[A-Za-z_][\w\[\]]*\$_\w+_")

LAYOUT_ROWS = ["clock tree buffers", "port buffers", "hold buffers", "spare cells", "fill, tap and decap"]
KIND_ROWS = ["macro clock pins", "flip-flops behind a clock gate", "flip-flops on the ungated tree",
             "flip-flops with a tied clock", "clock tree", "combinational", "leakage", "macro power of the limits"]

UNIT_RULES = [
    "An instance named ``u_NAME.*`` belongs to the unit NAME, a top-level instance of the RTL top",
    "A register named ``signal$_TYPE_`` without a hierarchy belongs to the top module (top level)",
    "Clock tree buffers are the buffers and inverters met while each clock pin of a flip-flop, clock "
    "gate or macro is traced back to the clock port",
    "Port buffers are named ``inputN``, ``outputN`` or ``scan_out_buffer_N`` and reach a port, directly "
    "or through hold buffers",
    "Hold buffers are named ``holdN``, and spare cells ``spare_REGION_N_*``",
    "Fill, tap and decap cells are not in the netlist and are known by their masters",
    "Every other cell (synthesis names ``_N_``, repair buffers and remapped gates) belongs to the unit "
    "whose registers and macros its outputs reach through combinational cells and hold buffers",
    "A cell whose outputs reach no register or macro takes the units that drive its inputs, and a tie "
    "cell that only drives an output port goes to the top level",
    "A cell that reaches the registers of several units is counted under 'between units' (shared "
    "decoders and the scan enable and reset trees)",
]


def fail(message):
    print(f"power_breakdown: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# Liberty

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*([{;])|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;', re.S)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        stack = []
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, opening, closing, attribute, value = match.groups()
            if group and opening == "{":
                stack.append(group)
                argument = argument.strip().strip('"')
                if group == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "flop": False, "latch": False, "clock_gate": False}
                    cells[argument] = cell
                elif group in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = {"direction": None, "function": None, "clock": False}
                    cell["pins"][argument] = pin
                elif group == "ff" and cell is not None and len(stack) == 3:
                    cell["flop"] = True
                elif group == "latch" and cell is not None and len(stack) == 3:
                    cell["latch"] = True
            elif closing:
                if not stack:
                    fail(f"{path}: unbalanced braces")
                group = stack.pop()
                if group in ("pin", "bus") and len(stack) == 2:
                    pin = None
                elif group == "cell" and len(stack) == 1:
                    cell = None
            elif attribute and cell is not None:
                value = value.strip().strip('"').strip()
                if attribute == "clock_gating_integrated_cell" and len(stack) == 2:
                    cell["clock_gate"] = True
                elif pin is not None and len(stack) == 3:
                    if attribute == "direction":
                        pin["direction"] = value
                    elif attribute == "function":
                        pin["function"] = value.replace(" ", "")
                    elif attribute == "clock":
                        pin["clock"] = value == "true"
        if stack:
            fail(f"{path}: unbalanced braces")
    for name, cell in cells.items():
        inputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "input"]
        outputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "output"]
        cell["inputs"] = inputs
        cell["outputs"] = outputs
        cell["clock_pins"] = [pin for pin in inputs if cell["pins"][pin]["clock"]]
        function = cell["pins"][outputs[0]]["function"] if len(outputs) == 1 else None
        cell["buffer"] = (len(inputs) == 1 and len(outputs) == 1 and not cell["flop"]
                          and function in (inputs[0], f"!{inputs[0]}", f"(!{inputs[0]})"))
        cell["tie"] = len(inputs) == 0 and len(outputs) == 1 and function in ("0", "1")
    return cells


# Netlist

NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def netlist_tokens(text):
    for match in NETLIST_TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif name is not None:
            yield "name", name
        elif constant is not None:
            yield "constant", constant
        elif number is not None:
            yield "number", number
        else:
            yield "symbol", symbol


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        fail(f"{path}: {len(modules)} modules, a flat netlist has one")
    body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        tokens = list(netlist_tokens(statement))
        if not tokens:
            continue
        keyword = tokens[0][1]
        if keyword in ("input", "output", "inout", "wire"):
            width = None
            position = 1
            if tokens[1] == ("symbol", "["):
                high, low = int(tokens[2][1]), int(tokens[4][1])
                width = (high, low)
                position = 6
            names = [value for kind, value in tokens[position:] if kind == "name"]
            if keyword != "wire":
                for name in names:
                    if width:
                        step = 1 if width[0] >= width[1] else -1
                        for bit in range(width[1], width[0] + step, step):
                            ports[f"{name}[{bit}]"] = keyword
                    else:
                        ports[name] = keyword
            continue
        if keyword == "assign":
            fail(f"{path}: assign statements are not read")
        if len(tokens) < 3 or tokens[0][0] != "name" or tokens[1][0] != "name" or tokens[2] != ("symbol", "("):
            fail(f"{path}: statement not read: {statement.strip()[:120]}")
        master, name = tokens[0][1], tokens[1][1]
        pins = {}
        position = 3
        while position < len(tokens):
            kind, value = tokens[position]
            if (kind, value) == ("symbol", "."):
                pin = tokens[position + 1][1]
                if tokens[position + 2] != ("symbol", "("):
                    fail(f"{path}: {name}: pin {pin} not read")
                depth = 1
                position += 3
                nets = []
                while depth:
                    kind, value = tokens[position]
                    if (kind, value) == ("symbol", "("):
                        depth += 1
                    elif (kind, value) == ("symbol", ")"):
                        depth -= 1
                    elif kind == "name":
                        net = value
                        if tokens[position + 1] == ("symbol", "[") and tokens[position + 3] == ("symbol", "]"):
                            net = f"{value}[{tokens[position + 2][1]}]"
                            position += 3
                        nets.append(net)
                    elif kind == "constant":
                        nets.append(None)
                    position += 1
                pins[pin] = nets
            else:
                position += 1
        if name in instances:
            fail(f"{path}: instance {name} twice")
        instances[name] = {"master": master, "pins": pins}
    return ports, instances


# Power table

def read_table(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: header {header}, expected {COLUMNS}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: a power that is not a number: {fields}")
            if min(internal, switching, leakage) < 0.0:
                fail(f"{path}:{number}: a negative power: {fields}")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                fail(f"{path}:{number}: total {total} is not the sum of its parts: {fields}")
            rows.append({"instance": fields[0], "cell": fields[1], "internal": internal,
                         "switching": switching, "leakage": leakage, "total": total})
    if not rows:
        fail(f"{path}: no rows")
    names = collections.Counter(row["instance"] for row in rows)
    twice = [name for name, count in names.items() if count > 1]
    if twice:
        fail(f"{path}: {len(twice)} instances listed twice, first {twice[0]}")
    return rows


def read_components(path):
    """Instance names and masters of the layout, fill and taps included, from its DEF."""
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                if inside:
                    count = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                components[match.group(1).replace("\\", "")] = match.group(2)
    if not inside:
        fail(f"{path}: no COMPONENTS section")
    if len(components) != count:
        fail(f"{path}: {len(components)} components read, the section gives {count}")
    return components


def read_units(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    units = re.findall(r"^\s*(?:\w+\s+|\)\s*)(\w+)\s*\(\s*$", text, flags=re.M)
    units = [unit for unit in units if unit not in ("module",)]
    if not units:
        fail(f"{path}: no instances found in the top module")
    return units


# Connectivity

def connect(ports, instances, cells):
    drivers = {}
    loads = collections.defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
        else:
            loads[port].append(("port", port))
    for name, instance in instances.items():
        cell = cells.get(instance["master"])
        if cell is None:
            fail(f"{name}: master {instance['master']} has no Liberty view")
        for pin, nets in instance["pins"].items():
            info = cell["pins"].get(pin)
            if info is None:
                fail(f"{name}: pin {pin} is not a pin of {instance['master']}")
            for net in nets:
                if net is None:
                    continue
                if info["direction"] == "output":
                    if net in drivers:
                        fail(f"net {net} has two drivers, {drivers[net]} and {name}")
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return drivers, loads


def trace_clocks(instances, cells, drivers, clock_ports):
    """Each clock pin's source (gated, ungated, tied) and the buffers between it and the source."""
    tree = set()
    memo = {}

    def source(net, path):
        if net in memo:
            return memo[net]
        seen = []
        result = None
        while result is None:
            if net is None:
                result = "tied"
                break
            if net in memo:
                result = memo[net]
                break
            if net in seen:
                fail(f"clock pin {path} lies on a loop of buffers at net {net}")
            seen.append(net)
            driver = drivers.get(net)
            if driver is None:
                fail(f"clock net {net} of {path} has no driver")
            name, pin = driver
            if name == "port":
                if pin not in clock_ports:
                    fail(f"clock pin {path} is driven from the port {pin}, not a clock port")
                result = "ungated"
                break
            cell = cells[instances[name]["master"]]
            if cell["clock_gate"]:
                result = "gated"
                tree.add(name)
                break
            if cell["tie"]:
                result = "tied"
                break
            if not cell["buffer"]:
                fail(f"clock pin {path} is driven through {name} ({instances[name]['master']}), "
                     "neither a buffer, an inverter nor a clock gate")
            tree.add(name)
            net = instances[name]["pins"][cell["inputs"][0]][0]
        for each in seen:
            memo[each] = result
        return result

    clocking = {}
    for name, instance in instances.items():
        cell = cells[instance["master"]]
        if not cell["clock_pins"]:
            continue
        kinds = set()
        for pin in cell["clock_pins"]:
            for net in instance["pins"].get(pin, [None]):
                kinds.add(source(net, f"{name}/{pin}"))
        if cell["flop"] and len(kinds) != 1:
            fail(f"flip-flop {name} has clock sources {sorted(kinds)}")
        clocking[name] = kinds.pop() if len(kinds) == 1 else "mixed"
    return clocking, tree


def reaches_port(name, instances, cells, ports, drivers, loads):
    """A port buffer sits on its port, or has hold buffers between them."""
    for direction in ("inputs", "outputs"):
        current = name
        for _ in range(16):
            cell = cells[instances[current]["master"]]
            if not cell["buffer"]:
                break
            net = instances[current]["pins"][cell[direction][0]][0]
            if net in ports:
                return True
            if direction == "inputs":
                following = [drivers.get(net, ("port", None))]
            else:
                following = loads.get(net, [])
            if len(following) != 1 or following[0][0] == "port":
                break
            current = following[0][0]
    return False


def drives_port(name, instances, cells, ports):
    instance = instances[name]
    return any(net in ports for pin in cells[instance["master"]]["outputs"] for net in instance["pins"].get(pin, []))


def unit_by_name(name, units):
    if "." in name:
        prefix = name.split(".", 1)[0]
        if prefix in units:
            return prefix
        fail(f"{name}: hierarchy {prefix} is not a top-level instance ({', '.join(units)})")
    if TOP_REGISTER.fullmatch(name):
        return "top level"
    return None


def assign_units(instances, cells, drivers, loads, named, transparent):
    """Units of the unnamed cells: forward to the registers and macros their outputs reach, else back."""
    forward = {}
    backward = {}

    def walk(start, memo, neighbours):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in memo:
                continue
            following = neighbours(name)
            if not expanded:
                stack.append((name, True))
                for other in following:
                    if other not in named and other in transparent and other not in memo:
                        stack.append((other, False))
                continue
            reached = set()
            for other in following:
                if other in named:
                    reached.add(named[other])
                elif other in transparent:
                    reached |= memo.get(other, set())
            memo[name] = reached
        return memo[start]

    def fanout(name):
        instance = instances[name]
        cell = cells[instance["master"]]
        result = []
        for pin in cell["outputs"]:
            for net in instance["pins"].get(pin, []):
                if net is not None:
                    result.extend(load for load, _ in loads.get(net, []) if load != "port")
        return result

    def fanin(name):
        instance = instances[name]
        cell = cells[instance["master"]]
        result = []
        for pin in cell["inputs"]:
            for net in instance["pins"].get(pin, []):
                if net is not None and net in drivers and drivers[net][0] != "port":
                    result.append(drivers[net][0])
        return result

    assigned = {}
    for name in transparent:
        units = walk(name, forward, fanout)
        if not units:
            units = walk(name, backward, fanin)
        assigned[name] = units
    return assigned


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="per-instance power (instances.tsv)")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the fill and tap cells")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every master")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--rtl-top", required=True, help="RTL top module, for the unit names")
    parser.add_argument("--expected-mw", type=float, required=True, help="total that the parts must add up to")
    parser.add_argument("--tolerance-pct", type=float, default=0.1)
    parser.add_argument("--clock-port", action="append", default=None, help="clock port (default clk)")
    parser.add_argument("--label", default="", help="name of the workload, for the output")
    parser.add_argument("--json", help="breakdown to write")
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle)["power"]["macro_mw"]
    units = read_units(args.rtl_top)
    cells = read_liberty(args.liberty)
    ports, instances = read_netlist(args.netlist)
    rows = read_table(args.table)
    drivers, loads = connect(ports, instances, cells)
    clock_ports = set(args.clock_port or ["clk"])
    missing_ports = clock_ports - set(ports)
    if missing_ports:
        fail(f"clock ports {sorted(missing_ports)} are not ports of the netlist")

    # Every component of the layout must have its row, every row must be a component, and every
    # component that the netlist leaves out must be a physical cell.
    components = read_components(args.def_file)
    listed = {row["instance"] for row in rows}
    absent = [name for name in components if name not in listed]
    if absent:
        fail(f"{len(absent)} components of the layout have no row in the table, first {absent[0]}")
    stray = [row["instance"] for row in rows if row["instance"] not in components]
    if stray:
        fail(f"{len(stray)} rows are not components of the layout, first {stray[0]}")
    absent = [name for name in instances if name not in listed]
    if absent:
        fail(f"{len(absent)} instances of the netlist have no row in the table, first {absent[0]}")
    for row in rows:
        instance = instances.get(row["instance"])
        if instance is None:
            if not PHYSICAL_MASTER.fullmatch(row["cell"]):
                fail(f"row {row['instance']} ({row['cell']}) is neither in the netlist nor a fill, tap or decap cell")
        elif instance["master"] != row["cell"]:
            fail(f"row {row['instance']} has master {row['cell']}, the netlist {instance['master']}")

    clocking, clock_tree = trace_clocks(instances, cells, drivers, clock_ports)

    # Units
    category = {}
    named = {}
    for name, instance in instances.items():
        unit = unit_by_name(name, units)
        if unit is not None:
            named[name] = unit
            category[name] = unit
        elif name in clock_tree:
            category[name] = "clock tree buffers"
        elif PORT_BUFFER.fullmatch(name):
            if not reaches_port(name, instances, cells, ports, drivers, loads):
                fail(f"port buffer {name} reaches no port through buffers")
            category[name] = "port buffers"
        elif HOLD_BUFFER.fullmatch(name):
            category[name] = "hold buffers"
        elif SPARE.fullmatch(name):
            category[name] = "spare cells"
    for name in clock_tree:
        if name in named and not cells[instances[name]["master"]]["clock_gate"]:
            fail(f"clock tree buffer {name} carries a unit's name")
    transparent = {name for name in instances if name not in category or category[name] == "hold buffers"}
    assigned = assign_units(instances, cells, drivers, loads, named, transparent)
    for name in transparent:
        if category.get(name) is None and not assigned[name]:
            if drives_port(name, instances, cells, ports):
                assigned[name] = {"top level"}
            elif reaches_port(name, instances, cells, ports, drivers, loads):
                # a buffer that the layout put in front of a port buffer
                category[name] = "port buffers"
    unresolved = [name for name in transparent if category.get(name) is None and not assigned[name]]
    if unresolved:
        fail(f"{len(unresolved)} cells reach no unit's register or macro either way, first {unresolved[0]} "
             f"({instances[unresolved[0]]['master']})")
    shared_cells = 0
    for name, found in assigned.items():
        if category.get(name) is not None:
            continue
        if len(found) == 1:
            category[name] = next(iter(found))
        else:
            category[name] = "between units"
            shared_cells += 1

    # Kinds
    def kind_of(name):
        instance = instances[name]
        cell = cells[instance["master"]]
        if instance["master"] in macro_mw:
            return "macro clock pins"
        if cell["flop"]:
            return {"gated": "flip-flops behind a clock gate", "ungated": "flip-flops on the ungated tree",
                    "tied": "flip-flops with a tied clock"}[clocking[name]]
        if name in clock_tree:
            return "clock tree"
        if cell["latch"]:
            fail(f"{name}: a latch that is not a clock gate")
        return "combinational"

    unit_rows = units + ["top level"]
    unit_table = {unit: collections.Counter() for unit in unit_rows + ["between units"] + LAYOUT_ROWS}
    kind_table = {kind: collections.Counter() for kind in KIND_ROWS}
    macros = collections.Counter()
    for row in rows:
        name = row["instance"]
        dynamic = row["internal"] + row["switching"]
        if name in instances:
            unit = category[name]
            kind = kind_of(name)
        else:
            unit = "fill, tap and decap"
            kind = "combinational"
        entry = unit_table[unit]
        entry["cells"] += 1
        entry["dynamic_w"] += dynamic
        entry["leakage_w"] += row["leakage"]
        kind_table[kind]["cells"] += 1
        kind_table[kind]["power_w"] += dynamic
        kind_table["leakage"]["power_w"] += row["leakage"]
        if kind.startswith("flip-flops"):
            entry[{"flip-flops behind a clock gate": "flops_gated", "flip-flops on the ungated tree": "flops_ungated",
                   "flip-flops with a tied clock": "flops_tied"}[kind]] += 1
        if row["cell"] in macro_mw:
            entry["macro_limits_w"] += 1e-3 * macro_mw[row["cell"]]
            macros[row["cell"]] += 1
    kind_table["leakage"]["cells"] = len(rows)
    kind_table["macro power of the limits"]["cells"] = sum(macros.values())
    kind_table["macro power of the limits"]["power_w"] = sum(1e-3 * macro_mw[master] * count
                                                             for master, count in macros.items())

    table_w = sum(row["total"] for row in rows)
    total_mw = 1e3 * sum(entry["power_w"] for entry in kind_table.values())
    unit_total_mw = 1e3 * sum(entry["dynamic_w"] + entry["leakage_w"] + entry["macro_limits_w"]
                              for entry in unit_table.values())
    if abs(unit_total_mw - total_mw) > 1e-6 * total_mw:
        fail(f"units add up to {unit_total_mw:.4f} mW, kinds to {total_mw:.4f} mW")

    # Report
    label = f" ({args.label})" if args.label else ""
    print(f"power breakdown{label}: {args.table}, {len(rows)} rows, {len(instances)} netlist instances, "
          f"{len(components)} components")
    print(f"\n{'unit':<24} {'cells':>7} {'flops':>6} {'gated':>6} {'dynamic':>9} {'leakage':>8} {'macro':>7} "
          f"{'total':>8}  (mW)")
    unit_out = []
    for unit, entry in unit_table.items():
        total = 1e3 * (entry["dynamic_w"] + entry["leakage_w"] + entry["macro_limits_w"])
        flops = entry["flops_gated"] + entry["flops_ungated"] + entry["flops_tied"]
        unit_out.append({"unit": unit, "cells": entry["cells"], "flops": flops, "flops_gated": entry["flops_gated"],
                         "flops_ungated": entry["flops_ungated"], "flops_tied": entry["flops_tied"],
                         "dynamic_mw": 1e3 * entry["dynamic_w"], "leakage_mw": 1e3 * entry["leakage_w"],
                         "macro_limits_mw": 1e3 * entry["macro_limits_w"], "total_mw": total})
        print(f"{unit:<24} {entry['cells']:>7} {flops:>6} {entry['flops_gated']:>6} {1e3 * entry['dynamic_w']:>9.3f} "
              f"{1e3 * entry['leakage_w']:>8.3f} {1e3 * entry['macro_limits_w']:>7.2f} {total:>8.3f}")
    print(f"{'total':<24} {len(rows):>7} {'':>6} {'':>6} {'':>9} {'':>8} {'':>7} {unit_total_mw:>8.3f}")
    print(f"\n{'kind':<34} {'cells':>7} {'power':>9}  (mW)")
    kind_out = []
    for kind, entry in kind_table.items():
        kind_out.append({"kind": kind, "cells": entry["cells"], "power_mw": 1e3 * entry["power_w"]})
        print(f"{kind:<34} {entry['cells']:>7} {1e3 * entry['power_w']:>9.3f}")
    print(f"{'total':<34} {'':>7} {total_mw:>9.3f}")
    print(f"\ncells reaching more than one unit: {shared_cells}; clock tree: {len(clock_tree)} cells")
    print(f"table {1e3 * table_w:.3f} mW, macros of the limits "
          + ", ".join(f"{count} x {macro_mw[master]} mW ({master})" for master, count in sorted(macros.items())))

    difference_pct = 100.0 * (total_mw - args.expected_mw) / args.expected_mw
    result = abs(difference_pct) <= args.tolerance_pct
    print(f"total {total_mw:.3f} mW against {args.expected_mw:.3f} mW expected: {difference_pct:+.3f}% "
          f"(at most {args.tolerance_pct}%): {'pass' if result else 'FAIL'}")

    if args.json:
        with open(args.json, "w") as out:
            json.dump({"label": args.label, "table": args.table, "netlist": args.netlist, "rows": len(rows),
                       "total_mw": total_mw, "expected_mw": args.expected_mw, "table_mw": 1e3 * table_w,
                       "macro_mw": macro_mw, "macros": dict(macros), "units": unit_out, "kinds": kind_out,
                       "between_units_cells": shared_cells, "clock_tree_cells": len(clock_tree),
                       "unit_rules": UNIT_RULES}, out, indent=1)
            out.write("\n")
    if not result:
        fail(f"the kinds add up to {total_mw:.3f} mW, {difference_pct:+.3f}% from {args.expected_mw:.3f} mW")


if __name__ == "__main__":
    main()
