#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def cell_names(path):
    if path.endswith(".def"):
        return [cell for _, cell in netlist.read_def_components(path)]
    return [instance.cell for module in netlist.read_verilog(path).values() for instance in module.instances]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=35.0)
    parser.add_argument("levels", nargs="+", help="LEVEL=NETLIST, a Verilog netlist or a DEF")
    args = parser.parse_args()

    figures = []
    failed = []
    for level in args.levels:
        name, path = level.split("=", 1)
        if not os.path.exists(path):
            failed.append(f"{name}: {path} is missing")
            continue
        cells = [cell for cell in cell_names(path) if STANDARD_CELL.search(cell) and not PHYSICAL_ONLY.match(cell)]
        if not cells:
            failed.append(f"{name}: no standard cell in {path}")
            continue
        slvt = sum(1 for cell in cells if cell.endswith("_ASAP7_75t_SL"))
        share = 100.0 * slvt / len(cells)
        figures.append(f"{share:.1f}% at {name} ({slvt} of {len(cells)} cells, {os.path.basename(path)})")
        if share > args.limit:
            failed.append(f"{name} over {args.limit:.0f}%")

    if failed:
        print(f"CHECK slvt_share FAIL {'; '.join(figures + failed)}")
        return 1
    print(f"CHECK slvt_share PASS {'; '.join(figures)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
