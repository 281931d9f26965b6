#!/usr/bin/env python3
"""Reads the block's hand-off views back as a top level would, and holds them to the routed block."""
import argparse
import csv
import fnmatch
import re
import sys
import tomllib

SIDES = ["setup", "hold"]
COORDINATE_TOLERANCE_UM = 0.0005

# Port groups of the interface document, by name and direction
GROUPS = [
    ("in_inputs", ["in_*"], "input"),
    ("in_outputs", ["in_*"], "output"),
    ("cr_inputs", ["cr_*"], "input"),
    ("eg_outputs", ["eg_*"], "output"),
    ("rst_n", ["rst_n"], "input"),
    ("scan_in", ["scan_in*"], "input"),
    ("scan_out", ["scan_out*"], "output"),
]
# The clock is no data port, and scan_en is held low by case analysis in functional mode.
UNGROUPED = ["clk", "scan_en"]


class Faults:
    def __init__(self):
        self.count = 0

    def fail(self, check, text):
        self.count += 1
        print(f"FAIL {check}: {text}")

    def finish(self, name, summary=""):
        verdict = f"FAIL, {self.count} faults" if self.count else "pass"
        print(f"{name}: {verdict}{', ' + summary if summary else ''}")
        return 1 if self.count else 0


def group_of(port, direction):
    for name, patterns, wanted in GROUPS:
        if direction == wanted and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def number(text):
    return float(text) if text not in ("", None) else None


def read_block(path):
    """Ports of the block session: {port: {direction, shapes, setup, hold, ...}} (ps, um)."""
    ports = {}
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            port = ports.setdefault(row["port"], {"direction": row["direction"], "shapes": []})
            box = tuple(float(row[key]) for key in ("xmin_um", "ymin_um", "xmax_um", "ymax_um"))
            port["shapes"].append((row["layer"], box))
            for key, value in row.items():
                if key.endswith("_ps"):
                    port[key[:-3]] = number(value)
    if not ports:
        raise ValueError(f"{path} lists no port")
    return ports


def read_view(path):
    ports = {}
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            ports[row["port"]] = {"direction": row["direction"], "setup": number(row["setup_ps"]),
                                  "hold": number(row["hold_ps"])}
    if not ports:
        raise ValueError(f"{path} lists no port")
    return ports


def read_figures(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 2:
            figures[words[0]] = words[1:]
    return figures


def split_bus(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# Top netlist and constraints
def port_setting(entries, port, key):
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if key in entry and any(fnmatch.fnmatchcase(port, name) for name in names):
            return entry[key]
    return None


def design_derates(path):
    """The design-wide derates of the block's constraints, as {(early|late, cell|net): factor}."""
    derates = {}
    for line in open(path):
        match = re.fullmatch(r"\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([\d.]+)\s*", line)
        if match:
            derates[(match.group(1), match.group(2))] = float(match.group(3))
    if len(derates) != 4:
        raise ValueError(f"{path} sets {len(derates)} of the 4 design-wide derates")
    return derates


def write_top(args):
    ports = read_block(args.ports)
    figures = read_figures(args.reference)
    limits = tomllib.load(open(args.limits, "rb"))
    entries = [entry for entry in limits["timing"]["port"] if args.mode in entry.get("modes", [args.mode])]
    clock = next(entry for entry in limits["timing"]["clock"]
                 if args.mode in entry.get("modes", [args.mode]) and args.clock in entry["name"])
    late = float(figures["reference_late_ps"][0])
    early = float(figures["reference_early_ps"][0])

    buses = {}
    for name, port in ports.items():
        base, index = split_bus(name)
        bus = buses.setdefault(base, {"direction": port["direction"], "indices": []})
        if index is not None:
            bus["indices"].append(index)
    with open(args.verilog, "w") as file:
        file.write(f"module {args.top} ({', '.join(buses)});\n")
        for base, bus in buses.items():
            width = f" [{max(bus['indices'])}:{min(bus['indices'])}]" if bus["indices"] else ""
            file.write(f"  {bus['direction']}{width} {base};\n")
        connections = ",\n".join(f"    .{base}({base})" for base in buses)
        file.write(f"\n  {args.cell} u_block (\n{connections}\n  );\nendmodule\n")

    lines = [
        "# Clock",
        f"create_clock -name {args.clock} -period {clock['period_ns'] * 1000:g} [get_ports {args.clock}]",
        f"set_clock_uncertainty -setup {clock['uncertainty_ns'][1] * 1000:g} [get_clocks {args.clock}]",
        f"set_clock_uncertainty -hold {clock['uncertainty_ns'][0] * 1000:g} [get_clocks {args.clock}]",
        f"set_propagated_clock [get_clocks {args.clock}]",
        "",
        "# On-chip variation",
        "# The view's arcs from the clock are nominal delays and take the top's derate like any cell. Its",
        "# setup and hold checks already hold the block's own variation, and cell delay derates leave them.",
    ]
    for (side, kind), factor in design_derates(args.constraints).items():
        lines.append(f"set_timing_derate -{side} -{kind}_delay {factor:g}")
    lines += ["", "set_case_analysis 0 [get_ports scan_en]", "", "# Port drivers and loads"]
    for name, port in ports.items():
        driver = port_setting(entries, name, "driver")
        load = port_setting(entries, name, "load_ff")
        if port["direction"] == "input" and driver:
            lines.append(f"set_driving_cell -lib_cell {driver} [get_ports {{{name}}}]")
        elif port["direction"] == "output" and load is not None:
            lines.append(f"set_load {load:g} [get_ports {{{name}}}]")

    # The budgets count from the clock at the block's reference register. As in the block's own
    # timing, its late arrival serves the latest inputs and the output hold, its early arrival the
    # earliest inputs and the output setup.
    lines += ["", f"# Port budgets from {figures['reference_pin'][0]}, late {late:.3f} ps, early {early:.3f} ps"]
    for name, port in ports.items():
        if name == args.clock:
            continue
        if port["direction"] == "input":
            budget = port_setting(entries, name, "input_ns")
            if budget is not None:
                lines.append(f"set_input_delay -clock {args.clock} -max {budget[1] * 1000 + late:.3f} [get_ports {{{name}}}]")
                lines.append(f"set_input_delay -clock {args.clock} -min {budget[0] * 1000 + early:.3f} [get_ports {{{name}}}]")
        else:
            budget = port_setting(entries, name, "output_ns")
            if budget is not None:
                lines.append(f"set_output_delay -clock {args.clock} -max {budget[1] * 1000 - early:.3f} [get_ports {{{name}}}]")
                lines.append(f"set_output_delay -clock {args.clock} -min {budget[0] * 1000 - late:.3f} [get_ports {{{name}}}]")
    with open(args.sdc, "w") as file:
        file.write("\n".join(lines) + "\n")
    return 0


# Abstract
def read_lef(path, cell):
    macro = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    size = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != cell:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = pins.setdefault(words[1], {"direction": "", "use": "", "shapes": []})
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1].lower()
        elif pin is not None and words[0] == "PORT":
            in_port = True
        elif in_port and words[0] == "LAYER":
            layer = words[1]
        elif in_port and words[0] == "RECT":
            pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
        elif in_port and words == ["END"]:
            in_port = False
        elif pin is not None and words[0] == "END" and len(words) == 2:
            pin = None
        elif words == ["END", cell]:
            macro = None
    if size is None:
        raise ValueError(f"{path} has no macro {cell}")
    return size, pins


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+\{([^}]*)\}", line)
        if match:
            settings[match.group(1)] = match.group(2).split()
    return settings


def read_pin_file(path):
    rows = [line for line in open(path) if line.strip() and not line.lstrip().startswith("#")]
    plan = {}
    for row in csv.DictReader(rows):
        plan[row["port"].strip()] = {"edge": row["edge"].strip(), "layer": row["layer"].strip(),
                                     "centre": (float(row["x"]), float(row["y"])),
                                     "size": (float(row["width"]), float(row["height"]))}
    return plan


def same_shapes(first, second):
    if len(first) != len(second):
        return False
    return all(layer_a == layer_b and all(abs(a - b) <= COORDINATE_TOLERANCE_UM for a, b in zip(box_a, box_b))
               for (layer_a, box_a), (layer_b, box_b) in zip(sorted(first), sorted(second)))


def check_lef(args):
    faults = Faults()
    block = read_block(args.block)
    figures = read_figures(args.reference)
    settings = read_settings(args.settings)
    die = [float(value) for value in figures["die_um"]]
    width, height = die[2] - die[0], die[3] - die[1]
    try:
        size, pins = read_lef(args.lef, args.cell)
    except (OSError, ValueError) as error:
        faults.fail("lef", str(error))
        return faults.finish("readback lef")

    if abs(size[0] - width) > COORDINATE_TOLERANCE_UM or abs(size[1] - height) > COORDINATE_TOLERANCE_UM:
        faults.fail("outline", f"{size[0]} x {size[1]} um, the layout's die is {width} x {height} um")
    for net, use in (("VDD", "power"), ("VSS", "ground")):
        if pins.get(net, {}).get("use") != use:
            faults.fail("supply", f"no {use} pin {net}")

    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("power", "ground")}
    for name in sorted(set(block) - set(signals)):
        faults.fail("pins", f"{name} is a port of the layout and no pin of the abstract")
    for name in sorted(set(signals) - set(block)):
        faults.fail("pins", f"{name} is a pin of the abstract and no port of the layout")

    edges = {"west": settings["west_pins"], "east": settings["east_pins"]}
    plan = read_pin_file(args.pin_file) if args.pin_file else None
    for name in sorted(set(signals) & set(block)):
        pin = signals[name]
        if pin["direction"] != block[name]["direction"]:
            faults.fail("pins", f"{name} is {pin['direction']} in the abstract, {block[name]['direction']} in the layout")
        if not pin["shapes"]:
            faults.fail("pins", f"{name} has no shape")
            continue
        planned = [edge for edge, patterns in edges.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if plan is not None:
            if name not in plan:
                faults.fail("plan", f"{name} is missing from the pin file")
                continue
            planned = [plan[name]["edge"]]
            layer, (x0, y0, x1, y1) = pin["shapes"][0]
            centre = ((x0 + x1) / 2, (y0 + y1) / 2)
            if layer != plan[name]["layer"] or any(abs(a - b) > COORDINATE_TOLERANCE_UM for a, b in
                                                   zip(centre + (x1 - x0, y1 - y0), plan[name]["centre"] + plan[name]["size"])):
                faults.fail("plan", f"{name} is at ({centre[0]:g}, {centre[1]:g}) on {layer}, the pin file puts it at "
                                    f"({plan[name]['centre'][0]:g}, {plan[name]['centre'][1]:g}) on {plan[name]['layer']}")
        if len(planned) != 1 or planned[0] not in ("west", "east"):
            faults.fail("pins", f"the pin plan gives {name} the edges {planned or 'none'}, not one of west and east")
            continue
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            if layer not in settings["pin_layers"]:
                faults.fail("pins", f"{name} is on {layer}, not on {' or '.join(settings['pin_layers'])}")
            if x0 < -COORDINATE_TOLERANCE_UM or y0 < -COORDINATE_TOLERANCE_UM or \
                    x1 > width + COORDINATE_TOLERANCE_UM or y1 > height + COORDINATE_TOLERANCE_UM:
                faults.fail("pins", f"{name} leaves the outline at ({x0}, {y0}) ({x1}, {y1})")
        touches = {"west": any(abs(box[0]) <= COORDINATE_TOLERANCE_UM for _, box in pin["shapes"]),
                   "east": any(abs(box[2] - width) <= COORDINATE_TOLERANCE_UM for _, box in pin["shapes"])}
        if not touches[planned[0]]:
            faults.fail("edge", f"{name} is not on the {planned[0]} edge that the pin plan gives it")
        if not same_shapes(pin["shapes"], block[name]["shapes"]):
            faults.fail("place", f"{name} is at {pin['shapes']} in the abstract, {block[name]['shapes']} in the layout")
    return faults.finish("readback lef", f"{len(signals)} signal pins of {len(block)} ports, {width:g} x {height:g} um")


# Comparison
def check_slack(args):
    faults = Faults()
    rows = []
    for corner, block_path, view_path in zip(args.corners, args.block, args.view):
        try:
            block = read_block(block_path)
            view = read_view(view_path)
        except (OSError, ValueError, KeyError) as error:
            faults.fail("input", f"{corner}: {error}")
            rows += [[corner, group, side, "", "", "", "", "", 0, "FAIL"] for group, _, _ in GROUPS for side in SIDES]
            continue
        for name in sorted(set(block) - set(view)):
            faults.fail("ports", f"{corner}: {name} is a port of the layout and missing at the top")
        for name in sorted(set(view) - set(block)):
            faults.fail("ports", f"{corner}: {name} is a port at the top and none of the layout")

        groups = {group: {side: [] for side in SIDES} for group, _, _ in GROUPS}
        for name, port in sorted(block.items()):
            group = group_of(name, port["direction"])
            if group is None:
                if name not in UNGROUPED:
                    faults.fail("groups", f"{corner}: {name} belongs to no port group")
                continue
            if name not in view:
                continue
            for side in SIDES:
                signed = port[side]
                without_credit = port[f"{side}_without_credit"]
                read = view[name][side]
                if (without_credit is None) != (read is None):
                    timed, untimed = ("the layout", "the view") if read is None else ("the view", "the layout")
                    faults.fail("arcs", f"{corner}: {side} of {name} is timed in {timed} and not in {untimed}")
                    continue
                if read is None:
                    continue
                difference = read - without_credit
                if abs(difference) > args.tolerance:
                    faults.fail("port", f"{corner}: {side} of {name} is {read:.1f} ps from the view and "
                                        f"{without_credit:.1f} ps in the layout ({difference:+.1f} ps)")
                groups[group][side].append((name, signed, without_credit, read))

        for group, _, _ in GROUPS:
            for side in SIDES:
                entries = groups[group][side]
                if not entries:
                    faults.fail("figure", f"{corner}: no {side} figure of {group}")
                    rows.append([corner, group, side, "", "", "", "", "", 0, "FAIL"])
                    continue
                signed = min(entry[1] for entry in entries)
                without_credit = min(entry[2] for entry in entries)
                read = min(entry[3] for entry in entries)
                difference = read - without_credit
                spread = [entry[3] - entry[2] for entry in entries]
                result = "pass" if abs(difference) <= args.tolerance else "FAIL"
                if result == "FAIL":
                    faults.fail("group", f"{corner}: worst {side} of {group} is {read:.1f} ps from the view and "
                                         f"{without_credit:.1f} ps in the layout ({difference:+.1f} ps)")
                # Port margins: the block's own slack at the slow corner's setup, and the views' slack
                # everywhere, which a chip's timing sees without the block's reconvergence credit
                if corner == "slow" and side == "setup" and signed < args.block_setup_margin:
                    result = "FAIL"
                    faults.fail("margin", f"{corner}: worst {side} of {group} is {signed:.1f} ps in the layout, "
                                          f"under the block's margin of {args.block_setup_margin:g} ps")
                if read < args.view_margin:
                    result = "FAIL"
                    faults.fail("margin", f"{corner}: worst {side} of {group} is {read:.1f} ps from the view, "
                                          f"under {args.view_margin:g} ps")
                rows.append([corner, group, side, f"{signed:.1f}", f"{without_credit:.1f}", f"{read:.1f}",
                             f"{difference:+.1f}", f"{min(spread):+.1f} to {max(spread):+.1f}", len(entries), result])

    header = ["corner", "group", "side", "layout_ps", "layout_without_credit_ps", "view_ps", "difference_ps",
              "port_differences_ps", "ports", "result"]
    with open(args.csv, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(header)
        writer.writerows(rows)
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    with open(args.table, "w") as file:
        for row in [header] + rows:
            file.write("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
    figures = [abs(float(row[6])) for row in rows if row[6]]
    worst = max(figures, default=float("nan"))
    return faults.finish("readback slack", f"{len(figures)} of {len(rows)} group figures, largest difference {worst:.1f} ps, "
                                           f"tolerance {args.tolerance:g} ps ({args.table})")


# Bad inputs for the check's own test
def drop_arc(args):
    text = open(args.source).read()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        raise SystemExit(f"no pin {args.pin} in {args.source}")
    at = text.find(f"timing_type : {args.arc};", start)
    group = text.rfind("timing()", start, at)
    if at < 0 or group < 0 or text.find('pin("', start + 1, at) >= 0:
        raise SystemExit(f"pin {args.pin} has no {args.arc} arc in {args.source}")
    depth = 0
    end = text.index("{", group)
    while True:
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
        if depth == 0:
            break
    line_start = text.rfind("\n", 0, group) + 1
    open(args.output, "w").write(text[:line_start] + text[end:].lstrip(" ").removeprefix("\n"))
    return 0


def move_pin(args):
    lines = open(args.source).read().split("\n")
    size = next(line.split() for line in lines if line.split()[:1] == ["SIZE"])
    width, height = float(size[1]), float(size[3])
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", args.pin]:
            inside = True
        elif inside and words[:2] == ["END", args.pin]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            span = max(x1 - x0, y1 - y0)
            lines[index] = f"        RECT  {width / 2:g} {height - span:g} {width / 2 + min(x1 - x0, y1 - y0):g} {height:g} ;"
            moved += 1
    if not moved:
        raise SystemExit(f"no pin {args.pin} in {args.source}")
    open(args.output, "w").write("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    top = commands.add_parser("top", help="top netlist and constraints for one corner")
    top.add_argument("--ports", required=True)
    top.add_argument("--reference", required=True)
    top.add_argument("--limits", required=True)
    top.add_argument("--constraints", required=True)
    top.add_argument("--mode", default="func")
    top.add_argument("--clock", default="clk")
    top.add_argument("--cell", default="alkaid_wfq")
    top.add_argument("--top", default="readback_top")
    top.add_argument("--verilog", required=True)
    top.add_argument("--sdc", required=True)

    lef = commands.add_parser("lef", help="the abstract against the layout's ports and the pin plan")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--block", required=True)
    lef.add_argument("--reference", required=True)
    lef.add_argument("--settings", required=True)
    lef.add_argument("--pin-file", default="", help="the pin file, whose edges, layers and places then bind")
    lef.add_argument("--cell", default="alkaid_wfq")

    slack = commands.add_parser("slack", help="port slack from the views against the layout's")
    slack.add_argument("--corners", nargs="+", required=True)
    slack.add_argument("--block", nargs="+", required=True)
    slack.add_argument("--view", nargs="+", required=True)
    slack.add_argument("--tolerance", type=float, required=True)
    slack.add_argument("--block-setup-margin", type=float, default=0.0,
                       help="least setup slack of each port group in the layout at the slow corner (ps)")
    slack.add_argument("--view-margin", type=float, default=0.0,
                       help="least slack of each port group from the views, setup and hold at each corner (ps)")
    slack.add_argument("--csv", required=True)
    slack.add_argument("--table", required=True)

    arc = commands.add_parser("drop-arc", help="a copy of a Liberty view without one timing arc")
    arc.add_argument("--pin", required=True)
    arc.add_argument("--arc", required=True)
    arc.add_argument("source")
    arc.add_argument("output")

    pin = commands.add_parser("move-pin", help="a copy of an abstract with one pin on the north edge")
    pin.add_argument("--pin", required=True)
    pin.add_argument("source")
    pin.add_argument("output")

    args = parser.parse_args()
    if args.command == "slack" and not len(args.corners) == len(args.block) == len(args.view):
        parser.error("give a block and a view file for each corner")
    return {"top": write_top, "lef": check_lef, "slack": check_slack, "drop-arc": drop_arc,
            "move-pin": move_pin}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
