#!/usr/bin/env python3
import argparse
import os
import re
import sys

# words that a hand-off SDC must not hold, since the timer that reads it has none of the sign-off's helpers
FORBIDDEN = re.compile(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|\{\*\}\$|/opt/signoff", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--corner", action="append", required=True)
    options = parser.parse_args()

    faults = []
    files = []
    notes = []
    for level in options.level:
        for mode in options.mode:
            texts = {}
            pins = {}
            for corner in options.corner:
                stem = os.path.join(options.folder, f"{level}_{mode}_{corner}")
                try:
                    with open(stem + ".sdc") as handle:
                        texts[corner] = handle.read()
                    with open(stem + ".pick") as handle:
                        picks = [line.split("\t") for line in handle.read().splitlines()]
                except OSError as error:
                    faults.append(f"{level} {mode} {corner}: {error}")
                    continue
                for line in FORBIDDEN.findall(texts[corner]):
                    faults.append(f"{stem}.sdc still holds '{line.strip()}'")
                if not picks or any(len(pick) != 8 for pick in picks):
                    faults.append(f"{stem}.pick names no reference pin")
                    continue
                pins[corner] = ", ".join(pick[4] for pick in picks)
            if len(texts) != len(options.corner) or len(pins) != len(options.corner):
                continue

            # one file for the mode where every corner picks the same pin, else one for each corner
            if len(set(texts.values())) == 1:
                first = options.corner[0]
                files.append(f"sdc/{level}_{mode}.sdc={options.folder}/{level}_{mode}_{first}.sdc")
                notes.append(f"sdc {level}_{mode}.sdc serves every corner: reference pin {pins[first]}")
            else:
                for corner in options.corner:
                    files.append(f"sdc/{level}_{mode}_{corner}.sdc={options.folder}/{level}_{mode}_{corner}.sdc")
                picked = "; ".join(f"{corner} {pins[corner]}" for corner in options.corner)
                notes.append(f"sdc {level}_{mode}_CORNER.sdc, one for each corner, since the reference pins differ: {picked}")

    if faults:
        for fault in faults:
            print(f"handoff_sdc: {fault}")
        print(f"handoff_sdc: {len(faults)} faults")
        return 1
    notes.insert(0, "The SDC files count the port budgets from the clock pin of the register nearest the mean clock "
                 "arrival of each level, picked on the level's SPEF at each corner with the kit's clock gate mended "
                 "as the sign-off reads it, and name that pin, so they source nothing.")
    with open(os.path.join(options.folder, "files.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in files))
    with open(os.path.join(options.folder, "notes.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in notes))
    for note in notes[1:]:
        print(f"handoff_sdc: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
