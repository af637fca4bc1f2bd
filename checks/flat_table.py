#!/usr/bin/env python3
"""Print a reStructuredText table of one flat run's report (FLAT_TABLE): per instance and port group,
two figures of a mode, e.g. the setup slack at SS and the hold slack at FF."""
import argparse
import csv
import sys

GROUPS = ["candidate_input", "credit_return", "result_output", "result_credit", "reset", "scan_input", "scan_output"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--late", default="setup_ps", help="column read at SS")
    parser.add_argument("--early", default="hold_ps", help="column read at FF")
    parser.add_argument("--groups", default=",".join(GROUPS))
    args = parser.parse_args()
    groups = args.groups.split(",")
    rows = list(csv.DictReader(open(args.table), delimiter="\t"))
    if not rows:
        print(f"{args.table}: no rows", file=sys.stderr)
        return 1
    figures = {}
    for row in rows:
        corner = row["corner"]
        column = args.late if corner == "SS" else args.early
        figures[(row["instance"], row["group"], corner)] = row[column]
    instances = sorted({row["instance"] for row in rows})
    header = ["instance"] + [group.replace("_", " ") for group in groups]
    body = []
    for instance in instances:
        line = [instance]
        for group in groups:
            late = figures.get((instance, group, "SS"))
            early = figures.get((instance, group, "FF"))
            if late is None or early is None:
                print(f"{args.table}: no {group} of {instance}", file=sys.stderr)
                return 1
            line.append(f"{late} / {early}")
        body.append(line)
    widths = [max(len(line[index]) for line in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for line in body:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
