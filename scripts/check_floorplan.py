#!/usr/bin/env python3
"""Holds a placed or final DEF and the flow settings to the floorplan, scan, layer and Vt targets of the specification."""
import argparse
import fnmatch
import math
import os
import re
import sys
import tomllib

from pin_plan import PinFileError, read_pin_file

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
KIT_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
            "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x128.lef", "fakeregfile_64x64.lef"]
TOLERANCE = 1e-3
SLVT_SUFFIX = "_ASAP7_75t_SL"


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if not match:
            continue
        value = match.group(2).strip("{}")
        try:
            settings[match.group(1)] = float(value)
        except ValueError:
            settings[match.group(1)] = value.split() if match.group(2).startswith("{") else value
    return settings


def read_lef(paths):
    masters = {}
    vias = {}
    for path in paths:
        name = None
        via = None
        for line in open(path):
            words = line.split()
            if name is None and via is None and len(words) == 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name is None and via is None and len(words) >= 2 and words[0] == "VIA":
                via = words[1]
                vias[via] = set()
            elif via and words[:1] == ["LAYER"]:
                vias[via].add(words[1].rstrip(";"))
            elif via and words == ["END", via]:
                via = None
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    return masters, vias


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"die": die, "rows": [], "components": {}, "pins": {}, "nets": {}, "wired_layers": {}, "vias": {},
              "net_vias": {}}
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((site, float(x) / units, float(y) / units, int(count_x), int(count_y),
                               float(step_x) / units, float(step_y) / units))
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        component = {"master": words[2], "placed": None, "orient": None, "halo": None}
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", item)
        if placed:
            component["placed"] = (float(placed.group(2)) / units, float(placed.group(3)) / units)
            component["orient"] = placed.group(4)
        halo = re.search(r"\+ HALO (?:SOFT )?(\S+) (\S+) (\S+) (\S+)", item)
        if halo:
            component["halo"] = [float(v) / units for v in halo.groups()]
        design["components"][words[1]] = component
    for item in statements(text, "PINS"):
        words = item.split()
        layers = re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", item)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", item)
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        use = re.search(r"\+ USE (\S+)", item)
        design["pins"][words[1]] = {
            "net": words[4] if len(words) > 4 and words[3] == "NET" else words[1],
            "layers": [layer[0] for layer in layers],
            "at": (float(placed.group(1)) / units, float(placed.group(2)) / units) if placed else None,
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
        }
    for item in statements(text, "VIAS"):
        words = item.split()
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", item)
        design["vias"][words[1]] = set(layers.groups()) if layers else set(re.findall(r"\+ RECT (\S+)", item))
    for item in statements(text, "NETS"):
        name = item.split()[1]
        # Only the part ahead of the first option names pins. The points of a routed net's wires
        # follow it, in the same brackets.
        connections = re.split(r"\s\+\s", item.replace("+ SYNTHESIZED", ""), maxsplit=1)[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", connections)
        design["wired_layers"][name] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", item))
        design["net_vias"][name] = set(re.findall(r"\) (\w+)(?=\s|$)", item))
    return design


class Checker:
    def __init__(self):
        self.faults = []
        self.notes = []

    def fail(self, check, text):
        self.faults.append(f"{check}: {text}")

    def note(self, text):
        self.notes.append(text)


def core_box(design, settings):
    lx, ly, ux, uy = design["die"]
    return (lx + settings["core_margin_x"], ly + settings["core_margin_y"],
            ux - settings["core_margin_x"], uy - settings["core_margin_y"])


def row_height(design, masters):
    return masters[design["rows"][0][0]]["size"][1]


def macro_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if ORIENTATIONS.get(component["orient"], "R0") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    x, y = component["placed"]
    return x, y, x + width, y + height


def areas(checker, design, masters):
    """Standard-cell, macro and tap area, and the standard cells by master; fill and decap cells count as none."""
    cells = macros = taps = 0.0
    masters_used = {}
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            checker.fail("outline", f"no LEF for {component['master']}")
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif "WELLTAP" in master["class"] or "ENDCAP" in master["class"]:
            taps += area
        elif "SPACER" not in master["class"]:
            cells += area
            masters_used[component["master"]] = masters_used.get(component["master"], 0) + 1
    return cells, macros, taps, masters_used


def check_outline(checker, design, floorplan, masters, settings, starting=True):
    lx, ly, ux, uy = design["die"]
    aspect = settings["core_aspect"]
    die_aspect = (ux - lx) / (uy - ly)
    if abs(die_aspect / aspect - 1) > 0.01:
        checker.fail("outline", f"die is {ux - lx:.2f} x {uy - ly:.2f} um, aspect {die_aspect:.3f}, not {aspect:g}:1")
    core = core_box(floorplan, settings)
    core_aspect = (core[2] - core[0]) / (core[3] - core[1])
    if abs(core_aspect / aspect - 1) > 0.01:
        checker.fail("outline", f"core aspect {core_aspect:.3f}, not {aspect:g}:1")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    height = row_height(floorplan, masters)
    rows = floorplan["rows"]
    row_box = (min(row[1] for row in rows), min(row[2] for row in rows),
               max(row[1] + row[3] * row[5] for row in rows), max(row[2] for row in rows) + height)
    if any(abs(a - b) > TOLERANCE for a, b in zip(row_box, core)):
        checker.fail("outline", f"the rows span {row_box}, not the core {core}")
    if not starting:
        return
    cells, macros, taps, _ = areas(checker, floorplan, masters)
    utilization = 100 * (cells + macros) / core_area
    target = 100 * settings["core_utilization"]
    checker.note(f"floorplan: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, cells {cells:.0f} um2, "
                 f"macros {macros:.0f} um2, utilization {utilization:.1f}% ({100 * (cells + macros + taps) / core_area:.1f}% with taps)")
    # The outline is fixed at RTL freeze for the frozen scan netlist, whose cell area it records,
    # so any later change of the netlist fails here until the outline is fixed again.
    checker.note(f"floorplan: the outline was fixed for {settings['outline_cell_area']:.0f} um2 of cells")
    if abs(cells - settings["outline_cell_area"]) > 0.5:
        checker.fail("utilization", f"the scan netlist has {cells:.1f} um2 of cells, the outline was fixed for "
                                    f"{settings['outline_cell_area']:.0f} um2")
    if abs(utilization - target) > 0.5:
        checker.fail("utilization", f"{utilization:.1f}% at the floorplan, target {target:g}% +- 0.5 points")


def check_final(checker, design, masters, settings, slvt_limit):
    core = core_box(design, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells, macros, taps, masters_used = areas(checker, design, masters)
    utilization = 100 * (cells + macros) / core_area
    ceiling = 100 * settings["place_density"]
    count = sum(masters_used.values())
    slvt = sum(number for master, number in masters_used.items() if master.endswith(SLVT_SUFFIX))
    share = 100 * slvt / count if count else 0.0
    checker.note(f"final: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, cells {cells:.0f} um2, "
                 f"macros {macros:.0f} um2, utilization {utilization:.1f}% ({100 * (cells + macros + taps) / core_area:.1f}% with taps)")
    checker.note(f"final: {slvt} SLVT of {count} standard cells, {share:.1f}%")
    # The placer spreads cells to the placement density at most, so a final layout above it has
    # grown past what the floorplan was sized for.
    if utilization > ceiling:
        checker.fail("utilization", f"{utilization:.1f}% in the final layout, above the placement density of {ceiling:.0f}%")
    if share > slvt_limit:
        checker.fail("slvt", f"{share:.1f}% of the standard cells are SLVT ({slvt} of {count}), limit {slvt_limit:g}%")


def check_macros(checker, design, masters, settings):
    halo_min = settings["macro_halo"]
    core = core_box(design, settings)
    height = row_height(design, masters)
    placed = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"], {})
        if not master.get("class", "").startswith("BLOCK"):
            continue
        if component["placed"] is None:
            checker.fail("macros", f"{name} is not placed")
            continue
        placed[name] = component
        halo = component["halo"]
        if halo is None or min(halo) < halo_min - TOLERANCE:
            checker.fail("halo", f"{name} has a halo of {halo}, less than {halo_min:g} um")
        box = macro_box(component, masters)
        if box[0] < core[0] - TOLERANCE or box[1] < core[1] - TOLERANCE or box[2] > core[2] + TOLERANCE or box[3] > core[3] + TOLERANCE:
            checker.fail("macros", f"{name} leaves the core")

    boxes = {name: macro_box(component, masters) for name, component in placed.items()}
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                checker.fail("macros", f"{first} overlaps {second}")

    # Keep-outs: no cell and no row within the halo
    for name, box in boxes.items():
        keep_out = (box[0] - halo_min, box[1] - halo_min, box[2] + halo_min, box[3] + halo_min)
        for row in design["rows"]:
            row_box = (row[1], row[2], row[1] + row[3] * row[5], row[2] + height)
            if row_box[0] < keep_out[2] - TOLERANCE and keep_out[0] < row_box[2] - TOLERANCE and \
                    row_box[1] < keep_out[3] - TOLERANCE and keep_out[1] < row_box[3] - TOLERANCE:
                checker.fail("keep-out", f"a row at y {row[2]:.3f} reaches into the halo of {name}")
                break
        intruders = 0
        for other, component in design["components"].items():
            master = masters.get(component["master"], {})
            if master.get("class", "").startswith("BLOCK") or component["placed"] is None:
                continue
            x, y = component["placed"]
            width, cell_height = master.get("size", (0, 0))
            if x < keep_out[2] - TOLERANCE and keep_out[0] < x + width - TOLERANCE and \
                    y < keep_out[3] - TOLERANCE and keep_out[1] < y + cell_height - TOLERANCE:
                intruders += 1
        if intruders:
            checker.fail("keep-out", f"{intruders} cells stand within the halo of {name}")

    banks = sorted((name for name, component in placed.items() if component["master"] == settings["bank_master"]),
                   key=lambda name: boxes[name][0])
    states = [name for name, component in placed.items() if component["master"] == settings["state_master"]]
    if len(banks) != 4:
        checker.fail("banks", f"{len(banks)} header banks placed, expected 4")
        return
    orients = [ORIENTATIONS.get(placed[name]["orient"], placed[name]["orient"]) for name in banks]
    if orients != ["MY", "R0", "MY", "R0"]:
        checker.fail("banks", f"orientations west to east are {orients}, expected MY, R0, MY, R0")
    for name in banks:
        if core[3] - boxes[name][3] > height + TOLERANCE:
            checker.fail("banks", f"{name} stands {core[3] - boxes[name][3]:.3f} um below the north core edge")
    for first, second in [(banks[0], banks[1]), (banks[2], banks[3])]:
        channel = boxes[second][0] - boxes[first][2]
        if channel < 2 * halo_min - TOLERANCE:
            checker.fail("banks", f"the pin channel between {first} and {second} is {channel:.2f} um")
    west_band = core[0] + (core[2] - core[0]) * 28 / 230
    bank_west = boxes[banks[0]][0]
    bank_east = boxes[banks[-1]][2]
    for pattern, where in [(" ".join(settings["copy_i_pattern"]), "west"), (" ".join(settings["copy_g_pattern"]), "south")]:
        copies = [name for name in states if fnmatch.fnmatchcase(name, pattern)]
        if len(copies) != 2:
            checker.fail("function state", f"{len(copies)} macros match {pattern}, expected 2")
        for name in copies:
            box = boxes[name]
            if where == "west" and box[2] > west_band + TOLERANCE:
                checker.fail("function state", f"{name} reaches x {box[2]:.1f}, east of the west band ({west_band:.1f})")
            if where == "south" and (box[1] - core[1] > height + TOLERANCE or box[0] < bank_west - TOLERANCE
                                     or box[2] > bank_east + TOLERANCE):
                checker.fail("function state", f"{name} is not at the south edge under the header banks")


def check_pins(checker, design, settings):
    lx, ly, ux, uy = design["die"]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            checker.fail("pins", f"{name} is not placed")
            continue
        x, y = pin["at"]
        if abs(x - lx) < 1.0:
            edge = "west"
        elif abs(x - ux) < 1.0:
            edge = "east"
        elif abs(y - ly) < 1.0 or abs(y - uy) < 1.0:
            edge = "north or south"
        else:
            edge = "inside"
        west = any(fnmatch.fnmatchcase(name, pattern) for pattern in settings["west_pins"])
        east = any(fnmatch.fnmatchcase(name, pattern) for pattern in settings["east_pins"])
        wanted = "west" if west else "east" if east else None
        if wanted is None:
            checker.fail("pins", f"{name} belongs to no edge")
        elif edge != wanted:
            checker.fail("pins", f"{name} is on the {edge} edge, not {wanted}")
        for layer in pin["layers"]:
            if layer not in settings["pin_layers"]:
                checker.fail("pins", f"{name} is on {layer}, not on {' or '.join(settings['pin_layers'])}")


def check_pin_plan(checker, design, path):
    """Every signal pin where the pin file puts it, on its layer, and no pin of the file left out."""
    if not path:
        checker.fail("pin file", "none given, and the settings set no pin_file")
        return
    try:
        plan = read_pin_file(path)
    except (PinFileError, OSError) as error:
        checker.fail("pin file", str(error))
        return
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["at"] is None:
            continue
        if name not in plan:
            checker.fail("pins", f"{name} is not in {path}")
            continue
        row = plan[name]
        x, y = pin["at"]
        if pin["layers"] != [row["layer"]] or abs(x - row["x"]) > TOLERANCE or abs(y - row["y"]) > TOLERANCE:
            checker.fail("pins", f"{name} is at ({x:.3f}, {y:.3f}) on {' '.join(pin['layers'])}, "
                                 f"{path} puts it at ({row['x']:.3f}, {row['y']:.3f}) on {row['layer']}")
    unknown = [name for name in plan if name not in design["pins"]]
    if unknown:
        checker.fail("pins", f"{path} names {len(unknown)} ports that the design lacks: {', '.join(unknown[:8])}")


def check_scan(checker, design, settings):
    components = design["components"]
    readers = {}
    outputs_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if pin in ("QN", "Y"):
                outputs_of[instance] = net
            readers.setdefault(net, []).append((instance, pin))
    # Spare flip-flops stay off the chains, with their inputs on a tie cell.
    spares = {name for name, component in components.items()
              if component["master"].startswith("SDFH") and name.startswith("spare_")}
    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")} - spares
    plain = [name for name, component in components.items() if re.match(r"(DFF|DHL|DLL)", component["master"])]
    if plain:
        checker.fail("scan", f"{len(plain)} registers are no scan flip-flops, such as {plain[0]}")
    ports = {design["pins"][name]["net"]: name for name in design["pins"] if re.fullmatch(r"scan_out\[\d+\]", name)}

    def next_stop(net):
        """The scan inputs and scan_out ports that a net reaches through buffers and inverters."""
        found = []
        todo = [net]
        visited = set()
        while todo:
            net = todo.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in ports:
                found.append(("PIN", ports[net]))
            for instance, pin in readers.get(net, []):
                master = components[instance]["master"]
                if pin == "SI" and instance in flops:
                    found.append((instance, pin))
                elif pin == "A" and master.startswith(("BUF", "HB", "INV", "CKINV")) and instance in outputs_of:
                    todo.append(outputs_of[instance])
        return found

    chains = {}
    seen = set()
    inputs = sorted(name for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name))
    for port in inputs:
        net = design["pins"][port]["net"]
        length = 0
        end = None
        while True:
            stops = next_stop(net)
            if len(stops) != 1:
                text = "forks" if stops else "stops"
                checker.fail("scan", f"the chain from {port} {text} after {length} flip-flops")
                break
            instance, pin = stops[0]
            if instance == "PIN":
                end = pin
                break
            if instance in seen:
                checker.fail("scan", f"{instance} is in two chains")
                break
            seen.add(instance)
            length += 1
            net = outputs_of.get(instance)
        chains[port] = (length, end)
    if len(chains) != int(settings["scan_chains"]):
        checker.fail("scan", f"{len(chains)} chains, expected {int(settings['scan_chains'])}")
    lengths = [length for length, _ in chains.values()]
    if lengths and max(lengths) - min(lengths) > 1:
        checker.fail("scan", f"chain lengths {min(lengths)} to {max(lengths)} are not balanced")
    missing = flops - seen
    if missing:
        checker.fail("scan", f"{len(missing)} scan flip-flops are on no chain, such as {sorted(missing)[0]}")
    ends = [end for _, end in chains.values() if end]
    if len(set(ends)) != len(ends):
        checker.fail("scan", "two chains end at the same scan_out port")
    spare_inputs = {instance: net for net, pins in design["nets"].items() for instance, pin in pins
                    if pin == "SI" and instance in spares}
    for name in sorted(spares):
        net = spare_inputs.get(name)
        drivers = [instance for instance, pin in design["nets"].get(net, []) if pin in ("L", "H")]
        if not drivers or not components[drivers[0]]["master"].startswith("TIE"):
            checker.fail("scan", f"spare flip-flop {name} has its scan input on {net or 'no net'}, not on a tie cell")
    checker.note(f"scan: {len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flip-flops"
                 f", {len(spares)} spare flip-flops off the chains")


def check_layers(checker, design, vias, settings, limits):
    top = settings["top_signal_layer"]
    top_number = int(top.lstrip("M"))
    signal_top = settings["signal_layers"].split("-")[1]
    if signal_top != top:
        checker.fail("layers", f"signal layers {settings['signal_layers']} end above {top}")
    if limits is not None and limits.get("routing", {}).get("top_layer") != top:
        checker.fail("layers", f"the limits name {limits.get('routing', {}).get('top_layer')} as top layer, the flow {top}")
    for net, layers in design["wired_layers"].items():
        high = [layer for layer in layers if layer.startswith("M") and int(layer[1:]) > top_number]
        if high:
            checker.fail("layers", f"signal net {net} is wired on {', '.join(sorted(high))}")
        for via in design["net_vias"].get(net, ()):
            layers = design["vias"].get(via) or vias.get(via, set())
            high = [layer for layer in layers if re.fullmatch(r"M\d+", layer) and int(layer[1:]) > top_number]
            if high:
                checker.fail("layers", f"signal net {net} has via {via} up to {', '.join(sorted(high))}")
                break
    for name, pin in design["pins"].items():
        for layer in pin["layers"]:
            if layer.startswith("M") and int(layer[1:]) > top_number and pin["use"] not in ("POWER", "GROUND"):
                checker.fail("layers", f"pin {name} is on {layer}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed or final design")
    parser.add_argument("--floorplan-def", help="the same design before placement, for utilization at floorplan")
    parser.add_argument("--final", action="store_true",
                        help="the DEF is the routed final layout: check utilization against the placement density and the SLVT share")
    parser.add_argument("--slvt-limit", type=float, default=32.0, help="largest SLVT share of the standard cells in percent")
    parser.add_argument("--settings", action="append",
                        help="settings files, later ones overriding earlier ones (default flow/settings.tcl)")
    parser.add_argument("--limits", help="the specification's limits file")
    parser.add_argument("--pins", help="pin file that every signal pin must follow; default pin_file of the settings")
    parser.add_argument("--lef", action="append", help="LEF files; default the kit's")
    args = parser.parse_args()

    lefs = args.lef or [os.path.join(os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")),
                                     "lef", name) for name in KIT_LEFS]
    masters, vias = read_lef(lefs)
    settings = {}
    for path in args.settings or ["flow/settings.tcl"]:
        settings.update(read_settings(path))
    design = read_def(args.placed)
    floorplan = read_def(args.floorplan_def) if args.floorplan_def else design
    limits = tomllib.load(open(args.limits, "rb")) if args.limits else None

    checker = Checker()
    check_outline(checker, design, floorplan, masters, settings, starting=not args.final or bool(args.floorplan_def))
    if args.final:
        check_final(checker, design, masters, settings, args.slvt_limit)
    check_macros(checker, design, masters, settings)
    check_pins(checker, design, settings)
    check_pin_plan(checker, design, args.pins or settings.get("pin_file"))
    check_scan(checker, design, settings)
    check_layers(checker, design, vias, settings, limits)

    name = "final check" if args.final else "floorplan check"
    for note in checker.notes:
        print(note)
    for fault in checker.faults:
        print(f"FAIL {fault}")
    if checker.faults:
        print(f"{name}: {len(checker.faults)} faults")
        sys.exit(1)
    print(f"{name} passed")


if __name__ == "__main__":
    main()
