#!/usr/bin/env python3
"""Seed sweep of the main bench's errors test.

  errors_sweep.py runs --design design.json --seeds 1 2 3 --out DIR
  errors_sweep.py verdict --dir DIR

Every run takes the plusargs of the design description's first errors run with the seed replaced.
"""

import argparse
import json
import sys
from pathlib import Path


def make_words(words):
    return " ".join(words).replace("$", "$$")


def runs(args):
    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    entries = [entry.split() for entry in bench["plusargs"] if "+test=errors" in entry.split()]
    if not entries:
        sys.exit(f"errors_sweep: {args.design} lists no errors run")
    words = [word for word in entries[0] if not word.startswith("+seed=")]

    lines = [
        f"SWEEP_RUNS := {' '.join(args.seeds)}",
        f"SWEEP_TOP := {bench['top']}",
        f"SWEEP_FILES := {make_words(bench['files'] + design['files'])}",
        f"SWEEP_INC := {make_words(bench['inc'])}",
    ]
    for seed in args.seeds:
        lines.append(f"SWEEP_ARGS_{seed} := {make_words(words + [f'+seed={seed}', f'+period_ns={period}'])}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "runs.mk").write_text("\n".join(lines) + "\n")
    (out / "plusargs.txt").write_text(" ".join(words) + "\n")
    print(f"errors sweep of {args.design}: {len(args.seeds)} seeds, {' '.join(words)} +seed=N")


def verdict(args):
    folder = Path(args.dir)
    seeds = (folder / "runs.mk").read_text().splitlines()[0].split(":=")[1].split()
    passed = []
    failed = []
    seconds = 0
    for seed in seeds:
        status = folder / f"{seed}.status"
        log = folder / f"{seed}.log"
        if (folder / f"{seed}.seconds").is_file():
            seconds += int((folder / f"{seed}.seconds").read_text().strip())
        if not status.is_file() or not log.is_file():
            failed.append((seed, "no log or exit status"))
            continue
        printed = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
        errors = [line for line in printed if line.startswith("ERROR")]
        if status.read_text().strip() != "0":
            failed.append((seed, f"exit {status.read_text().strip()}"))
        elif any("BENCH FAIL" in line for line in printed) or not printed \
                or printed[-1].strip() != "BENCH PASS":
            failed.append((seed, errors[0] if errors else "last line is not BENCH PASS"))
        else:
            passed.append(seed)

    for seed, reason in failed:
        print(f"FAIL seed {seed}: {reason}")
    print(f"{len(seeds)} seeds, {len(passed)} passed, {len(failed)} failed, "
          f"{seconds} s of simulations")
    if failed:
        print(f"failed seeds: {' '.join(seed for seed, _ in failed)}")
    print("ERRORS SWEEP FAIL" if failed or not seeds else "ERRORS SWEEP PASS")
    return 1 if failed or not seeds else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("runs")
    command.add_argument("--design", required=True)
    command.add_argument("--seeds", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("verdict")
    command.add_argument("--dir", required=True)
    args = parser.parse_args()
    if args.command == "runs":
        runs(args)
        return 0
    return verdict(args)


if __name__ == "__main__":
    sys.exit(main())
