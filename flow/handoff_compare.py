#!/usr/bin/env python3
import argparse
import csv
import json
import math
import sys

CHECKS = ("setup", "hold")


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path} holds no session")
    table = {}
    for row in rows:
        key = (row["level"], row["mode"], row["corner"])
        if key in table:
            raise ValueError(f"{path} holds {' '.join(key)} twice")
        table[key] = {check: float(row[f"{check}_ps"]) for check in CHECKS}
    return table


# listed differences: level, mode, corner, check and the cause, which must not be empty
def read_known(path):
    known = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if not row.get("cause", "").strip():
                raise ValueError(f"{path}: {row} gives no cause")
            known[(row["level"], row["mode"], row["corner"], row["check"])] = row["cause"].strip()
    return known


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--report", action="append", required=True, help="LEVEL=report.json of its sign-off run")
    parser.add_argument("--known", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    options = parser.parse_args()

    try:
        table = read_table(options.table)
        known = read_known(options.known)
        figures = {}
        for item in options.report:
            level, path = item.split("=", 1)
            with open(path) as handle:
                figures[level] = json.load(handle)["figures"]
    except (OSError, KeyError, ValueError) as error:
        print(f"handoff_compare: cannot compare: {error}")
        return 1

    faults = []
    lines = []
    for level in figures:
        if not any(key[0] == level for key in table):
            faults.append(f"{level}: the table has no session")
    for level in sorted({key[0] for key in table} - set(figures)):
        faults.append(f"{level}: no sign-off report given")
    for (level, mode, corner), slacks in sorted(table.items()):
        if level not in figures:
            continue
        for check in CHECKS:
            name = f"{check}_slack_{mode}_{corner}_ns"
            if name not in figures[level]:
                faults.append(f"{level}: the sign-off report has no {name}")
                continue
            signoff = figures[level][name] * 1000
            handoff = slacks[check]
            difference = round(handoff - signoff, 3) + 0.0
            verdict = "agrees"
            if not math.isfinite(difference):
                faults.append(f"{level} {mode} {corner} {check}: no finite slack")
                verdict = "FAIL"
            elif abs(difference) > options.tolerance:
                cause = known.get((level, mode, corner, check))
                if cause:
                    verdict = f"known: {cause}"
                else:
                    faults.append(f"{level} {mode} {corner} {check}: hand-off {handoff:.3f} ps, sign-off {signoff:.3f} ps")
                    verdict = "FAIL"
            lines.append(f"{level:12} {mode:6} {corner:3} {check:6} {handoff:10.3f} {signoff:10.3f} {difference:+8.3f}  {verdict}")

    print(f"{'level':12} {'mode':6} {'cor':3} {'check':6} {'hand-off':>10} {'sign-off':>10} {'diff':>8}")
    for line in lines:
        print(line)
    if faults:
        for fault in faults:
            print(f"handoff_compare: {fault}")
        print(f"handoff_compare: FAIL, {len(faults)} faults")
        return 1
    print(f"handoff_compare: PASS, {len(lines)} slacks within {options.tolerance} ps or listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
