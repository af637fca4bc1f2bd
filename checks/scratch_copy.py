#!/usr/bin/env python3
import os
import sys


def main():
    source, folder, old, new = sys.argv[1:5]
    with open(source) as handle:
        text = handle.read()
    if text.count(old) != 1:
        print(f"scratch copy: '{old}' occurs {text.count(old)} times in {source}, not once")
        return 1
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, os.path.basename(source)), "w") as handle:
        handle.write(text.replace(old, new))
    return 0


if __name__ == "__main__":
    sys.exit(main())
