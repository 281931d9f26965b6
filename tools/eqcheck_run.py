#!/usr/bin/env python3
"""Proves a netlist equal to the RTL with eqcheck, in functional mode: scan_en held at 0 and the
scan outputs removed from both designs."""
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
SCAN_OUTPUTS = ["scan_out"]
# Findings of the reference that hold an x or an unknown value
X_FINDINGS = ("x", "undriven", "full_case", "parallel_case")
# Exit status when no verdict was reached, apart from eqcheck's 1 for a difference found
NO_ANSWER = 3


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(NO_ANSWER)


def without_ports(source, target, top, ports):
    """Copies a netlist with the named output ports turned into inner wires."""
    text = source.read_text()
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"{source}: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) != len(names) - len(ports):
        fail(f"{source}: the ports {ports} are not all in {top}")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", text, count=1)
        if count != 1:
            fail(f"{source}: no output declaration of {port}")
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path, help="a real folder, no link on its path")
    parser.add_argument("--stages", type=pathlib.Path, help="the synthesis stages, as hints")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--ignore-cell", action="append", default=[])
    parser.add_argument("--threads", default="4")
    parser.add_argument("--budget", default="3600", help="wall seconds")
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the RTL, as for synthesis")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    work = args.work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    inputs = work / "in"
    inputs.mkdir(parents=True)

    # Reference of the RTL without the scan outputs
    findings = inputs / "findings.txt"
    reference = ["gatesyn", "ref", "--top", args.top, "--findings", str(findings), "-o", str(inputs / "ref.v")]
    for lib in args.lib:
        reference += ["--lib", lib]
    for port in SCAN_OUTPUTS:
        reference += ["--remove-port", port]
    for define in args.define:
        reference += ["-D", define]
    with open(work / "ref.log", "w") as log:
        if subprocess.run(reference + args.rtl, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"the reference failed, see {work / 'ref.log'}")

    without_ports(args.netlist, inputs / "net.v", args.top, SCAN_OUTPUTS)
    hints = []
    if args.stages and args.stages.is_dir():
        shutil.copytree(args.stages, inputs / "stages")
        hints = ["'in/stages'"]

    # An x of the RTL stays free, never a don't-care that the netlist may fill as it likes. The
    # findings are listed because a real fault can hide behind one.
    x_findings = [line for line in findings.read_text().splitlines() if line.split(" ", 1)[0] in X_FINDINGS]
    for line in x_findings:
        print(f"eqcheck: the RTL has {line}")
    golden_x = "free"

    job = (HERE / "eqcheck.yaml").read_text()
    libs = ", ".join(f"'{pathlib.Path(lib).resolve()}'" for lib in args.lib)
    job = (job.replace("@TOP@", args.top).replace("@LIBS@", libs).replace("@GOLDEN_X@", golden_x)
              .replace("@IGNORED@", ", ".join(args.ignore_cell)).replace("@HINTS@", ", ".join(hints))
              .replace("@THREADS@", args.threads).replace("@BUDGET@", args.budget))
    (work / "job.yaml").write_text(job)

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = [line for line in (work / "eqcheck.log").read_text().splitlines() if "Verdict:" in line]
    if verdict:
        print(verdict[-1].split("[eqcheck] ", 1)[-1])
    # eqcheck ends with 0 for equal and 1 for a difference found; anything else is no answer.
    sys.exit(result.returncode if result.returncode in (0, 1) else NO_ANSWER)


if __name__ == "__main__":
    main()
