#!/usr/bin/env python3
"""Which of the die's DRC windows the sign-off runs drew, and with --def how much routed wiring each
window holds.

Each input is a sign-off output folder, whose drc/ folder holds the window layouts that the run cut,
or a window list saved from such a folder with --list, so that the union can still be counted once the
cut layouts are removed."""
import argparse
import datetime
import glob
import hashlib
import json
import math
import os
import shlex
import statistics
import sys

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
# Net options without geometry, with the number of values each takes
NET_OPTIONS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "PATTERN": 1, "ESTCAP": 1, "FREQUENCY": 1,
               "ORIGINAL": 1, "NONDEFAULTRULE": 1, "SHIELDNET": 1, "XTALK": 1, "FIXEDBUMP": 0}


class DefError(Exception):
    pass


def window_of(path, columns, rows, width, height):
    import pya  # KLayout's module, needed only to read cut window layouts

    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            # Straps and the outline cross many windows; the cells' own shapes mark this one.
            if box.width() * layout.dbu < 5.0 and box.height() * layout.dbu < 5.0:
                xs.append(box.center().x * layout.dbu)
                ys.append(box.center().y * layout.dbu)
            shapes.next()
    if not xs:
        sys.exit(f"{path}: no shapes to place the window by")
    # Cells that cross the window's edges come whole, so the small shapes reach a few microns past
    # it on every side, and a few stray shapes lie further out. The middle between the 5th and 95th
    # percentiles is the window's middle. (The median leaned into a neighbour where a dense via
    # array stood on the window's edge, and the whole extent where stray shapes lay 20 um away.)
    def middle(values):
        values = sorted(values)
        return (values[len(values) // 20] + values[-1 - len(values) // 20]) / 2
    column = min(columns - 1, int(middle(xs) / (width / columns)))
    row = min(rows - 1, int(middle(ys) / (height / rows)))
    return column, row


def integer(token, what):
    try:
        return int(token)
    except ValueError:
        raise DefError(f"{what}: '{token}' is not an integer") from None


def closing(tokens, index, what):
    if tokens[index:index + 1] != [")"]:
        raise DefError(f"{what}: ')' expected, found '{' '.join(tokens[index:index + 3])}'")
    return index + 1


def wire_segments(tokens, index, net):
    """Reads the paths of one ROUTED, FIXED, COVER or NOSHIELD statement, returning (index, segments)."""
    segments = []
    while True:
        if index >= len(tokens) or tokens[index] in ("+", "NEW", "("):
            raise DefError(f"net {net}: layer name expected")
        layer = tokens[index]
        index += 1
        if tokens[index:index + 1] == ["TAPER"]:
            index += 1
        elif tokens[index:index + 1] == ["TAPERRULE"]:
            index += 2
        if tokens[index:index + 1] == ["STYLE"]:
            index += 2
        point = None
        after_via = False
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            token = tokens[index]
            if token == "MASK":
                integer(tokens[index + 1], f"net {net} MASK")
                index += 2
            elif token in ("(", "VIRTUAL"):
                virtual = token == "VIRTUAL"
                if virtual:
                    index += 1
                if tokens[index:index + 1] != ["("]:
                    raise DefError(f"net {net}: '(' expected after VIRTUAL")
                fields = tokens[index + 1:index + 4]
                if len(fields) < 3:
                    raise DefError(f"net {net}: point cut short")
                if point is None and "*" in fields[:2]:
                    raise DefError(f"net {net}: first point of a path uses '*'")
                x = point[0] if fields[0] == "*" else integer(fields[0], f"net {net}")
                y = point[1] if fields[1] == "*" else integer(fields[1], f"net {net}")
                index += 3
                if fields[2] != ")":
                    integer(fields[2], f"net {net} extension")
                    index += 1
                index = closing(tokens, index, f"net {net}")
                if point is not None and not virtual:
                    if after_via:
                        raise DefError(f"net {net}: wire after a via in one path is not handled")
                    if x != point[0] and y != point[1]:
                        raise DefError(f"net {net}: diagonal segment on {layer} from {point} to {(x, y)}")
                    segments.append((layer, point[0], point[1], x, y))
                point = (x, y)
            elif token == "RECT":
                if tokens[index + 1:index + 2] != ["("]:
                    raise DefError(f"net {net}: '(' expected after RECT")
                for field in tokens[index + 2:index + 6]:
                    integer(field, f"net {net} RECT")
                index = closing(tokens, index + 6, f"net {net} RECT")
            elif token in (")", ";"):
                raise DefError(f"net {net}: unexpected '{token}'")
            else:
                if point is None:
                    raise DefError(f"net {net}: via {token} before any point")
                after_via = True
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTATIONS:
                    index += 1
        if point is None:
            raise DefError(f"net {net}: path on {layer} has no point")
        if index >= len(tokens) or tokens[index] == "+":
            return index, segments
        index += 1


def read_net(tokens):
    """Returns (name, use, routed, segments) of one net statement, without its closing ';'."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"net statement starts with '{' '.join(tokens[:2])}'")
    name = tokens[1]
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        try:
            index = tokens.index(")", index) + 1
        except ValueError:
            raise DefError(f"net {name}: pin list not closed") from None
    use = "SIGNAL"
    routed = False
    segments = []
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise DefError(f"net {name}: '+' expected, found '{' '.join(tokens[index:index + 3])}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in WIRING:
            index, found = wire_segments(tokens, index, name)
            segments.extend(found)
            routed = True
        elif keyword == "PROPERTY":
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        elif keyword in NET_OPTIONS:
            if keyword == "USE":
                use = tokens[index] if index < len(tokens) else ""
            index += NET_OPTIONS[keyword]
        else:
            raise DefError(f"net {name}: option + {keyword} is not handled")
    return name, use, routed, segments


def def_statements(path):
    """Yields (section, line, tokens) for every statement, with section None outside the sections."""
    with open(path) as stream:
        statement, start, section = [], 0, None
        for number, line in enumerate(stream, 1):
            tokens = line.split()
            if not tokens:
                continue
            if not statement and tokens[0] == "END":
                if len(tokens) < 2:
                    raise DefError(f"line {number}: END without a name")
                if tokens[1] == "DESIGN":
                    yield "END DESIGN", number, tokens
                    return
                if tokens[1] == section:
                    yield "END " + section, number, tokens
                    section = None
                continue
            if not statement:
                start = number
                if section is None and tokens[0] in ("NETS", "SPECIALNETS", "COMPONENTS", "PINS", "VIAS",
                                                      "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS",
                                                      "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES",
                                                      "PROPERTYDEFINITIONS"):
                    section = tokens[0]
                    yield section, number, tokens
                    continue
            statement.extend(tokens)
            if statement[-1] == ";":
                yield section, start, statement[:-1]
                statement = []
        if statement:
            raise DefError(f"line {start}: statement not closed by ';' at the end of the file")
    raise DefError("no END DESIGN")


def read_def(path):
    """Returns (units, die, nets, segments): die as (x0, y0, x1, y1) in database units,
    segments as (net use, layer, x0, y0, x1, y1)."""
    units = None
    die = None
    declared = None
    nets = routed = 0
    segments = []
    ended = False
    for section, line, tokens in def_statements(path):
        try:
            if section is None and tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = integer(tokens[3], "UNITS")
            elif section is None and tokens[0] == "DIEAREA":
                if tokens.count("(") != 2:
                    raise DefError("DIEAREA is not a rectangle")
                values = [integer(token, "DIEAREA") for token in tokens if token not in ("DIEAREA", "(", ")")]
                die = (min(values[0], values[2]), min(values[1], values[3]),
                       max(values[0], values[2]), max(values[1], values[3]))
            elif section == "NETS" and tokens[0] == "NETS":
                declared = integer(tokens[1], "NETS")
            elif section == "NETS":
                name, use, has_wiring, found = read_net(tokens)
                nets += 1
                routed += has_wiring
                segments.extend((use,) + segment for segment in found)
            elif section == "END NETS":
                ended = True
        except (DefError, IndexError) as error:
            raise DefError(f"line {line}: {error}") from None
    if units is None or die is None:
        raise DefError("no UNITS DISTANCE MICRONS or no DIEAREA")
    if declared is None or not ended:
        raise DefError("no complete NETS section")
    if nets != declared:
        raise DefError(f"NETS declares {declared} nets, {nets} found")
    return units, die, (nets, routed), segments


def spread(low, high, count, pitch):
    """Splits [low, high] over windows of the given pitch, returning (window, length) pairs."""
    first = min(count - 1, int(low // pitch))
    last = min(count - 1, int(high // pitch))
    pieces = []
    for window in range(first, last + 1):
        start = low if window == first else window * pitch
        end = high if window == last else (window + 1) * pitch
        if end > start:
            pieces.append((window, end - start))
    return pieces


def window_wiring(path, columns, rows, width, height):
    """Returns per-window wire length and totals in um, from the DEF's NETS section."""
    try:
        units, die, (nets, routed), segments = read_def(path)
    except (DefError, OSError, UnicodeDecodeError) as error:
        sys.exit(f"{path}: {error}")
    x0, y0, x1, y1 = die
    if abs((x1 - x0) / units - width) > 1.0 / units or abs((y1 - y0) / units - height) > 1.0 / units:
        sys.exit(f"{path}: die {(x1 - x0) / units} x {(y1 - y0) / units} um, not the {width} x {height} um given")
    pitch_x, pitch_y = (x1 - x0) / columns, (y1 - y0) / rows
    wiring = {(column, row): [0.0, 0.0] for column in range(columns) for row in range(rows)}
    totals = {"all": 0, "clock": 0}
    layers = {}
    for use, layer, xa, ya, xb, yb in segments:
        xa, xb = sorted((xa - x0, xb - x0))
        ya, yb = sorted((ya - y0, yb - y0))
        if xa < 0 or ya < 0 or xb > x1 - x0 or yb > y1 - y0:
            sys.exit(f"{path}: segment on {layer} from {(xa + x0, ya + y0)} to {(xb + x0, yb + y0)} "
                     "leaves the die")
        length = (xb - xa) + (yb - ya)
        clock = use == "CLOCK"
        totals["all"] += length
        totals["clock"] += length if clock else 0
        layers[layer] = layers.get(layer, 0) + length
        if ya == yb:
            row = min(rows - 1, int(ya // pitch_y))
            pieces = [((column, row), piece) for column, piece in spread(xa, xb, columns, pitch_x)]
        else:
            column = min(columns - 1, int(xa // pitch_x))
            pieces = [((column, row), piece) for row, piece in spread(ya, yb, rows, pitch_y)]
        for window, piece in pieces:
            wiring[window][0] += piece
            if clock:
                wiring[window][1] += piece
    clipped = sum(all_nets for all_nets, _ in wiring.values())
    if abs(clipped - totals["all"]) > 1e-6 * max(1, totals["all"]):
        sys.exit(f"{path}: windows hold {clipped} database units of wire, segments {totals['all']}")
    return {
        "units": units, "nets": nets, "routed": routed, "segments": len(segments),
        "windows": {window: (all_nets / units, clock / units) for window, (all_nets, clock) in wiring.items()},
        "all": totals["all"] / units, "clock": totals["clock"] / units,
        "layers": {layer: length / units for layer, length in sorted(layers.items())},
    }


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


LIST_KEYS = ("run", "design", "def_sha256", "gds_sha256", "grid", "verdict", "items", "drc_violations",
             "drc_stock_markers", "drc_seconds", "cores", "windows", "drawn")


class ListError(Exception):
    pass


def folder_windows(folder, columns, rows, width, height):
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not files:
        sys.exit(f"{folder}: no window layouts in drc/")
    drawn = {window_of(path, columns, rows, width, height) for path in files}
    if len(drawn) != len(files):
        sys.exit(f"{folder}: {len(files)} window layouts fall in only {len(drawn)} windows")
    return drawn


def folder_run(folder, layout_files=None):
    """The drc check's verdict and the layout's sums from a run's report.json. A run whose build
    folder was given by a variable lists no layout among its inputs; its DEF and GDS are then
    layout_files, which must be the files that it read."""
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
        drc = report["checks"]["drc"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"{path}: no drc check to read ({error})")
    sums = {}
    for index, suffix in enumerate(("final.def", "final.gds")):
        found = [digest for name, digest in inputs.items() if name.endswith("/" + suffix)]
        if not found and layout_files:
            found = [sha256(layout_files[index])]
        if len(found) != 1:
            sys.exit(f"{path}: {len(found)} inputs named {suffix}" + ("" if layout_files else "; give --run-layout"))
        sums[suffix] = found[0]
    figures = drc.get("figures", {})
    try:
        return {
            "run": os.path.basename(os.path.normpath(folder)),
            "design": report["name"],
            "def_sha256": sums["final.def"],
            "gds_sha256": sums["final.gds"],
            "verdict": drc["status"],
            "items": "; ".join(f"{item['name']} {item['status']}" for item in drc["items"]),
            "drc_violations": str(figures["drc_violations"]["value"]),
            "drc_stock_markers": str(figures["drc_stock_markers"]["value"]),
            "drc_seconds": f"{drc['seconds']:.1f}",
        }
    except (KeyError, TypeError) as error:
        sys.exit(f"{path}: drc check without {error}")


def write_list(path, folder, run, drawn, columns, rows, width, height, cores, command):
    lines = [f"# DRC windows of one sign-off run. Generated by {command}",
             "# Columns and rows count from the south-west; 'drawn' lists the windows that the run cut."]
    values = dict(run, grid=f"{columns} {rows} {width:.3f} {height:.3f}", cores=str(cores),
                  windows=str(len(drawn)), drawn=" ".join(f"{c},{r}" for c, r in sorted(drawn)))
    lines += [f"{key}: {values[key]}" for key in LIST_KEYS]
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def read_list(path, columns, rows, width, height):
    """A saved window list, checked against the grid; returns (run fields, set of windows)."""
    fields = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            key, separator, value = line.partition(": ")
            if not separator or key not in LIST_KEYS or key in fields:
                raise ListError(f"{path}:{number}: unexpected line '{line[:60]}'")
            fields[key] = value
    missing = [key for key in LIST_KEYS if key not in fields]
    if missing:
        raise ListError(f"{path}: no {', '.join(missing)}")
    grid = fields["grid"].split()
    try:
        if (int(grid[0]), int(grid[1])) != (columns, rows) or \
                abs(float(grid[2]) - width) > 1e-3 or abs(float(grid[3]) - height) > 1e-3:
            raise ListError(f"{path}: grid {fields['grid']}, not {columns} {rows} {width:.3f} {height:.3f}")
        drawn = set()
        for token in fields["drawn"].split():
            column, row = (int(part) for part in token.split(","))
            if not (0 <= column < columns and 0 <= row < rows):
                raise ListError(f"{path}: window {token} lies outside the grid")
            drawn.add((column, row))
        if len(drawn) != int(fields["windows"]) or len(fields["drawn"].split()) != len(drawn):
            raise ListError(f"{path}: {fields['windows']} windows stated, {len(drawn)} different ones listed")
    except (ValueError, IndexError) as error:
        raise ListError(f"{path}: {error}") from None
    return fields, drawn


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inputs", nargs="+", metavar="RUN",
                        help="sign-off output folders, each with a drc/ folder, or window lists saved with --list")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--size", type=float, default=10.0, help="window size the sign-off command counts by (um)")
    parser.add_argument("--def", dest="def_path", metavar="DEF",
                        help="final layout; adds every window's state and the length of the NETS section's "
                             "routed wiring in it")
    parser.add_argument("--list", dest="list_path", metavar="FILE",
                        help="save the window list and drc verdict of the one folder given, and count nothing")
    parser.add_argument("--cores", type=int, help="cores the run was given (-j), saved with --list")
    parser.add_argument("--run-layout", nargs=2, metavar=("DEF", "GDS"),
                        help="with --list, the layout that a run read when its report names none")
    parser.add_argument("--candidate", action="append", default=[], metavar="FOLDER",
                        help="a folder whose run was stopped once its windows were cut; with --def, the "
                             "candidates are ranked by the undrawn wiring they add, best first, each "
                             "counted after those ranked above it")
    args = parser.parse_args()

    width, height = args.die
    columns, rows = math.ceil(width / args.size), math.ceil(height / args.size)
    command = shlex.join(["scripts/drc_windows.py"] + sys.argv[1:])

    if args.list_path:
        if len(args.inputs) != 1 or not os.path.isdir(args.inputs[0]):
            sys.exit("--list takes one sign-off output folder")
        if args.cores is None:
            sys.exit("--list needs --cores")
        folder = args.inputs[0]
        drawn = folder_windows(folder, columns, rows, width, height)
        write_list(args.list_path, folder, folder_run(folder, args.run_layout), drawn, columns, rows, width, height,
                   args.cores, command)
        print(f"{folder}: {len(drawn)} windows saved in {args.list_path}")
        return 0

    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    print(f"# Generated by {command}")
    print(f"# on {now}; the windows are the die cut into {columns} columns and {rows} rows.")

    wiring = window_wiring(args.def_path, columns, rows, width, height) if args.def_path else None
    layout_sha = sha256(args.def_path) if args.def_path else None

    union = set()
    drawn_by = {}
    failed = []
    for source in args.inputs:
        if os.path.isdir(source):
            run, drawn = folder_run(source), folder_windows(source, columns, rows, width, height)
        else:
            try:
                run, drawn = read_list(source, columns, rows, width, height)
            except (ListError, OSError, UnicodeDecodeError) as error:
                sys.exit(str(error))
        if layout_sha and run["def_sha256"] != layout_sha:
            sys.exit(f"{source}: run on a layout with DEF sha256 {run['def_sha256']}, not {args.def_path}'s")
        if run["verdict"] != "pass" or run["drc_violations"] != "0":
            failed.append(source)
        new = drawn - union
        union |= drawn
        for window in drawn:
            drawn_by.setdefault(window, []).append(run["run"])
        print(f"{source}: {len(drawn)} windows, {len(new)} new, union {len(union)} of {columns * rows}; "
              f"drc {run['verdict']}, {run['drc_violations']} markers judged")
    missing = sorted((column, row) for column in range(columns) for row in range(rows) if (column, row) not in union)
    print(f"union: {len(union)} of {columns * rows} windows ({100.0 * len(union) / (columns * rows):.1f}%), "
          f"{len(missing)} not drawn")
    if missing:
        print("not drawn (column, row from the south-west, "
              f"{width / columns:.3f} x {height / rows:.3f} um each): " + " ".join(f"{c},{r}" for c, r in missing))
    for source in failed:
        print(f"drc did not pass or found markers: {source}")
    if args.candidate:
        if wiring is None:
            sys.exit("--candidate needs --def")
        cuts = {folder: folder_windows(folder, columns, rows, width, height) for folder in args.candidate}
        covered = set(union)
        print("candidates, best first (new windows and their wiring, after the union and those above):")
        while cuts:
            gains = {folder: (sum(wiring["windows"][w][0] for w in drawn - covered), len(drawn - covered))
                     for folder, drawn in cuts.items()}
            best = max(sorted(gains), key=lambda folder: gains[folder][0])
            covered |= cuts.pop(best)
            undrawn_now = sum(length for window, (length, _) in wiring["windows"].items() if window not in covered)
            print(f"  {best}: {gains[best][1]} new windows, {gains[best][0]:.1f} um; "
                  f"undrawn then {undrawn_now:.1f} um ({share(undrawn_now, wiring['all']):.1f}%)")
    if wiring is None:
        return 1 if failed else 0

    windows = wiring["windows"]
    total, clock = wiring["all"], wiring["clock"]
    undrawn = sum(windows[window][0] for window in missing)
    undrawn_clock = sum(windows[window][1] for window in missing)
    print(f"layout: {args.def_path} (sha256 {layout_sha})")
    print(f"wiring: routed segments of the NETS section (clock nets included, SPECIALNETS left out), "
          f"{wiring['routed']} of {wiring['nets']} nets routed, {wiring['segments']} segments, "
          f"{total:.1f} um, of which clock nets {clock:.1f} um")
    print("wiring by layer (um): " + ", ".join(f"{layer} {length:.1f}" for layer, length in wiring["layers"].items()))
    print(f"wiring in the windows not drawn: {undrawn:.1f} of {total:.1f} um ({share(undrawn, total):.1f}%); "
          f"without the clock nets {undrawn - undrawn_clock:.1f} of {total - clock:.1f} um "
          f"({share(undrawn - undrawn_clock, total - clock):.1f}%)")
    print(f"{'window':<8}{'wire um':>10}{'clock um':>10}  state")
    for column in range(columns):
        for row in range(rows):
            length, clock_length = windows[(column, row)]
            runs = drawn_by.get((column, row))
            state = "drawn by " + " ".join(runs) if runs else "not drawn"
            print(f"{f'{column},{row}':<8}{length:>10.1f}{clock_length:>10.1f}  {state}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
