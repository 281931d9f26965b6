#!/usr/bin/env python3
"""Compares a layout after a functional ECO with its start: in the DEF, cells, pins, supplies and the
outline must be the same, and in the GDS, every cell instance and every shape off the metal and via
layers. The layers whose wires or vias changed are listed."""
import argparse
import collections
import re
import sys

# Sections whose every statement must be unchanged by a change in metal and vias
FROZEN_SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS")
ROUTING_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SEGMENT_KEYWORDS = {"(", ")", "*", "RECT", "MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"}


def statements(path):
    """Yields (section, statement) for the DEF's statements, and (None, line) outside sections."""
    section = None
    parts = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if section is None:
                match = re.match(r"(\w+)\s+\d+\s*;$", text)
                if match and match.group(1) in FROZEN_SECTIONS + ("NETS", "VIAS", "NONDEFAULTRULES"):
                    section = match.group(1)
                else:
                    yield None, text
                continue
            if text == f"END {section}":
                section = None
                continue
            parts.append(text)
            if text.endswith(";"):
                yield section, " ".join(parts)
                parts = []


def split_net(statement):
    """A net statement as its name and header, and its routing segments by their layer."""
    tokens = statement.rstrip(";").split()
    name = tokens[1]
    header = []
    segments = []
    current = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ROUTING_STARTS:
            current = []
            segments.append(current)
            index += 2
            continue
        if token == "NEW" and current is not None:
            current = []
            segments.append(current)
        elif token == "+":
            current = None
            header.append(token)
        elif current is not None:
            current.append(token)
        else:
            header.append(token)
        index += 1
    return name, " ".join(header), [" ".join(segment) for segment in segments if segment]


def segment_layers(segment, cut_of):
    """The layers that a routing segment draws on: its wire layer, and the cut of its via."""
    tokens = segment.split()
    layers = set()
    points = tokens.count("(")
    if points >= 2 or "RECT" in tokens:
        layers.add(tokens[0])
    for position, token in enumerate(tokens[1:], 1):
        if token in SEGMENT_KEYWORDS or re.fullmatch(r"-?\d+", token):
            continue
        if tokens[position - 1] in ("MASK", "STYLE", "TAPERRULE"):
            continue
        layers.add(cut_of.get(token, f"via {token}"))
    return layers


def layer_order(layer):
    """M1, V1, M2 and so on, in the order of the stack."""
    number = re.search(r"\d+", layer)
    return (int(number.group()) if number else 0, 0 if layer.startswith("V") else -1, layer)


def lef_cuts(paths):
    """Via name to its cut layer, from the technology LEF."""
    cut_layers = set()
    cut_of = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1", text, re.S | re.M):
            if re.search(r"\bTYPE\s+CUT\b", body):
                cut_layers.add(name)
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1", text, re.S | re.M):
            for layer in re.findall(r"\bLAYER\s+(\S+)\s*;", body):
                if layer in cut_layers:
                    cut_of[name] = layer
    return cut_layers, cut_of


def read(path):
    design = {"frame": [], "sections": collections.defaultdict(set), "vias": {}, "nets": {}}
    for section, text in statements(path):
        if section is None:
            design["frame"].append(text)
        elif section == "NETS":
            name, header, segments = split_net(text)
            design["nets"][name] = (header, collections.Counter(segments))
        elif section == "VIAS":
            design["vias"][text.split()[1]] = text
        elif section != "NONDEFAULTRULES":
            design["sections"][section].add(text)
    return design


def layer_names(lyp):
    """GDS layer and datatype to the name of the layer, from KLayout's layer properties."""
    names = {}
    with open(lyp) as stream:
        for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)", stream.read()):
            names[(int(layer), int(datatype))] = name
    return names


def compare_gds(start_path, changed_path, names):
    """Failures, the layers of the top cell's own shapes that differ, and the vias placed or
    removed with their layers."""
    import klayout.db as db

    layouts = []
    for path in (start_path, changed_path):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    failures = []

    def name_of(info):
        return names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")

    def placements(layout):
        return collections.Counter((layout.cell(inst.cell_index).name, str(inst.trans))
                                   for inst in layout.top_cell().each_inst())

    # Vias are cells of their own in the stream, and may differ; no other cell may.
    before, after = placements(layouts[0]), placements(layouts[1])
    difference = (before - after) + (after - before)
    cells = sorted({name for name, _ in difference if not name.startswith("VIA")})
    if cells:
        failures.append(f"GDS: placements of {len(cells)} cells differ, such as {', '.join(cells[:5])}")
    vias = {}
    for name in sorted({name for name, _ in difference if name.startswith("VIA")}):
        layout = layouts[1] if layouts[1].cell(name) else layouts[0]
        via = layout.cell(name)
        vias[name] = sorted({name_of(layout.get_info(index)) for index in layout.layer_indexes()
                             if not via.shapes(index).is_empty()})

    # Shapes drawn in the top cell itself, layer by layer
    layers = set()
    infos = {(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()}
    for key in sorted(infos):
        regions = []
        for layout in layouts:
            index = layout.find_layer(*key)
            regions.append(db.Region(layout.top_cell().shapes(index)) if index is not None else db.Region())
        if not (regions[0] ^ regions[1]).is_empty():
            layers.add(names.get(key, f"{key[0]}/{key[1]}"))
    return failures, layers, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the signed-off layout")
    parser.add_argument("changed", help="DEF after the ECO")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for the vias' cut layers")
    parser.add_argument("--gds", nargs=2, metavar=("START", "CHANGED"), help="both layouts' GDS")
    parser.add_argument("--lyp", help="KLayout layer properties, for the GDS layers' names")
    args = parser.parse_args()

    cut_layers, cut_of = lef_cuts(args.lef)
    start = read(args.start)
    changed = read(args.changed)
    for design in (start, changed):
        for name, text in design["vias"].items():
            for layer in re.findall(r"\S+", text):
                if layer in cut_layers:
                    cut_of.setdefault(name, layer)

    failures = []

    # Everything but the routing of signal nets
    frame_start = [line for line in start["frame"] if not line.startswith(("DESIGN ", "VERSION"))]
    frame_changed = [line for line in changed["frame"] if not line.startswith(("DESIGN ", "VERSION"))]
    if frame_start != frame_changed:
        failures.append("outline, rows, tracks or units differ")
    for section in FROZEN_SECTIONS:
        removed = start["sections"][section] - changed["sections"][section]
        added = changed["sections"][section] - start["sections"][section]
        if removed or added:
            sample = sorted(added)[:3] + sorted(removed)[:3]
            failures.append(f"{section}: {len(removed)} statements gone, {len(added)} new or changed, "
                            f"such as {' | '.join(item[:120] for item in sample)}")
        print(f"functional_eco_compare: {section.lower()}: {len(removed)} gone, {len(added)} new or changed")

    # Signal nets
    names = set(start["nets"]) | set(changed["nets"])
    new_nets = sorted(names - set(start["nets"]))
    gone_nets = sorted(names - set(changed["nets"]))
    reconnected = []
    rerouted = []
    layers = collections.Counter()
    for name in sorted(names):
        header_start, segments_start = start["nets"].get(name, ("", collections.Counter()))
        header_changed, segments_changed = changed["nets"].get(name, ("", collections.Counter()))
        if header_start != header_changed:
            reconnected.append(name)
        difference = (segments_start - segments_changed) + (segments_changed - segments_start)
        if difference:
            rerouted.append(name)
            touched = set()
            for segment in difference:
                touched |= segment_layers(segment, cut_of)
            layers.update(touched)
    print(f"functional_eco_compare: nets: {len(new_nets)} new, {len(gone_nets)} gone, "
          f"{len(reconnected)} with other pins, {len(rerouted)} with other wires")
    for name in new_nets:
        print(f"functional_eco_compare:   new net {name}")
    for name in reconnected:
        if name not in new_nets:
            print(f"functional_eco_compare:   other pins on {name}")
    print("functional_eco_compare: layers changed (nets): "
          + (", ".join(f"{layer} ({layers[layer]})" for layer in sorted(layers, key=layer_order)) or "none"))

    # Stream
    if args.gds:
        gds_failures, gds_layers, vias = compare_gds(*args.gds, layer_names(args.lyp) if args.lyp else {})
        failures += gds_failures
        touched = gds_layers.union(*vias.values())
        base = sorted(layer for layer in touched if not re.fullmatch(r"[MV][1-9]", layer))
        if base:
            failures.append(f"GDS: shapes differ on {', '.join(base)}, which are no metal or via layers")
        print("functional_eco_compare: GDS layers with other wires: "
              + (", ".join(sorted(gds_layers, key=layer_order)) or "none"))
        print("functional_eco_compare: GDS vias placed or removed: "
              + (", ".join(f"{name} ({' '.join(sorted(layers, key=layer_order))})" for name, layers in vias.items())
                 or "none"))

    for failure in failures:
        print(f"functional_eco_compare: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("functional_eco_compare: PASS, only signal wires and vias differ")


if __name__ == "__main__":
    main()
