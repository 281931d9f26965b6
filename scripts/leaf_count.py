#!/usr/bin/env python3
"""The sorter's leaves in a synthesized or placed netlist: the tree positions that hold a cell of
u_sorter.g_leaf[N], which must be exactly 0 to the level's function count less one."""
import argparse
import re
import sys

LEAF = re.compile(r"\bu_sorter\.g_leaf\\?\[(\d+)\\?\]")


def leaves(path):
    found = set()
    with open(path) as netlist:
        for line in netlist:
            found.update(int(index) for index in LEAF.findall(line))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--functions", type=int, required=True, help="the level's function count")
    args = parser.parse_args()

    try:
        found = leaves(args.netlist)
    except OSError as error:
        print(f"leaf-count: FAIL {error}")
        sys.exit(1)
    expected = set(range(args.functions))
    missing, extra = sorted(expected - found), sorted(found - expected)
    if missing or extra:
        print(f"leaf-count: FAIL {len(found)} sorter leaves in {args.netlist}, expected {args.functions}"
              + (f"; missing {missing[:5]}" if missing else "") + (f"; beyond the count {extra[:5]}" if extra else ""))
        sys.exit(1)
    print(f"leaf-count: pass, {len(found)} sorter leaves in {args.netlist}, as the level's {args.functions} functions")


if __name__ == "__main__":
    main()
