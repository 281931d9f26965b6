#!/usr/bin/env python3
"""Write the power record of a build, or of two builds side by side, from the outputs of make power."""
import argparse
import csv
import json
import os
import re
import sys
import textwrap

WORKLOADS = ["peak", "idle", "rate24"]
THRESHOLD_VOLTAGES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def ns(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def clock_of(workload, log):
    """Nominal period of the testbench, and the period it ran at where the dump module measured it."""
    match = re.search(r"^NOTE test \S+ seed \d+ period ([0-9.]+) ns", log, re.M)
    if not match:
        fail(f"{workload}: no clock period in its simulation log")
    nominal = float(match.group(1))
    measured = re.search(r"^POWER clock_period_ns ([0-9.]+)", log, re.M)
    return nominal, float(measured.group(1)) if measured else nominal


def describe(workload, summary, log, clock_ns):
    """What each workload ran, from its simulation log."""
    length = float(summary["end_ns"]) - float(summary["begin_ns"])
    counted = re.search(r"^POWER window_cycles ([0-9.]+)", log, re.M)
    cycles = round(float(counted.group(1)) if counted else length / clock_ns)
    span = f"{cycles} cycles"
    if workload == "idle":
        return (f"the idle testbench (``tests/power/idle_tb.sv``), {span} after the initialization walk "
                "that follows reset, with no traffic and no configuration write")
    match = re.search(r"^NOTE test (\S+) seed (\d+)", log, re.M)
    index = re.search(r"^POWER window_index (\d+)", log, re.M)
    if not match or not index:
        fail(f"{workload}: no test, seed or window in its simulation log")
    run = f"``+test={match.group(1)} +seed={match.group(2)}``"
    if index.group(1) == "0":
        return f"the main testbench's run {run} over the whole run ({span}), as sign-off runs it"
    return f"the main testbench's run {run}, {span} from the start of its measurement window {index.group(1)}"


def leakage_by_voltage(path, macro_mw):
    """Cells and leakage of a per-instance table by threshold voltage, the SRAMs apart."""
    groups = {name: [0, 0.0] for name in list(THRESHOLD_VOLTAGES.values()) + ["SRAM macros"]}
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            match = CELL_SUFFIX.search(row["cell"])
            if match:
                group = THRESHOLD_VOLTAGES[match.group(1)]
            elif row["cell"] in macro_mw:
                group = "SRAM macros"
            else:
                fail(f"{path}: cell {row['cell']} of {row['instance']} has no threshold voltage")
            groups[group][0] += 1
            groups[group][1] += 1e3 * float(row["leakage_w"])
    return groups


def paragraph(text):
    return textwrap.fill(text, width=100, break_on_hyphens=False, break_long_words=False)


def item(text):
    return textwrap.fill(f"- {text}", width=100, subsequent_indent="  ", break_on_hyphens=False,
                         break_long_words=False)


def fail(message):
    sys.exit(f"power_record: FAIL {message}")


def read_json(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path) as handle:
        return json.load(handle)


def read_summary(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if len(rows) != 1:
        fail(f"{path}: {len(rows)} rows, expected one")
    return rows[0]


def read_times(path):
    """Seconds of each step's last run, and its threads where the line gives them."""
    times = {}
    threads = {}
    if not os.path.isfile(path):
        fail(f"no {path}")
    for line in open(path):
        match = re.match(r"(\S+): (\d+) s, exit (\d+)(?:, (\d+) threads)?", line)
        if match:
            times[match.group(1)] = int(match.group(2))
            threads[match.group(1)] = int(match.group(4)) if match.group(4) else None
    return times, threads


def read_build(folder, name):
    build = {"name": name, "folder": folder, "signoff": read_json(os.path.join(folder, "signoff.breakdown.json"))}
    times, threads = read_times(os.path.join(folder, "times.txt"))
    build["threads"] = {step: {threads.get(f"{workload}-{step}") for workload in WORKLOADS}
                        for step in ("sim", "power")}
    macro_mw = build["signoff"]["macro_mw"]
    clocks = set()
    for workload in WORKLOADS:
        summary = read_summary(os.path.join(folder, f"{workload}.summary"))
        breakdown = read_json(os.path.join(folder, f"{workload}.breakdown.json"))
        if abs(breakdown["total_mw"] - float(summary["total_mw"])) > 1e-3 * float(summary["total_mw"]):
            fail(f"{folder}: {workload} breakdown {breakdown['total_mw']:.3f} mW against {summary['total_mw']} mW")
        if breakdown["macro_mw"] != macro_mw:
            fail(f"{folder}: {workload} has the SRAM power {breakdown['macro_mw']}, sign-off's table {macro_mw}")
        seconds = {step: times.get(f"{workload}-{step}") for step in ("check", "sim", "power", "breakdown")}
        missing = [step for step, value in seconds.items() if value is None]
        if missing:
            fail(f"{folder}/times.txt: no {', '.join(workload + '-' + step for step in missing)}")
        log_path = os.path.join(folder, f"{workload}.sim.log")
        if not os.path.isfile(log_path):
            fail(f"no {log_path}")
        log = open(log_path).read()
        clock = clock_of(workload, log)
        clocks.add(clock)
        text = describe(workload, summary, log, clock[1])
        build[workload] = {"summary": summary, "breakdown": breakdown, "seconds": seconds, "text": text}
    if len(clocks) != 1:
        fail(f"{folder}: the workloads ran at different clocks, {sorted(clocks)} ns (nominal, simulated)")
    build["period_ns"], build["clock_ns"] = clocks.pop()
    build["voltages"] = leakage_by_voltage(os.path.join(folder, "peak.tsv"), macro_mw)
    return build


def table(header, rows):
    """A simple reStructuredText table; the first column is text, the others right-aligned."""
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        parts = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(parts).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def mw(value):
    return f"{value:.2f}"


def change(before, after):
    difference = round(after - before, 2)
    return f"{difference:+.2f}" if difference else "0.00"


def by_name(entries, key):
    return {entry[key]: entry for entry in entries}


def unit_table(builds):
    header = ["Unit"]
    for build in builds:
        if len(builds) > 1:
            header += [f"Flops {build['short']}", f"Gated {build['short']}", f"mW {build['short']}"]
        else:
            header += ["Flip-flops", "Gated", "mW"]
    header += ["Change (mW)"] if len(builds) > 1 else ["Share"]
    units = by_name(builds[0]["signoff"]["units"], "unit")
    order = list(units)
    for build in builds[1:]:
        order += [unit["unit"] for unit in build["signoff"]["units"] if unit["unit"] not in units]
    rows = []
    for unit in order:
        row = [unit]
        values = []
        for build in builds:
            entry = by_name(build["signoff"]["units"], "unit").get(unit)
            if entry is None:
                row += ["-", "-", "-"]
                values.append(0.0)
                continue
            flops = entry["flops"] if entry["flops"] else "-"
            row += [str(flops), str(entry["flops_gated"]) if entry["flops"] else "-", mw(entry["total_mw"])]
            values.append(entry["total_mw"])
        if len(builds) > 1:
            row.append(change(values[0], values[-1]))
        else:
            row.append(f"{100.0 * values[0] / builds[0]['signoff']['total_mw']:.1f}%")
        rows.append(row)
    total = ["Total"]
    for build in builds:
        units_of_build = build["signoff"]["units"]
        total += [str(sum(entry["flops"] for entry in units_of_build)),
                  str(sum(entry["flops_gated"] for entry in units_of_build)), mw(build["signoff"]["total_mw"])]
    total.append(change(builds[0]["signoff"]["total_mw"], builds[-1]["signoff"]["total_mw"])
                 if len(builds) > 1 else "100.0%")
    rows.append(total)
    return table(header, rows)


def kind_table(builds, source):
    """Kinds of one table (source: signoff or a workload) for each build."""
    header = ["Kind"]
    for build in builds:
        suffix = f" {build['short']}" if len(builds) > 1 else ""
        header += [f"Cells{suffix}", f"mW{suffix}"]
    header += ["Change (mW)"] if len(builds) > 1 else ["Share"]
    rows = []
    tables = [build["signoff"] if source == "signoff" else build[source]["breakdown"] for build in builds]
    for kind in [entry["kind"] for entry in tables[0]["kinds"]]:
        row = [kind]
        values = []
        for breakdown in tables:
            entry = by_name(breakdown["kinds"], "kind")[kind]
            row += [str(entry["cells"]), mw(entry["power_mw"])]
            values.append(entry["power_mw"])
        row.append(change(values[0], values[-1]) if len(builds) > 1
                   else f"{100.0 * values[0] / tables[0]['total_mw']:.1f}%")
        rows.append(row)
    total = ["Total"]
    for breakdown in tables:
        total += ["", mw(breakdown["total_mw"])]
    total.append(change(tables[0]["total_mw"], tables[-1]["total_mw"]) if len(builds) > 1 else "100.0%")
    rows.append(total)
    return table(header, rows)


def workload_table(builds):
    header = ["Workload", "Window (ns)"]
    for build in builds:
        if len(builds) > 1:
            header += [f"Pins {build['short']}", f"Cells mW {build['short']}", f"Leakage mW {build['short']}",
                       f"Total mW {build['short']}"]
        else:
            header += ["Pins annotated", "Cells (mW)", "Leakage (mW)", "Total (mW)"]
    if len(builds) > 1:
        header.append("Change (mW)")
    rows = []
    for workload in WORKLOADS:
        windows = []
        for build in builds:
            window = f"{build[workload]['summary']['begin_ns']} to {build[workload]['summary']['end_ns']}"
            if window not in windows:
                windows.append(window)
        row = [workload, ", ".join(windows)]
        values = []
        for build in builds:
            summary = build[workload]["summary"]
            row += [f"{float(summary['annotated_pct']):.1f}%", mw(float(summary["table_mw"])),
                    mw(float(summary["leakage_mw"])), mw(float(summary["total_mw"]))]
            values.append(float(summary["total_mw"]))
        if len(builds) > 1:
            row.append(change(values[0], values[-1]))
        rows.append(row)
    return table(header, rows)


def voltage_table(builds):
    header = ["Cells"]
    for build in builds:
        suffix = f" {build['short']}" if len(builds) > 1 else ""
        header += [f"Count{suffix}", f"Leakage mW{suffix}"]
    if len(builds) > 1:
        header.append("Change (mW)")
    rows = []
    for group in builds[0]["voltages"]:
        row = [group]
        values = []
        for build in builds:
            count, leakage = build["voltages"][group]
            row += [str(count), f"{leakage:.3f}"]
            values.append(leakage)
        if len(builds) > 1:
            row.append(f"{values[-1] - values[0]:+.3f}")
        rows.append(row)
    total = ["Total"]
    values = []
    for build in builds:
        leakage = sum(entry[1] for entry in build["voltages"].values())
        total += [str(sum(entry[0] for entry in build["voltages"].values())), f"{leakage:.3f}"]
        values.append(leakage)
    if len(builds) > 1:
        total.append(f"{values[-1] - values[0]:+.3f}")
    rows.append(total)
    return table(header, rows)


def thread_text(build):
    simulation, session = build["threads"]["sim"], build["threads"]["power"]
    if None in simulation | session:
        return f"The times of {build['name']} give no thread counts."
    if len(simulation) != 1 or len(session) != 1:
        return f"The workloads of {build['name']} ran with different thread counts."
    return (f"{build['name']} ran its simulations with {next(iter(simulation))} threads and its power "
            f"sessions with {next(iter(session))}.")


def own_kind_table(build):
    header = ["Kind"] + [f"{workload} (mW)" for workload in WORKLOADS]
    rows = []
    kinds = [entry["kind"] for entry in build["peak"]["breakdown"]["kinds"]]
    for kind in kinds:
        rows.append([kind] + [mw(by_name(build[workload]["breakdown"]["kinds"], "kind")[kind]["power_mw"])
                              for workload in WORKLOADS])
    rows.append(["Total"] + [mw(build[workload]["breakdown"]["total_mw"]) for workload in WORKLOADS])
    return table(header, rows)


def calibration_table(build):
    signoff = by_name(build["signoff"]["kinds"], "kind")
    own = by_name(build["peak"]["breakdown"]["kinds"], "kind")
    rows = []
    for kind in signoff:
        before = signoff[kind]["power_mw"]
        after = own[kind]["power_mw"]
        rows.append([kind, mw(before), mw(after), change(before, after)])
    before = build["signoff"]["total_mw"]
    after = build["peak"]["breakdown"]["total_mw"]
    rows.append(["Total", mw(before), mw(after), change(before, after)])
    return table(["Kind", "Sign-off (mW)", "Own peak (mW)", "Difference (mW)"], rows)


def time_table(builds):
    header = ["Workload"]
    for build in builds:
        suffix = f" {build['short']}" if len(builds) > 1 else ""
        header += [f"Check run (s){suffix}", f"Dumped run (s){suffix}", f"Power (s){suffix}",
                   f"Breakdown (s){suffix}"]
    rows = []
    for workload in WORKLOADS:
        row = [workload]
        for build in builds:
            seconds = build[workload]["seconds"]
            row += [str(seconds["check"]), str(seconds["sim"]), str(seconds["power"]), str(seconds["breakdown"])]
        rows.append(row)
    return table(header, rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="POWER_DIR of the first build")
    parser.add_argument("--before-name", required=True, help="such as 'release 1.0 (commit 8150a8f)'")
    parser.add_argument("--after", help="POWER_DIR of a second build, for the before-and-after columns")
    parser.add_argument("--after-name")
    parser.add_argument("--command", required=True, help="command that wrote the record")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.after and not args.after_name:
        fail("--after needs --after-name")

    builds = [read_build(args.before, args.before_name)]
    if args.after:
        builds.append(read_build(args.after, args.after_name))
    for build in builds:
        match = re.match(r"release (\S+)", build["name"])
        build["short"] = match.group(1) if match else build["name"]

    names = " and ".join(build["name"] for build in builds)
    title = f"Power of {names}"
    first = builds[0]
    rules = first["signoff"]["unit_rules"]

    # SRAM power and clock of each build's level
    def macro_text(build):
        return " and ".join(f"{value} mW for each {master}" for master, value in build["signoff"]["macro_mw"].items())

    if all(build["signoff"]["macro_mw"] == first["signoff"]["macro_mw"] for build in builds):
        macro_sentences = (f"Every total includes the SRAM power of the limits file ({macro_text(first)}), which "
                           "sign-off adds on top of the cells' Liberty power, so it is the same in every workload, "
                           "idle included.")
    else:
        macro_sentences = ("Every total includes the SRAM power of the level's limits file, which sign-off adds on "
                           "top of the cells' Liberty power, so it is the same in every workload of a build, idle "
                           "included. It is " + ", and ".join(f"{macro_text(build)} in {build['name']}"
                                                              for build in builds) + ".")
    clock_sentences = ("Our own testbenches ran at the clock period of each level's design description, "
                       + " and ".join(f"{ns(build['period_ns'])} ns ({1.0 / build['period_ns']:.2f} GHz) for "
                                      f"{build['name']}" for build in builds) + ".")
    for build in builds:
        if abs(build["clock_ns"] - build["period_ns"]) > 5e-4:
            clock_sentences += (f" The clock of {build['name']} ran at {ns(build['clock_ns'])} ns "
                                f"({1.0 / build['clock_ns']:.3f} GHz) in the simulator, since half of "
                                f"{ns(build['period_ns'])} ns is rounded to its time precision, and the windows "
                                "count cycles of that clock.")

    lines = [title, "=" * len(title), ""]
    for build in builds:
        kinds = sorted(build["signoff"]["kinds"], key=lambda entry: -entry["power_mw"])[:4]
        parts = [f"the {entry['kind']} ({entry['power_mw']:.2f} mW)" for entry in kinds]
        lines += [
            paragraph(f"Sign-off gives {build['name']} {build['signoff']['total_mw']:.2f} mW at the peak "
                      f"workload. The largest parts are {', '.join(parts[:-1])} and {parts[-1]}."),
            "",
        ]
    lines += [
        paragraph(f"The record breaks sign-off's power of {names} down by unit and by kind, and gives our "
                  "own power of three workloads on the same final netlist and SPEF at the typical corner "
                  "(TT) in functional mode. It was written by this command, which runs "
                  "``scripts/power_record.py``:"),
        "",
        ".. code-block:: text",
        "",
        f"   {args.command}",
        "",
        paragraph(f"{macro_sentences} Activity comes from gate simulations without cell delays, so "
                  f"glitches are not counted. {clock_sentences}"),
        "",
        "Sign-off power by unit",
        "----------------------",
        "",
        unit_table(builds),
        "",
        paragraph("A unit's power holds its cells' internal, switching and leakage power and the SRAM "
                  "power of the limits for its macros. Cells are given to units by these rules:"),
        "",
    ]
    lines += [item(f"{rule}.") for rule in rules]
    lines += [
        "",
        "Sign-off power by kind",
        "----------------------",
        "",
        kind_table(builds, "signoff"),
        "",
        paragraph("Every kind but leakage holds internal and switching power, and leakage holds that of "
                  "every cell. The macro clock pins are the macro instances' own power, which their Liberty "
                  "views charge almost wholly to the clock pins on every edge. A flip-flop is behind a clock "
                  "gate when its clock pin, traced back through buffers and inverters, reaches an integrated "
                  "clock gate, and on the ungated tree when it reaches the clock port. The spare flip-flops "
                  "have their clocks tied off. The clock tree holds those buffers and inverters and the "
                  "clock gates."),
        "",
        "Own figures",
        "-----------",
        "",
        workload_table(builds),
        "",
    ]
    for workload in WORKLOADS:
        texts = {build[workload]["text"] for build in builds}
        if len(texts) == 1:
            lines.append(item(f"{workload}: {first[workload]['text']}."))
        else:
            lines += [item(f"{workload} of {build['name']}: {build[workload]['text']}.") for build in builds]
    idle = []
    for build in builds:
        idle_mw = float(build["idle"]["summary"]["total_mw"])
        peak_mw = float(build["peak"]["summary"]["total_mw"])
        idle.append(f"At idle {build['name']} gives {idle_mw:.2f} mW, {100.0 * idle_mw / peak_mw:.0f}% of its peak.")
    lines += [
        "",
        paragraph("Cells is the sum of the per-instance table, and total adds the SRAM power of the limits. "
                  + " ".join(idle) + " The same figures by kind:"),
        "",
    ]
    for build in builds:
        if len(builds) > 1:
            lines += [f"{build['name']}:", ""]
        lines += [own_kind_table(build), ""]
    lines += [
        "Leakage by threshold voltage",
        "----------------------------",
        "",
        voltage_table(builds),
        "",
        paragraph("Leakage is taken from the per-instance table of our own peak workload. The Liberty "
                  "leakage depends on each cell's state, so it moves a little from one workload to "
                  "another. The SRAM macros' row is their Liberty leakage, which is apart from the SRAM "
                  "power of the limits."),
        "",
        "Own peak against sign-off",
        "-------------------------",
        "",
    ]
    for build in builds:
        if len(builds) > 1:
            lines += [f"{build['name']}:", ""]
        signoff = build["signoff"]["total_mw"]
        own = build["peak"]["breakdown"]["total_mw"]
        lines += [
            paragraph(f"Our peak workload gives {own:.2f} mW, sign-off {signoff:.2f} mW "
                      f"({100.0 * (own - signoff) / signoff:+.2f}%)."),
            "",
            calibration_table(build),
            "",
        ]
    lines += [
        "Wall times",
        "----------",
        "",
        paragraph("Each workload runs its testbench once without the dump, which must pass, then once "
                  "with it, then the power session and the breakdown. Once the dump has started, the "
                  "simulator keeps a slow pace to the end of the run, and a dump that starts at a window "
                  "takes as long as one from the start of the run, so the rate24 run stops at the end of "
                  "its window. " + " ".join(thread_text(build) for build in builds)),
        "",
        time_table(builds),
        "",
    ]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"power_record: wrote {args.out} from {', '.join(build['folder'] for build in builds)}")


if __name__ == "__main__":
    main()
