#!/usr/bin/env python3
import re
import sys


def main():
    log = sys.argv[1]
    try:
        with open(log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError:
        lines = []
    found = [line for line in lines if re.match(r"^(pass|FAIL) utilization: ", line)]
    finished = any(line.startswith("floorplan check of pdec_engine: ") for line in lines)
    if not found or not finished:
        print(f"CHECK engine_utilization FAIL cannot run: no utilization line from the floorplan check, see {log}")
        return 1
    result, figure = found[-1].split(" utilization: ", 1)
    figure = f"{figure} (cells, taps and macros over the core)"
    if result == "pass":
        print(f"CHECK engine_utilization PASS {figure}")
        return 0
    print(f"CHECK engine_utilization FAIL {figure}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
