#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's netlist, the engines as black boxes")
    parser.add_argument("--engine", required=True, help="the engine's netlist")
    parser.add_argument("--limit", type=int, default=5)
    parser.add_argument("--macro", default=r"u_input\.u_chan_\d+\.u_macro/wdata_in\[\d+\]$",
                        help="the channel-buffer data pins inside the engine")
    args = parser.parse_args()

    try:
        for path in (args.top, args.engine):
            if not os.path.exists(path):
                raise FileNotFoundError(f"{path} is missing")
        macros = sorted(glob.glob(f"{netlist.PLATFORM}/lib/NLDM/fake*.lib"))
        cells = netlist.read_liberty(netlist.kit_liberty() + macros)
        for name in cells:
            if name.startswith("fake"):
                cells[name].kind = "macro"
        engine = netlist.read_verilog(args.engine)["pdec_engine"]
        top = netlist.read_verilog(args.top)["pdec_top"]

        # engine pins to the channel buffer's data pins
        macro_pin = re.compile(args.macro)
        engine_graph = netlist.Graph(engine, cells, {})
        inside = {}
        written = engine_graph.depths(set(engine.port_bits("input")), lambda pin: bool(macro_pin.search(pin)))
        if not written:
            raise LookupError(f"no pin matches {args.macro}")
        for spans in written.values():
            for port, (low, high) in spans.items():
                old_low, old_high = inside.get(port, (99, -1))
                inside[port] = (min(old_low, low), max(old_high, high))

        # top ingress bits to the engine pins
        engines = sorted(instance.name for instance in top.instances if instance.cell == "pdec_engine")
        if not engines:
            raise LookupError("no engine instance in the top")
        top_graph = netlist.Graph(top, cells, {"pdec_engine": engine})
        sources = [bit for bit in top.port_bits("input") if bit.split("[")[0] in ("in_llr", "in_frozen")]
        outside = top_graph.depths(set(sources), lambda pin: pin.split("/")[0] in engines)
    except (OSError, LookupError, RuntimeError) as error:
        print(f"CHECK ingress_latency FAIL cannot run: {error}")
        return 1

    fewest = 99
    most = -1
    worst = ""
    unreached = []
    for source in sources:
        for name in engines:
            low_total = 99
            high_total = -1
            through = ""
            for pin, spans in outside.items():
                instance, port = pin.split("/")
                if instance != name or port not in inside or source not in spans:
                    continue
                low, high = spans[source]
                low_total = min(low_total, low + inside[port][0])
                if high + inside[port][1] > high_total:
                    high_total = high + inside[port][1]
                    through = port
            if high_total < 0:
                unreached.append(f"{source} to {name}")
                continue
            fewest = min(fewest, low_total)
            if high_total > most:
                most = high_total
                worst = f"{source} to {name} through {through}"

    figure = f"{fewest} to {most} cycles over {len(sources)} bits and {len(engines)} engines, longest {worst}"
    if unreached:
        print(f"CHECK ingress_latency FAIL {len(unreached)} bit and engine pairs have no path, such as {unreached[0]}")
        return 1
    if most > args.limit:
        print(f"CHECK ingress_latency FAIL {figure}, limit {args.limit}")
        return 1
    print(f"CHECK ingress_latency PASS {figure}")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main())
