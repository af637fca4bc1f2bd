#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("log")
    parser.add_argument("status", type=int, help="exit status of the simulation")
    parser.add_argument("--marker", required=True, help="the word that starts the bench's own summary line")
    parser.add_argument("--verdict", help="write the verdict to this file for a combined check instead")
    args = parser.parse_args()
    result, figure = judge(args)
    if args.verdict:
        with open(args.verdict, "w") as handle:
            handle.write(f"{result} {figure}\n")
    else:
        print(f"CHECK {args.name} {result} {figure}")
    return 0 if result == "PASS" else 1


def judge(args):
    try:
        with open(args.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError:
        return "FAIL", f"cannot run: no log {args.log}"
    summaries = [line for line in lines if line.startswith(f"{args.marker} PASS ") or line.startswith(f"{args.marker} FAIL ")]
    if not summaries:
        return "FAIL", f"cannot run: no summary line, exit {args.status}, see {args.log}"
    result, figure = summaries[-1][len(args.marker) + 1:].split(" ", 1)
    if result == "PASS" and args.status == 0:
        return "PASS", figure
    if result == "PASS":
        figure = f"exit {args.status} after {figure}, see {args.log}"
    return "FAIL", figure


if __name__ == "__main__":
    sys.exit(main())
