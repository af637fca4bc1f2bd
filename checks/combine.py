#!/usr/bin/env python3
import sys


def main():
    name = sys.argv[1]
    parts = []
    failed = False
    for path in sys.argv[2:]:
        try:
            with open(path) as handle:
                line = handle.readline().strip()
        except OSError:
            line = ""
        result, _, figure = line.partition(" ")
        if result not in ("PASS", "FAIL") or not figure:
            failed = True
            parts.append(f"no verdict in {path}")
            continue
        failed = failed or result == "FAIL"
        parts.append(figure)
    print(f"CHECK {name} {'FAIL' if failed else 'PASS'} {'; '.join(parts)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
