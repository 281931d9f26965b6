#!/usr/bin/env python3
"""Tables of the clock gates' enable and test pin slack over corners and modes, and the verdict on them."""
import argparse
import pathlib
import re
import sys

COLUMNS = ["corner", "mode", "gate", "cell", "macro_pin", "ena_setup_ps", "ena_hold_ps", "se_setup_ps", "se_hold_ps"]
SLACKS = COLUMNS[5:]
SLACK_VALUE = re.compile(r"-?\d+(\.\d+)?|held [01]|untimed")


def label(column):
    pin, side, _ = column.split("_")
    return f"{pin.upper()} {side}"


def read_session(path, corner, mode, faults):
    """The rows of one session's table; any line not in its form is a fault."""
    name = f"{corner} {mode}"
    if not path.is_file():
        faults.append(f"{name}: no table {path}, the session did not finish (see its log)")
        return []
    lines = path.read_text().splitlines()
    if not lines or lines[0] != ",".join(COLUMNS):
        faults.append(f"{name}: {path} does not begin with the header {','.join(COLUMNS)}")
        return []
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        row = dict(zip(COLUMNS, fields))
        if (len(fields) != len(COLUMNS) or row["corner"] != corner or row["mode"] != mode or not row["gate"]
                or not row["cell"].startswith("ICG") or not row["macro_pin"]
                or not all(SLACK_VALUE.fullmatch(row[column]) for column in SLACKS)):
            faults.append(f"{name}: line {number} of {path} not understood: {line}")
            continue
        rows.append(row)
    if not rows:
        faults.append(f"{name}: no clock gate")
    return rows


def number(value):
    return float(value) if value[0] in "-0123456789" else None


def judge(rows, faults):
    for row in rows:
        where = f"{row['corner']} {row['mode']}: {row['gate']}"
        for column in SLACKS:
            value = row[column]
            if value == "untimed":
                faults.append(f"{where}: {label(column)} is neither timed nor held")
            elif number(value) is not None and number(value) < 0:
                faults.append(f"{where}: {label(column)} slack {value} ps")


def least(rows, column):
    """The least slack of a column and its gate, or the held values where nothing is timed."""
    timed = [(number(row[column]), row["gate"]) for row in rows if number(row[column]) is not None]
    if timed:
        value, gate = min(timed)
        return f"{value:.1f}", gate
    others = sorted({row[column] for row in rows})
    return " or ".join(others) if others else "-", "-"


def columns_text(table):
    widths = [max(len(str(row[index])) for row in table) for index in range(len(table[0]))]
    return "\n".join("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=pathlib.Path, required=True, help="folder of the sessions' CORNER_MODE.csv")
    parser.add_argument("--corners", nargs="+", required=True, help="process names, such as SS TT FF")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--csv", type=pathlib.Path, required=True)
    parser.add_argument("--table", type=pathlib.Path, required=True)
    args = parser.parse_args()

    faults = []
    sessions = []
    for corner in args.corners:
        for mode in args.modes:
            rows = read_session(args.dir / f"{corner}_{mode}.csv", corner, mode, faults)
            sessions.append((corner, mode, rows))
    gate_sets = {frozenset((row["gate"], row["macro_pin"]) for row in rows) for _, _, rows in sessions if rows}
    if len(gate_sets) > 1:
        faults.append("the sessions do not list the same gates and macro pins")
    all_rows = [row for _, _, rows in sessions for row in rows]
    judge(all_rows, faults)

    args.csv.write_text("\n".join([",".join(COLUMNS)] + [",".join(row[column] for column in COLUMNS)
                                                          for row in all_rows]) + "\n")

    summary = [["corner", "mode", "gates", "macro_gates", "ena_setup_ps", "ena_setup_gate", "ena_hold_ps", "ena_hold_gate",
                "se_setup_ps", "se_hold_ps", "result"]]
    for corner, mode, rows in sessions:
        session_faults = [fault for fault in faults if fault.startswith(f"{corner} {mode}:")]
        (ena_setup, ena_setup_gate), (ena_hold, ena_hold_gate), (se_setup, _), (se_hold, _) = \
            [least(rows, column) for column in SLACKS]
        summary.append([corner, mode, len(rows), sum(row["macro_pin"] != "-" for row in rows), ena_setup, ena_setup_gate,
                        ena_hold, ena_hold_gate, se_setup, se_hold, "fail" if session_faults or not rows else "pass"])

    macro_rows = sorted((row for row in all_rows if row["macro_pin"] != "-"), key=lambda row: row["gate"])
    text = ["Least slack over the clock gates at each corner and mode (ps)", "", columns_text(summary), ""]
    if macro_rows:
        table = [["gate", "macro_pin", "corner", "mode"] + [f"{column[:-3]}_ps" for column in SLACKS]]
        table += [[row["gate"], row["macro_pin"], row["corner"], row["mode"]] + [row[column] for column in SLACKS]
                  for row in macro_rows]
        text += ["Gates before macro clock pins (ps)", "", columns_text(table), ""]
    else:
        text += ["No clock gate drives a macro clock pin.", ""]
    for column in SLACKS[:2]:
        timed = sorted((number(row[column]), row["gate"], row["corner"], row["mode"]) for row in all_rows
                       if number(row[column]) is not None)
        if timed:
            table = [["gate", "corner", "mode", f"{column[:-3]}_ps"]]
            table += [[gate, corner, mode, f"{value:.1f}"] for value, gate, corner, mode in timed[:5]]
            text += [f"Five least {label(column)} slacks (ps)", "", columns_text(table), ""]
    if faults:
        text += ["Faults", ""] + faults
    args.table.write_text("\n".join(text).rstrip() + "\n")

    for fault in faults[:20]:
        print(f"FAIL {fault}")
    counted = sum(1 for _, _, rows in sessions if rows)
    gates = max((len(rows) for _, _, rows in sessions), default=0)
    macro_gates = max((summary_row[3] for summary_row in summary[1:]), default=0)
    worst = {}
    for column in SLACKS:
        timed = [(number(row[column]), f"{row['corner']} {row['mode']}") for row in all_rows if number(row[column]) is not None]
        worst[column] = f"{min(timed)[0]:.1f} ps ({min(timed)[1]})" if timed else None
    if worst["se_setup_ps"] is None and worst["se_hold_ps"] is None and all_rows:
        se_text = "SE held by case analysis in every session"
    else:
        se_text = f"least SE slack {worst['se_setup_ps'] or 'none'} setup and {worst['se_hold_ps'] or 'none'} hold"
    verdict = f"FAIL, {len(faults)} fault{'s' if len(faults) > 1 else ''}" if faults else "pass"
    print(f"gate-timing: {verdict}, {counted} of {len(sessions)} corner and mode sessions, {gates} clock gates of which "
          f"{macro_gates} drive macro clock pins, least ENA slack {worst['ena_setup_ps'] or 'none'} setup and "
          f"{worst['ena_hold_ps'] or 'none'} hold, {se_text} ({args.table})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
