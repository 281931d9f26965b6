#!/usr/bin/env python3
"""Compare two SPEF files of one layout by the wire delay that each gives to every sink pin.

The delay is the Elmore delay from the driver over the file's resistors, with couplings counted as
ground and without pin loads. For the long resistors of each file it also tells how their capacitance
sits at the end toward the driver and at the far end."""
import argparse
import re
import sys
from collections import defaultdict


def nets(filename):
    """(name map, lines of one D_NET) for each net of the file"""
    names = {}
    block = None
    with open(filename) as handle:
        for line in handle:
            if block is not None:
                block.append(line)
                if line.startswith("*END"):
                    yield names, block
                    block = None
            elif line.startswith("*D_NET"):
                block = [line]
            elif line.startswith("*") and line[1:2].isdigit():
                index, _, name = line.partition(" ")
                names[index] = name.strip().replace("\\", "")


def analyse(names, block, limit):
    """net name, {sink: (master, delay in ps)}, [(ohms, near ground, near coupling, far ground, far coupling) in fF]"""
    unmap = lambda text: re.sub(r"\*\d+", lambda found: names.get(found.group(0), found.group(0)), text).replace("\\", "")
    net = unmap(block[0].split()[1])
    section = None
    ground = defaultdict(float)
    coupling = defaultdict(float)
    neighbours = defaultdict(list)
    driver = None
    sinks = {}
    for line in block[1:]:
        words = line.split()
        if not words:
            continue
        if words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
        elif section == "*CONN" and words[0] in ("*I", "*P"):
            pin = unmap(words[1])
            master = words[words.index("*D") + 1] if "*D" in words else ""
            if (words[0] == "*I" and words[2] == "O") or (words[0] == "*P" and words[2] == "I"):
                driver = pin
            else:
                sinks[pin] = master
        elif section == "*CAP" and len(words) == 3:
            ground[unmap(words[1])] += float(words[2]) * 1000.0
        elif section == "*CAP" and len(words) == 4:
            first, second = unmap(words[1]), unmap(words[2])
            own = first if first.startswith(net + ":") or first in sinks or first == driver else second
            coupling[own] += float(words[3]) * 1000.0
        elif section == "*RES" and len(words) == 4:
            first, second, ohms = unmap(words[1]), unmap(words[2]), float(words[3])
            neighbours[first].append((second, ohms))
            neighbours[second].append((first, ohms))
    if driver is None:
        return net, {}, []

    parent = {driver: (None, 0.0)}
    order = [driver]
    for node in order:
        for other, ohms in neighbours[node]:
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
    downstream = defaultdict(float)
    for node in reversed(order):
        downstream[node] += ground[node] + coupling[node]
        if parent[node][0] is not None:
            downstream[parent[node][0]] += downstream[node]
    delay = {driver: 0.0}
    long_resistors = []
    for node in order[1:]:
        up, ohms = parent[node]
        delay[node] = delay[up] + ohms * downstream[node] / 1000.0
        if ohms > limit:
            long_resistors.append((ohms, ground[up], coupling[up], ground[node], coupling[node]))
    return net, {pin: (master, delay[pin]) for pin, master in sinks.items() if pin in delay}, long_resistors


def read(filename, limit):
    sinks = {}
    long_resistors = []
    for names, block in nets(filename):
        net, found, long_ones = analyse(names, block, limit)
        for pin, (master, delay) in found.items():
            sinks[pin] = (net, master, delay)
        long_resistors.extend(long_ones)
    if not sinks:
        raise ValueError(f"{filename}: no nets with a driver")
    return sinks, long_resistors


def spread(values):
    values = sorted(values)
    count = len(values)
    return (f"{count:7d}  {sum(values) / count:6.2f}  {values[count // 20]:6.2f}  {values[count // 2]:6.2f}  "
            f"{values[count * 19 // 20]:6.2f}  {values[0]:6.2f}  {values[-1]:6.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="LABEL=SPEF, the reference")
    parser.add_argument("second", help="LABEL=SPEF")
    parser.add_argument("--macros", default="", help="masters of the macros, comma-separated, whose input pins get a line")
    parser.add_argument("--clock-nets", default="clknet*", help="pattern of the clock tree's net names")
    parser.add_argument("--long", type=float, default=500.0, help="resistance of a long resistor, ohms")
    parser.add_argument("--largest", type=int, default=10)
    args = parser.parse_args()

    files = []
    for source in (args.first, args.second):
        label, _, filename = source.partition("=")
        if not filename:
            sys.exit(f"{source}: give LABEL=SPEF")
        try:
            files.append((label, *read(filename, args.long)))
        except (OSError, ValueError) as error:
            sys.exit(str(error))
    (first, first_sinks, first_long), (second, second_sinks, second_long) = files

    print(f"Resistors over {args.long:.0f} ohms, with the capacitance at their ends (fF)")
    print(f"  {'file':<10} {'count':>6} {'ground near':>12} {'ground far':>11} {'coupling near':>14} {'coupling far':>13}")
    for label, long_resistors in ((first, first_long), (second, second_long)):
        sums = [sum(row[index] for row in long_resistors) for index in (1, 3, 2, 4)]
        print(f"  {label:<10} {len(long_resistors):6d} {sums[0]:12.1f} {sums[1]:11.1f} {sums[2]:14.1f} {sums[3]:13.1f}")

    common = [pin for pin in first_sinks if pin in second_sinks]
    unmatched = len(first_sinks) + len(second_sinks) - 2 * len(common)
    if not common:
        sys.exit("no sink pin in both files")
    macros = set(filter(None, args.macros.split(",")))
    clock_pattern = re.compile(args.clock_nets.replace("*", ".*") + "$")
    difference = {pin: second_sinks[pin][2] - first_sinks[pin][2] for pin in common}
    groups = [("every sink", common)]
    if macros:
        groups.append(("macro pins", [pin for pin in common if first_sinks[pin][1] in macros]))
    groups.append(("clock tree sinks", [pin for pin in common if clock_pattern.match(first_sinks[pin][0])]))

    print(f"\nWire delay to each sink, {second} minus {first} (ps); {unmatched} pins in one file only")
    print(f"  {'sinks':<17} {'count':>7}  {'mean':>6}  {'5%':>6}  {'median':>6}  {'95%':>6}  {'least':>6}  {'most':>6}")
    for name, pins in groups:
        if pins:
            print(f"  {name:<17} {spread([difference[pin] for pin in pins])}")

    print(f"\nLargest differences (ps: {first}, {second}, difference)")
    for pin in sorted(common, key=lambda pin: -abs(difference[pin]))[:args.largest]:
        print(f"  {first_sinks[pin][2]:7.2f} {second_sinks[pin][2]:7.2f} {difference[pin]:+7.2f}  {pin} on {first_sinks[pin][0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
