#!/usr/bin/env python3
"""Draws the floorplan of a placed DEF: cells by unit, macros with their halos, M8 and M9 straps and pins."""
import argparse
import re
from collections import Counter, defaultdict

import numpy as np

from ir_map_picture import save_png

# Units, then spares, the clock, reset and scan enable trees, and cells of no unit
GROUPS = [
    ("intake", "intake", ("u_intake.",), (31, 158, 119)),
    ("config", "configuration", ("u_config.",), (102, 166, 30)),
    ("tag", "tag path", ("u_tag_intake.",), (230, 171, 2)),
    ("state", "function state", ("u_func_state.",), (166, 118, 29)),
    ("queue", "queue control", ("u_queue_ctrl.",), (117, 112, 179)),
    ("store", "header store", ("u_hdr_store.",), (231, 41, 138)),
    ("sorter", "sorter", ("u_sorter.",), (242, 142, 43)),
    ("credit", "credit gate", ("u_credit_gate.", "cr_"), (23, 190, 207)),
    ("grant", "grant loop", ("u_grant_loop.",), (78, 121, 167)),
    ("egress", "egress", ("u_egress.",), (188, 189, 34)),
    ("spare", "spares", ("spare",), (0, 0, 0)),
    ("clock", "clock, reset and scan enable", ("clkbuf_", "clock_root", "macro_clock", "rst$"), (120, 120, 120)),
    ("other", "no unit found", (), (200, 200, 200)),
]
INDEX = {group[0]: index for index, group in enumerate(GROUPS)}
UNITS = set(range(INDEX["spare"]))

# Pin interfaces, each drawn in a lane of its own outside the die edge, with the unit that a
# leftover cell on such a port is counted in
INTERFACES = [
    ("intake in_*", re.compile(r"in_"), "intake"),
    ("egress eg_*", re.compile(r"eg_"), "egress"),
    ("credit return cr_*", re.compile(r"cr_"), "credit"),
    ("clock, reset, scan", re.compile(r"clk|rst_n|scan_"), "clock"),
]

# Supply straps, see-through
STRAP_COLOURS = {"VDD": (200, 30, 30), "VSS": (30, 60, 200)}
STRAP_ALPHA = 0.14

DIE_FILL = (250, 250, 250)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)

# Nets that say nothing about a unit: clocks, scan, and wide fanout until the last passes
SKIPPED_PINS = {"CLK", "clk", "SE", "SI"}
MAX_FANOUT = 40


def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": (0.0, 0.0), "outputs": set()}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and not macro["class"]:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    macro["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif macro is not None and words[1] in masters and masters[words[1]] is macro:
                        macro = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": [], "straps": [], "nets": []}
    section = None
    statement = ""
    net = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    dbu = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) / dbu for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue

            if section == "NETS":
                # Only the connections are read, never the routes.
                if words[0] == "-":
                    net = [words[1], []]
                    design["nets"].append(net)
                    words = words[2:]
                elif net is None or words[0] != "(":
                    net = None
                    continue
                for index, word in enumerate(words):
                    if word in ("+", ";"):
                        net = None
                        break
                    if word == "(":
                        net[1].append((words[index + 1], words[index + 2]))
                continue

            if section == "SPECIALNETS":
                # A stripe is a wire of two points, where * repeats a coordinate of the first.
                if words[0] == "-":
                    net = words[1]
                    continue
                while words and words[0] in ("+", "NEW", "ROUTED", "FIXED", "COVER", "SHIELD"):
                    words = words[1:]
                if len(words) < 12 or words[0] not in ("M8", "M9") or "STRIPE" not in words:
                    continue
                width = float(words[1]) / dbu
                point = words[words.index("STRIPE") + 1:]
                if width <= 0 or point[0] != "(" or point[4] != "(":
                    continue
                x0, y0 = float(point[1]), float(point[2])
                x1 = x0 if point[5] == "*" else float(point[5])
                y1 = y0 if point[6] == "*" else float(point[6])
                x0, y0, x1, y1 = (value / dbu for value in (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                vertical = x0 == x1
                design["straps"].append((net, words[0], x0 - width / 2 * vertical, y0 - width / 2 * (not vertical),
                                         x1 + width / 2 * vertical, y1 + width / 2 * (not vertical)))
                continue

            statement += " " + line.strip()
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "COMPONENTS":
                if "PLACED" not in words and "FIXED" not in words:
                    continue
                at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                halo = None
                if "HALO" in words:
                    at_halo = words.index("HALO")
                    halo = tuple(float(word) / dbu for word in words[at_halo + 1:at_halo + 5])
                design["components"][words[1]] = (words[2], float(words[at + 2]) / dbu, float(words[at + 3]) / dbu,
                                                  words[at + 5], halo)
            elif section == "PINS":
                if "NET" in words and words[words.index("NET") + 1] in ("VDD", "VSS"):
                    continue
                at = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
                if at is None or "LAYER" not in words:
                    continue
                design["pins"].append((words[1], float(words[at + 2]) / dbu, float(words[at + 3]) / dbu))
    return design


def unit_of_name(name):
    for index, (_, _, prefixes, _) in enumerate(GROUPS):
        if any(name.startswith(prefix) for prefix in prefixes):
            return index
    return None


def assign_units(design, masters, drawn):
    """Gives every drawn cell a unit: its own name first, then the units of the cells it feeds, then of its drivers."""
    unit = {name: unit_of_name(name.replace("\\", "")) for name in drawn}
    drawn = set(drawn)

    # Driver and loads of each net, without clock and scan pins
    narrow = (defaultdict(list), defaultdict(list))
    wide = (defaultdict(list), defaultdict(list))
    ports = {}
    scan_enable = set()
    for net, connections in design["nets"]:
        drivers = []
        loads = []
        for instance, pin in connections:
            if instance == "PIN" or instance not in drawn or pin in SKIPPED_PINS:
                continue
            if pin in masters[design["components"][instance][0]]["outputs"]:
                drivers.append(instance)
            else:
                loads.append(instance)
        if any(instance == "PIN" for instance, _ in connections):
            for instance in drivers + loads:
                ports.setdefault(instance, net)
        if any(pin == "SE" for _, pin in connections):
            scan_enable.update(drivers)
        if len(drivers) != 1:
            continue
        for fanin, fanout in (narrow, wide) if len(loads) <= MAX_FANOUT else (wide,):
            for load in loads:
                fanin[load].append(drivers[0])
                fanout[drivers[0]].append(load)

    # Nearest named cells downstream, then upstream, a level at a time, over narrow nets first
    for neighbours in (narrow[0], narrow[1], wide[0], wide[1]):
        frontier = [name for name, index in unit.items() if index in UNITS]
        while frontier:
            votes = defaultdict(Counter)
            for name in frontier:
                for other in neighbours.get(name, ()):
                    if unit[other] is None:
                        votes[other][unit[name]] += 1
            frontier = []
            for name, counter in votes.items():
                unit[name] = max(counter, key=lambda index: (counter[index], -index))
                frontier.append(name)

    # The scan enable tree is counted with the clock tree.
    frontier = [name for name in scan_enable if unit[name] is None]
    while frontier:
        for name in frontier:
            unit[name] = INDEX["clock"]
        frontier = [driver for name in frontier for driver in wide[0].get(name, ()) if unit[driver] is None]

    # Cells left over that sit on a port take the unit of its interface, such as tie cells.
    for name, net in ports.items():
        if unit[name] is None:
            unit[name] = next((INDEX[key] for _, pattern, key in INTERFACES if pattern.match(net)), None)

    return {name: (INDEX["other"] if index is None else index) for name, index in unit.items()}


def box_of(component, masters):
    master, x, y, orient, _ = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def macro_label(name):
    match = re.search(r"copy_([a-z])(\d+)", name)
    if match:
        return f"{match.group(1).upper()}{match.group(2)}"
    match = re.search(r"bank\\?\[(\d+)", name)
    if match:
        return f"bank {match.group(1)}"
    return name.split(".")[-1]


def smooth(values, size):
    """Mean over a size x size window, the window cut at the edges."""
    for axis in (0, 1):
        padded = np.concatenate([np.zeros_like(values.take([0], axis=axis)), values], axis=axis).cumsum(axis=axis)
        length = values.shape[axis]
        upper = np.minimum(np.arange(length) + size // 2 + 1, length)
        lower = np.maximum(np.arange(length) - size // 2, 0)
        shape = [1, 1]
        shape[axis] = length
        values = (padded.take(upper, axis=axis) - padded.take(lower, axis=axis)) / (upper - lower).reshape(shape)
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--png", required=True)
    parser.add_argument("--name", help="the level's name for the title, if not the DEF's design")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels a micron")
    parser.add_argument("--supersample", type=int, default=4, help="samples a pixel edge for the cell colours")
    parser.add_argument("--smooth", type=int, default=5, help="pixels of the window for each pixel's unit (odd)")
    parser.add_argument("--shades", type=int, default=4, help="shades of cell density")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    if args.name:
        design["name"] = args.name
    die = design["die"]
    components = design["components"]
    missing = sorted({component[0] for component in components.values()} - set(masters))
    if missing:
        parser.error(f"no LEF gives the masters {' '.join(missing[:5])}")

    # Cells drawn, without fill, decap and tap cells
    macros = [name for name, component in components.items() if masters[component[0]]["class"].startswith("BLOCK")]
    cells = [name for name, component in components.items()
             if masters[component[0]]["class"].startswith("CORE")
             and not re.search(r"SPACER|WELLTAP|ANTENNA", masters[component[0]]["class"])]
    unit = assign_units(design, masters, cells + macros)
    counts = Counter(unit[name] for name in cells)

    # Cell colours: each pixel takes the unit with most cell area within the smoothing window, and
    # a shade for the share of that window that holds cells. Few colours keep the PNG small.
    scale = args.scale
    samples = args.supersample
    width = int(np.ceil((die[2] - die[0]) * scale))
    height = int(np.ceil((die[3] - die[1]) * scale))
    fine = scale * samples
    labels = np.zeros((height * samples, width * samples), dtype=np.uint8)
    for name in cells:
        x0, y0, x1, y1 = box_of(components[name], masters)
        labels[int(round((y0 - die[1]) * fine)):int(round((y1 - die[1]) * fine)),
               int(round((x0 - die[0]) * fine)):int(round((x1 - die[0]) * fine))] = unit[name] + 1
    blocks = labels.reshape(height, samples, width, samples)
    shares = np.stack([smooth((blocks == index).mean(axis=(1, 3)), args.smooth) for index in range(len(GROUPS) + 1)])
    cover = np.ceil((1 - shares[0]) * args.shades - 0.5)[..., None] / args.shades
    unit_colours = np.array([group[3] for group in GROUPS], dtype=float)
    die_image = (unit_colours[shares[1:].argmax(axis=0)] * cover + np.array(DIE_FILL, dtype=float) * (1 - cover))[::-1]

    # Page: title above, pin lanes west and east, legend below
    lane = 10
    margin_x = 8 + lane * len(INTERFACES) + 6
    top = 62
    legend_rows = 7
    row_height = 19
    page_height = top + height + 18 + legend_rows * row_height + 6
    page_width = width + 2 * margin_x
    page = np.zeros((page_height, page_width, 3))
    page[:] = BACKGROUND
    page[top:top + height, margin_x:margin_x + width] = die_image
    texts = []

    def pixel(x, y):
        return margin_x + (x - die[0]) * scale, top + height - (y - die[1]) * scale

    def span(x0, y0, x1, y1):
        px0, py1 = pixel(x0, y0)
        px1, py0 = pixel(x1, y1)
        left, upper = int(round(px0)), int(round(py0))
        return left, max(int(round(px1)), left + 1), upper, max(int(round(py1)), upper + 1)

    def fill(x0, y0, x1, y1, colour, alpha=1.0):
        left, right, upper, lower = span(x0, y0, x1, y1)
        area = page[max(upper, 0):lower, max(left, 0):right]
        area[:] = area * (1 - alpha) + np.array(colour, dtype=float) * alpha

    def frame(x0, y0, x1, y1, colour, dash=0, alpha=1.0):
        left, right, upper, lower = span(x0, y0, x1, y1)
        right, lower = right - 1, lower - 1
        across = np.arange(left, right + 1)
        down = np.arange(upper, lower + 1)
        if dash:
            across = across[((across - left) // dash) % 2 == 0]
            down = down[((down - upper) // dash) % 2 == 0]
        for row in (upper, lower):
            page[row, across] = page[row, across] * (1 - alpha) + np.array(colour) * alpha
        for column in (left, right):
            page[down, column] = page[down, column] * (1 - alpha) + np.array(colour) * alpha

    # Spare cells stay visible however few they are.
    for name in cells:
        if unit[name] == INDEX["spare"]:
            left, right, upper, lower = span(*box_of(components[name], masters))
            page[upper - 1:lower + 1, left - 1:right + 1] = GROUPS[INDEX["spare"]][3]

    # Macros, darker than their unit, and halos
    for name in macros:
        x0, y0, x1, y1 = box_of(components[name], masters)
        fill(x0, y0, x1, y1, np.array(GROUPS[unit[name]][3], dtype=float) * 0.7)
        halo = components[name][4]
        if halo:
            frame(x0 - halo[0], y0 - halo[1], x1 + halo[2], y1 + halo[3], (40, 40, 40), dash=3)
        frame(x0, y0, x1, y1, INK)
        centre_x, centre_y = pixel((x0 + x1) / 2, (y0 + y1) / 2)
        texts.append((centre_x, centre_y, macro_label(name), (255, 255, 255), "centre"))

    # Straps over everything
    for net, layer, x0, y0, x1, y1 in design["straps"]:
        colour = STRAP_COLOURS.get(net, INK)
        fill(x0, y0, x1, y1, colour, STRAP_ALPHA)
    frame(*die, INK)

    # Pins in lanes by interface
    pin_counts = Counter()
    for name, x, y in design["pins"]:
        lane_index = next((index for index, (_, pattern, _) in enumerate(INTERFACES) if pattern.match(name)), None)
        if lane_index is None:
            continue
        pin_counts[lane_index] += 1
        colour = GROUPS[INDEX[INTERFACES[lane_index][2]]][3]
        row = int(round(pixel(x, y)[1]))
        start = 2 + lane_index * lane
        if x < (die[0] + die[2]) / 2:
            page[row - 1:row + 1, margin_x - start - lane + 2:margin_x - start] = colour
        else:
            page[row - 1:row + 1, margin_x + width + start:margin_x + width + start + lane - 2] = colour

    # Title and edges
    cell_total = sum(counts.values())
    texts.append((margin_x, 12, f"{design['name']}, {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um: "
                  f"{cell_total:,} standard cells by unit, without fill, decap and tap cells, {len(macros)} macros",
                  INK, "left"))
    texts.append((margin_x, 32, "west: intake in_*, clk, rst_n, scan_in", INK, "left"))
    texts.append((margin_x + width, 32, "east: egress eg_*, credit return cr_*, scan_out", INK, "right"))

    # Legend in columns
    entries = [(GROUPS[index][3], f"{GROUPS[index][1]} ({counts[index]:,})") for index in range(len(GROUPS))
               if index in UNITS or index == INDEX["spare"] or counts[index]]
    halo_um = max((component[4][0] for component in components.values() if component[4]), default=0.0)
    entries.append(((110, 110, 110), "macros, darker than their unit"))
    entries.append((DIE_FILL, f"macro halos, {halo_um:g} um (dashed)"))
    for net, colour in STRAP_COLOURS.items():
        layers = sorted({layer for strap_net, layer, *_ in design["straps"] if strap_net == net})
        widths = sorted({round(min(x1 - x0, y1 - y0), 3) for strap_net, _, x0, y0, x1, y1 in design["straps"] if strap_net == net})
        entries.append((np.array(DIE_FILL) * (1 - 3 * STRAP_ALPHA) + np.array(colour) * 3 * STRAP_ALPHA,
                        f"{net} straps {' and '.join(layers)}, {' and '.join(f'{w:g}' for w in widths)} um"))
    for index, (label, _, key) in enumerate(INTERFACES):
        entries.append((GROUPS[INDEX[key]][3], f"pins: {label} ({pin_counts[index]})"))
    columns = int(np.ceil(len(entries) / legend_rows))
    column_width = (page_width - 10) // columns
    legend_top = top + height + 18
    for number, (colour, label) in enumerate(entries):
        left = 10 + (number // legend_rows) * column_width
        row = legend_top + (number % legend_rows) * row_height
        page[row:row + 12, left:left + 18] = colour
        page[row, left:left + 18] = page[row + 11, left:left + 18] = INK
        page[row:row + 12, left] = page[row:row + 12, left + 17] = INK
        if "halo" in label:
            page[row + 1:row + 11, left + 1:left + 17] = DIE_FILL
            page[row + 3, left + 3:left + 15:2] = page[row + 8, left + 3:left + 15:2] = (40, 40, 40)
        texts.append((left + 24, row + 6, label, INK, "left"))

    save_png(args.png, page, texts)
    print(f"{args.png}: {cell_total} cells, " + ", ".join(f"{GROUPS[index][1]} {counts[index]}" for index in range(len(GROUPS)))
          + f", {len(macros)} macros, {len(design['straps'])} straps, {sum(pin_counts.values())} pins")


if __name__ == "__main__":
    main()
