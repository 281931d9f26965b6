#!/usr/bin/env python3
"""Scan chains of a routed netlist, and damaged copies of it for the self-test."""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "H", "L", "GCLK", "rd_out", "rdata_out"}
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
RESET_REGISTER = "rst$_DFF_P_"


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        position = 0
        for statement in self.text.split(";"):
            start = position
            position += len(statement) + 1
            found = INSTANCE.match(statement)
            if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            cell, name, body = found.groups()
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.cells[name] = {"cell": cell, "pins": pins, "span": (start, position - 1)}
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def scan_flops(self):
        spares = self.spare_flops()
        return [name for name, item in self.cells.items() if SCAN_FLOP.match(item["cell"]) and name not in spares]

    def spare_flops(self):
        # Spare flip-flops stay off the chains while their scan input is on a tie cell.
        spares = set()
        for name, item in self.cells.items():
            if not SCAN_FLOP.match(item["cell"]) or not name.startswith("spare_"):
                continue
            driver = self.driver.get(item["pins"].get("SI", ""))
            if driver and self.cells[driver[0]]["cell"].startswith("TIE"):
                spares.add(name)
        return spares

    # Walks back from a scan output through buffers, inverters and scan flip-flops
    def trace(self, chain):
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net == f"scan_in[{chain}]":
                return {"flops": flops[::-1], "inversions": inversions, "end": "scan_in"}
            if net in seen or net not in self.driver:
                return {"flops": flops[::-1], "inversions": inversions, "end": f"open at {net}"}
            seen.add(net)
            name, pin = self.driver[net]
            cell = self.cells[name]
            if SCAN_FLOP.match(cell["cell"]) and pin == "QN":
                flops.append(name)
                inversions += 1
                net = cell["pins"].get("SI", "")
            elif BUFFER.match(cell["cell"]):
                net = cell["pins"].get("A", "")
            elif INVERTER.match(cell["cell"]):
                inversions += 1
                net = cell["pins"].get("A", "")
            else:
                return {"flops": flops[::-1], "inversions": inversions,
                        "end": f"{cell['cell']} {name} drives {net}"}

    def connect(self, name, pin, net):
        start, end = self.cells[name]["span"]
        if net.startswith("\\"):
            net += " "
        statement = self.text[start:end]
        edited, count = PIN.subn(lambda found: f".{pin}({net})" if found.group(1) == pin
                                 else found.group(0), statement)
        if count == 0 or f".{pin}(" not in statement:
            sys.exit(f"netlist: {name} has no pin {pin}")
        self.text = self.text[:start] + edited + self.text[end:]
        shift = len(edited) - len(statement)
        for item in self.cells.values():
            if item["span"][0] > start:
                item["span"] = (item["span"][0] + shift, item["span"][1] + shift)
        self.cells[name]["span"] = (start, end + shift)
        self.cells[name]["pins"][pin] = net

    # Nets of the reset tree, each with True where it is high during reset
    def reset_nets(self):
        register = next(name for name in self.cells if name.lstrip("\\") == RESET_REGISTER)
        active = {}
        # rst is stored inverted, as every register of this kit is
        work = [(self.cells[register]["pins"]["QN"], False)]
        while work:
            net, high = work.pop()
            if net in active:
                continue
            active[net] = high
            for name, pin in self.loads.get(net, []):
                item = self.cells[name]
                if BUFFER.match(item["cell"]):
                    work.append((item["pins"]["Y"], high))
                elif INVERTER.match(item["cell"]):
                    work.append((item["pins"]["Y"], not high))
        return active


def chains(arguments):
    netlist = Netlist(arguments.netlist)
    flops = netlist.scan_flops()
    lengths = []
    polarity = 0
    known = 0
    print(f"scan flip-flops in the netlist: {len(flops)}, and {len(netlist.spare_flops())} spare flip-flops off the chains")
    for chain in range(arguments.chains):
        found = netlist.trace(chain)
        lengths.append(len(found["flops"]))
        if found["end"] == "scan_in":
            known |= 1 << chain
            polarity |= (found["inversions"] & 1) << chain
            print(f"chain {chain}: {len(found['flops'])} flip-flops, "
                  f"{found['inversions']} inversions")
        else:
            print(f"chain {chain}: trace stops after {len(found['flops'])} flip-flops, "
                  f"{found['end']}")
    with open(arguments.output, "w") as handle:
        handle.write(f"+scan_flops={len(flops)}\n+scan_polarity={polarity}\n+scan_known={known}\n")
        for chain, length in enumerate(lengths):
            handle.write(f"+scan_traced_{chain}={length}\n")


def damage(arguments):
    netlist = Netlist(arguments.netlist)
    found = netlist.trace(arguments.chain)
    if found["end"] != "scan_in":
        sys.exit(f"netlist: chain {arguments.chain} cannot be traced ({found['end']})")
    middle = len(found["flops"]) // 2
    before, victim, after = found["flops"][middle - 1:middle + 2]

    if arguments.kind == "cut":
        # The scan input is left open, which a simulator reads as z
        netlist.connect(after, "SI", "")
        print(f"cut: {after} SI left open, after {victim}")
    elif arguments.kind == "bypass":
        netlist.connect(after, "SI", netlist.cells[victim]["pins"]["SI"])
        print(f"bypass: {after} SI taken from the scan input of {victim}, which drops it")
    else:
        register = next(name for name in netlist.cells if name.lstrip("\\") == arguments.register)
        reset = netlist.reset_nets()
        cone = [netlist.cells[register]["pins"]["D"]]
        changed = 0
        for depth in range(arguments.depth):
            following = []
            for net in cone:
                if net not in netlist.driver:
                    continue
                name, _ = netlist.driver[net]
                item = netlist.cells[name]
                if SCAN_FLOP.match(item["cell"]):
                    continue
                for pin, source in list(item["pins"].items()):
                    if pin in OUTPUT_PINS:
                        continue
                    if source in reset:
                        # tie the pin to the level it has outside reset
                        netlist.connect(name, pin, "1'b0" if reset[source] else "1'b1")
                        print(f"unreset: {name} {item['cell']} pin {pin} off the reset net {source}")
                        changed += 1
                    else:
                        following.append(source)
            cone = following
        if changed == 0:
            sys.exit(f"netlist: no reset net within {arguments.depth} gates of {register}")
    with open(arguments.output, "w") as handle:
        handle.write(netlist.text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    parser_chains = commands.add_parser("chains", help="count and trace the scan chains")
    parser_chains.add_argument("netlist")
    parser_chains.add_argument("output", help="plusargs for the scan testbench")
    parser_chains.add_argument("--chains", type=int, default=8)
    parser_damage = commands.add_parser("damage", help="write a damaged copy")
    parser_damage.add_argument("kind", choices=["cut", "bypass", "unreset"])
    parser_damage.add_argument("netlist")
    parser_damage.add_argument("output")
    parser_damage.add_argument("--chain", type=int, default=3)
    parser_damage.add_argument("--register", default="u_func_state.init_last$_SDFFE_PP0P_")
    parser_damage.add_argument("--depth", type=int, default=3)
    arguments = parser.parse_args()
    if arguments.command == "chains":
        chains(arguments)
    else:
        damage(arguments)


if __name__ == "__main__":
    main()
