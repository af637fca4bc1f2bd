#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

REGISTERS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
             "$dffsr", "$dffsre"}
BITWISE = {"$buf", "$pos", "$not", "$and", "$or", "$xor", "$xnor", "$bwmux"}


class LoopError(RuntimeError):
    pass


def bit_label(name, index, width):
    return name if width == 1 else f"{name}[{index}]"


class Design:
    """one level of the RTL after elaboration, bit by bit, with only the data inputs of registers and muxes"""

    def __init__(self, path, top):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        if top not in modules:
            raise LookupError(f"no module {top} in {path}")
        module = modules[top]
        self.cells = module["cells"]
        self.nets = module["netnames"]
        self.drivers = {}
        self.names = {}
        self.pins = {}
        self.ports = {}

        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = bit_label(name, index, len(port["bits"]))
                if port["direction"] == "input":
                    self.drivers[bit] = ("port", label)
                self.ports[label] = bit

        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = bit_label(name, index, len(net["bits"]))

        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.drivers[bit] = ("cell", name, port, index)
                    elif not cell["type"].startswith("$"):
                        self.pins[f"{name}/{bit_label(port, index, len(bits))}"] = bit
        self.cone = {}

    def data_inputs(self, name, index):
        """input bits of a cell that carry the data of one output bit"""
        cell = self.cells[name]
        kind = cell["type"]
        ports = cell["connections"]
        width = len(ports.get("Y", ports.get("Q", [])))
        if kind in REGISTERS:
            return [ports["D"][index]]
        if kind == "$mux":
            return [ports["A"][index], ports["B"][index]]
        if kind == "$pmux":
            return [ports["A"][index]] + ports["B"][index::width]
        if kind == "$bmux":
            return ports["A"][index::width]
        if kind == "$demux":
            return [ports["A"][index % len(ports["A"])]]
        if kind in BITWISE:
            found = []
            for port in ("A", "B"):
                bits = ports.get(port, [])
                if index < len(bits):
                    found.append(bits[index])
                elif bits and cell["parameters"].get(f"{port}_SIGNED", "0").strip("0"):
                    found.append(bits[-1])
            return found
        if kind.startswith("$") and not re.match(r"\$(mem|dlatch|adlatch|sr|fsm)", kind):
            directions = cell["port_directions"]
            return [bit for port, bits in ports.items() if directions[port] == "input" for bit in bits]
        raise LookupError(f"no rule for {kind} ({name})")

    def fanin(self, bit):
        """registers and ports that reach a bit through logic alone"""
        if bit in self.cone:
            return self.cone[bit]
        open_bits = set()
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.cone:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None or driver[0] == "port" or not self.cells[driver[1]]["type"].startswith("$") \
                    or self.cells[driver[1]]["type"] in REGISTERS:
                self.cone[current] = frozenset([self.node(current)] if driver else [])
                stack.pop()
                continue
            inputs = [item for item in self.data_inputs(driver[1], driver[3]) if isinstance(item, int)]
            waiting = [item for item in inputs if item not in self.cone]
            if waiting and current not in open_bits:
                open_bits.add(current)
                for item in waiting:
                    if item in open_bits:
                        raise RuntimeError(f"combinational loop through {self.names.get(item, item)}")
                stack.extend(waiting)
                continue
            if waiting:
                raise RuntimeError(f"combinational loop through {self.names.get(current, current)}")
            found = set()
            for item in inputs:
                found |= self.cone[item]
            self.cone[current] = frozenset(found)
            open_bits.discard(current)
            stack.pop()
        return self.cone[bit]

    def node(self, bit):
        driver = self.drivers[bit]
        if driver[0] == "port":
            return ("port", driver[1])
        if self.cells[driver[1]]["type"] in REGISTERS:
            return ("register", bit)
        return ("box", bit)

    def predecessors(self, node):
        if node[0] == "pin":
            bits = [self.pins[node[1]]]
        elif node[0] == "register":
            name, _, index = self.drivers[node[1]][1:]
            bits = self.data_inputs(name, index)
        else:
            return []
        found = set()
        for bit in bits:
            if isinstance(bit, int):
                found |= self.fanin(bit)
        found.discard(node)
        return sorted(found, key=str)

    def label(self, node):
        if node[0] in ("port", "pin"):
            return node[1]

        # a register goes by its own name rather than the shortest alias of its output
        if node[0] == "register":
            base = re.sub(r"\[\d+:\d+\]$", "", self.drivers[node[1]][1].removeprefix("$driver$"))
            bits = self.nets.get(base, {}).get("bits", [])
            if node[1] in bits:
                return bit_label(base, bits.index(node[1]), len(bits))
        return self.names.get(node[1], str(node[1]))

    def depths(self, sources, ends):
        """fewest and most registers from each source port bit to each end pin, with the registers of the longest"""
        ends = [("pin", pin) for pin in ends]
        before = {}
        queue = list(ends)
        while queue:
            node = queue.pop()
            if node not in before:
                before[node] = self.predecessors(node)
                queue.extend(before[node])
        after = defaultdict(list)
        for node, items in before.items():
            for item in items:
                after[item].append(node)
        live = set()
        queue = [("port", source) for source in sources if ("port", source) in before]
        while queue:
            node = queue.pop()
            if node not in live:
                live.add(node)
                queue.extend(after[node])

        # in order from the sources, refusing loops of more than one register
        spans = {}
        state = {}
        for end in ends:
            if end not in live:
                spans[end] = {}
                continue
            marks = [(end, iter([item for item in before[end] if item in live]))]
            state[end] = "open"
            while marks:
                current, pending = marks[-1]
                item = next(pending, None)
                if item is None:
                    marks.pop()
                    state[current] = "done"
                    weight = 1 if current[0] == "register" else 0
                    own = [self.label(current)] if weight else []
                    span = {current[1]: (0, 0, [])} if current[0] == "port" else {}
                    for earlier in before[current]:
                        for source, (low, high, chain) in spans.get(earlier, {}).items():
                            old_low, old_high, old_chain = span.get(source, (99, -1, []))
                            if high + weight > old_high:
                                old_high, old_chain = high + weight, chain + own
                            span[source] = (min(old_low, low + weight), old_high, old_chain)
                    spans[current] = span
                elif state.get(item) == "open":
                    raise LoopError(f"register loop on the data path through {self.label(item)}")
                elif item not in state:
                    state[item] = "open"
                    marks.append((item, iter([earlier for earlier in before[item] if earlier in live])))
        return {end[1]: spans[end] for end in ends}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's elaborated RTL as JSON, the engines as black boxes")
    parser.add_argument("--engine", required=True, help="the engine's elaborated RTL as JSON")
    parser.add_argument("--limit", type=int, default=5)
    parser.add_argument("--macro", default=r"^u_input\.u_chan_\d+\.u_macro/wdata_in\[\d+\]$",
                        help="the channel-buffer data pins inside the engine")
    args = parser.parse_args()

    try:
        for path in (args.top, args.engine):
            if not os.path.exists(path):
                raise FileNotFoundError(f"{path} is missing, see {os.path.splitext(path)[0]}.log")
        engine = Design(args.engine, "pdec_engine")
        top = Design(args.top, "pdec_top")

        # engine pins to the channel buffer's data pins
        macro_pin = re.compile(args.macro)
        written = engine.depths(set(engine.ports), [pin for pin in engine.pins if macro_pin.search(pin)])
        if not written:
            raise LookupError(f"no pin matches {args.macro}")
        inside = {}
        for spans in written.values():
            for port, (low, high, chain) in spans.items():
                old_low, old_high, old_chain = inside.get(port, (99, -1, []))
                if high > old_high:
                    old_high, old_chain = high, chain
                inside[port] = (min(old_low, low), old_high, old_chain)

        # top ingress bits to those engine pins
        engines = sorted(name for name, cell in top.cells.items() if cell["type"] == "pdec_engine")
        if not engines:
            raise LookupError("no engine instance in the top")
        sources = [bit for bit in top.ports if bit.split("[")[0] in ("in_llr", "in_frozen")]
        if not sources:
            raise LookupError("no in_llr or in_frozen port in the top")
        ends = [pin for pin in top.pins if pin.split("/")[0] in engines and pin.split("/")[1] in inside]
        outside = top.depths(set(sources), ends)
    except LoopError as error:
        print(f"CHECK ingress_latency FAIL no bound, {error}")
        return 1
    except (OSError, ValueError, LookupError, RuntimeError) as error:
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
            chain_total = []
            for pin, spans in outside.items():
                instance, port = pin.split("/")
                if instance != name or source not in spans:
                    continue
                low, high, chain = spans[source]
                inner_low, inner_high, inner_chain = inside[port]
                low_total = min(low_total, low + inner_low)
                if high + inner_high > high_total:
                    high_total = high + inner_high
                    chain_total = chain + [f"{name}.{register}" for register in inner_chain]
            if high_total < 0:
                unreached.append(f"{source} to {name}")
                continue
            fewest = min(fewest, low_total)
            if high_total > most:
                most = high_total
                worst = f"{source} to {name} through {', '.join(chain_total)}"

    if unreached:
        print(f"CHECK ingress_latency FAIL {len(unreached)} bit and engine pairs have no path, such as {unreached[0]}")
        return 1
    figure = f"{fewest} to {most} cycles in the RTL over {len(sources)} bits and {len(engines)} engines, longest {worst}"
    if most > args.limit:
        print(f"CHECK ingress_latency FAIL {figure}, limit {args.limit}")
        return 1
    print(f"CHECK ingress_latency PASS {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
