#!/usr/bin/env python3
"""Port traces of two RTL versions of alkaid_wfq, run by run and cycle for cycle.

  port_compare.py snapshot SIDE --design design.json --out DIR
  port_compare.py runs --design design.json --signoff signoff/alkaid_wfq.toml --out DIR
  port_compare.py compare --runs DIR/runs.txt --ref DIR --new DIR
  port_compare.py verdict --runs DIR/runs.txt --dir DIR

SIDE is git:REVISION (the files listed by that revision's design description) or a folder laid
out as the project, whose files the current design description lists.
"""

import argparse
import json
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path


def git_show(revision, path):
    result = subprocess.run(["git", "show", f"{revision}:{path}"], capture_output=True)
    if result.returncode != 0:
        sys.exit(f"port_compare: no {path} at {revision}: {result.stderr.decode().strip()}")
    return result.stdout


def snapshot(args):
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    if args.side.startswith("git:"):
        revision = args.side[4:]
        design = json.loads(git_show(revision, args.design))
        files = design["files"]
        for name in files:
            target = out / name
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_bytes(git_show(revision, name))
        source = revision
    else:
        root = Path(args.side)
        files = json.loads(Path(args.design).read_text())["files"]
        for name in files:
            if not (root / name).is_file():
                sys.exit(f"port_compare: {root / name} is missing")
            target = out / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(root / name, target)
        source = str(root)

    (out / "files.txt").write_text("".join(f"{out / name}\n" for name in files))
    print(f"snapshot {args.side}: {len(files)} files from {source} in {out}")


def make_words(words):
    return " ".join(words).replace("$", "$$")


def runs(args):
    design = json.loads(Path(args.design).read_text())
    signoff = tomllib.loads(Path(args.signoff).read_text()) if args.signoff else {}
    period = design["clocks"][0]["period_ns"]

    # the main bench first, then the extra benches in their order
    benches = [("main", design["bench"])]
    for extra in signoff.get("extra_bench", []):
        label = extra["top"].removeprefix("alkaid_wfq_").removesuffix("_tb")
        benches.append((label, extra))

    lines = []
    table = []
    for label, bench in benches:
        includes = bench.get("inc", design["bench"]["inc"])
        for index, plusargs in enumerate(bench["plusargs"], 1):
            name = f"{label}-{index:02d}"
            words = plusargs.split()
            run_name = ",".join(word.lstrip("+") for word in words)
            table.append(f"{name} {bench['top']} {run_name}")
            lines += [
                f"COMPARE_TOP_{name} := {bench['top']}",
                f"COMPARE_FILES_{name} := {make_words(bench['files'])}",
                f"COMPARE_INC_{name} := {make_words(includes)}",
                f"COMPARE_ARGS_{name} := {make_words(words + [f'+period_ns={period}'])}",
            ]
    names = [row.split()[0] for row in table]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "runs.mk").write_text(f"COMPARE_RUNS := {' '.join(names)}\n" + "\n".join(lines) + "\n")
    (out / "runs.txt").write_text("\n".join(table) + "\n")
    counts = ", ".join(f"{label} {len(bench['plusargs'])}" for label, bench in benches)
    print(f"runs: {len(names)} ({counts})")


def run_passed(side, name):
    """The run's own verdict: the simulator exits 1 on $error, $fatal or a failed assertion, and
    the bench's last line on its standard output is BENCH PASS."""
    status = side / f"{name}.status"
    log = side / f"{name}.log"
    if not status.is_file() or not log.is_file():
        return "no log or exit status"
    printed = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
    if status.read_text().strip() != "0":
        return f"exit {status.read_text().strip()}"
    if any("BENCH FAIL" in line for line in printed):
        return "BENCH FAIL in the log"
    if not printed or printed[-1].strip() != "BENCH PASS":
        return "last line is not BENCH PASS"
    return None


def read_trace(path):
    if not path.is_file():
        return None, "missing"
    with open(path) as handle:
        header = handle.readline().split()
        rows = [line.split() for line in handle]
    if not header or not rows:
        return None, "empty"
    return (header, rows), None


def compare_run(name, ref_dir, new_dir):
    problems = []
    for side in (ref_dir, new_dir):
        verdict = run_passed(side, name)
        if verdict:
            problems.append(f"{side.name} run failed: {verdict}")

    traces = {}
    for side in (ref_dir, new_dir):
        trace, problem = read_trace(side / f"{name}.trace")
        if problem:
            problems.append(f"{side.name} trace {problem}")
        traces[side.name] = trace
    if None in traces.values():
        return 0, problems
    cycles, difference = first_difference(traces[ref_dir.name], traces[new_dir.name],
                                          ref_dir.name, new_dir.name)
    return cycles, problems + difference


def first_difference(ref, new, ref_name, new_name):
    """Cycles that agree, and the first difference, if any."""
    (ref_header, ref_rows), (new_header, new_rows) = ref, new
    if ref_header != new_header:
        return 0, ["the traces have different port lists"]

    for index, (ref_row, new_row) in enumerate(zip(ref_rows, new_rows)):
        if ref_row != new_row:
            for port, ref_value, new_value in zip(ref_header, ref_row, new_row):
                if ref_value != new_value:
                    return index, [f"first difference at cycle {ref_row[0]}, port {port}: "
                                   f"{ref_name} {ref_value}, {new_name} {new_value}"]
            return index, [f"first difference at cycle {ref_row[0]}: lines of different length"]

    if len(ref_rows) != len(new_rows):
        return min(len(ref_rows), len(new_rows)), [
            f"{ref_name} ran {len(ref_rows)} cycles, {new_name} {len(new_rows)}"]
    return len(ref_rows), []


def compare(args):
    ref_dir, new_dir = Path(args.ref), Path(args.new)
    table = [line.split(maxsplit=2) for line in Path(args.runs).read_text().splitlines() if line.strip()]
    if not table:
        sys.exit("port_compare: no runs listed")

    # every listed run must have left a trace on each side, and no side more than the list
    missing = 0
    for side in (ref_dir, new_dir):
        found = sorted(path.stem for path in side.glob("*.trace"))
        listed = sorted(name for name, _, _ in table)
        if found != listed:
            print(f"FAIL {side.name}: {len(found)} traces for {len(listed)} runs")
            missing += 1

    start = time.time()
    total = 0
    failed = 0
    for name, top, run_name in table:
        cycles, problems = compare_run(name, ref_dir, new_dir)
        total += cycles
        if problems:
            failed += 1
            print(f"FAIL {name} {top} {run_name}: {'; '.join(problems)} ({cycles} cycles agree)")
        else:
            print(f"PASS {name} {top} {run_name}: {cycles} cycles compared")

    print(f"compared {len(table)} runs, {total} cycles, in {time.time() - start:.1f} s: "
          f"{len(table) - failed} passed, {failed} failed")
    print("PORT COMPARE FAIL" if failed or missing else "PORT COMPARE PASS")
    return 1 if failed or missing else 0


def verdict(args):
    folder = Path(args.dir)
    table = [line.split(maxsplit=2) for line in Path(args.runs).read_text().splitlines() if line.strip()]
    failed = 0
    for name, top, run_name in table:
        problem = run_passed(folder, name)
        log = folder / f"{name}.log"
        if not problem and "NOTE X check of" not in log.read_text(errors="replace"):
            problem = "the X check was never armed (no reset seen)"
        seconds = folder / f"{name}.seconds"
        took = f", {seconds.read_text().strip()} s" if seconds.is_file() else ""
        if problem:
            failed += 1
            print(f"FAIL {name} {top} {run_name}: {problem}{took}")
            lines = []
            for suffix in ("log", "err"):
                path = folder / f"{name}.{suffix}"
                if path.is_file():
                    lines += [line for line in path.read_text(errors="replace").splitlines()
                              if "X check" in line or "FAIL" in line]
            for line in lines[:6]:
                print(f"    {line.strip()}")
        else:
            print(f"PASS {name} {top} {run_name}{took}")
    print(f"{len(table) - failed} of {len(table)} runs passed")
    return 1 if failed or not table else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("snapshot")
    command.add_argument("side")
    command.add_argument("--design", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("runs")
    command.add_argument("--design", required=True)
    command.add_argument("--signoff", help="adds the extra benches of a sign-off configuration")
    command.add_argument("--out", required=True)

    command = commands.add_parser("compare")
    command.add_argument("--runs", required=True)
    command.add_argument("--ref", required=True)
    command.add_argument("--new", required=True)

    command = commands.add_parser("verdict")
    command.add_argument("--runs", required=True)
    command.add_argument("--dir", required=True)

    args = parser.parse_args()
    if args.command == "snapshot":
        snapshot(args)
    elif args.command == "runs":
        runs(args)
    elif args.command == "verdict":
        sys.exit(verdict(args))
    else:
        sys.exit(compare(args))


if __name__ == "__main__":
    main()
