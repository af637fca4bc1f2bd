#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

ASSERTIONS = ("info_loop_waits", "info_loop_ready", "info_update_after_six", "info_update_has_issue")
FAILURE = re.compile(r"%Error|%Fatal|Assertion failed|BENCH FAIL")


def bench_logs(folder, cases):
    """the cases that passed and the first fault of the others"""
    passed = []
    faults = []
    for case in cases:
        path = os.path.join(folder, f"{case}.log")
        if not os.path.exists(path):
            faults.append(f"{case}: no log")
            continue
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
        bad = [line for line in lines if FAILURE.search(line)]
        if bad or "BENCH PASS" not in lines:
            faults.append(f"{case}: {bad[0].strip() if bad else 'no BENCH PASS'}")
        else:
            passed.append(case)
    return passed, faults


def registers_between(preceding, starts, ends):
    """fewest registers entered on a path from any start to any end"""
    distance = {end: 0 for end in ends}
    queue = deque(ends)
    while queue:
        node = queue.popleft()
        for earlier in preceding(node):
            if earlier in starts:
                return distance[node] + 1
            if earlier not in distance:
                distance[earlier] = distance[node] + 1
                queue.append(earlier)
    return None


def structural_loop(path):
    """registers on the shortest loop from a bank read through survivor selection back to a bank,
    the synchronous read of a bank counted as one register"""
    cells = netlist.read_liberty(netlist.kit_liberty() + sorted(glob.glob(f"{netlist.PLATFORM}/lib/NLDM/fake*.lib")))
    for name, cell in cells.items():
        if name.startswith("fake"):
            cell.kind = "flop"
            cell.clocks = [pin for pin in cell.inputs if "clk" in pin]
    engine = netlist.read_verilog(path)["pdec_engine"]
    graph = netlist.Graph(engine, cells, {})
    inputs = {}
    for kind, name, in_nets in graph.drivers.values():
        if kind == "flop":
            inputs.setdefault(name, in_nets)

    def preceding(name):
        found = set()
        for net in inputs[name]:
            found |= graph.fanin(net)
        return [item[1] for item in found if item[0] == "flop"]

    banks = {name for name in inputs if re.search(r"u_bank_\d+\.u_macro$", name)}
    selection = {name for name in inputs if re.search(r"u_pm_sel\.s6_ahead", name)}
    if not banks or not selection:
        raise LookupError("no bank macro or selection register in the netlist")
    forward = registers_between(preceding, banks, selection)
    back = registers_between(preceding, selection, banks)
    if forward is None or back is None:
        raise LookupError("no loop from the banks through the selection")
    return forward + back


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="folder of the bench logs on the design's RTL")
    parser.add_argument("--cases", required=True)
    parser.add_argument("--mutant-log", required=True, help="bench log on the copy with a six-cycle loop")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--netlist", help="the engine's netlist, for the structural figure")
    parser.add_argument("--limit", type=int, default=7)
    args = parser.parse_args()

    faults = []
    text = ""
    for path in args.rtl:
        with open(path) as handle:
            text += handle.read()
    missing = [name for name in ASSERTIONS if not re.search(rf"\b{name}\s*:\s*assert property", text)]
    if missing:
        faults.append(f"assertions {', '.join(missing)} are not in the RTL")

    cases = args.cases.split()
    passed, bench_faults = bench_logs(args.logs, cases)
    faults += bench_faults

    # the copy must trip one of the loop assertions
    fired = []
    if os.path.exists(args.mutant_log):
        with open(args.mutant_log, errors="replace") as handle:
            for line in handle:
                if "Assertion failed" in line:
                    fired += [name for name in ASSERTIONS if name in line and name not in fired]
    if not fired:
        faults.append("the six-cycle copy trips no loop assertion")

    figure = f"{len(passed)} of {len(cases)} bench runs with the loop assertions clean, the six-cycle copy trips {', '.join(fired) or 'nothing'}"
    if args.netlist:
        try:
            loop = structural_loop(args.netlist)
            figure = f"7 cycles by assertion, {loop} registers on the shortest bank-to-bank loop through the selection; {figure}"
            if loop > args.limit:
                faults.append(f"{loop} registers on the loop")
        except (OSError, LookupError, RuntimeError) as error:
            faults.append(f"no structural figure: {error}")

    if faults:
        print(f"CHECK decision_loop FAIL {figure}; {'; '.join(faults[:3])}")
        return 1
    print(f"CHECK decision_loop PASS {figure}")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main())
