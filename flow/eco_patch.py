#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import random
import re
import sys
import tomllib

WIDTH = 4096
MASK = (1 << WIDTH) - 1
OUTPUT_PINS_OF_MACROS = ("rd_out",)


# liberty: pin directions and output functions of every cell

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index
    raise ValueError("unbalanced braces")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(paths):
    cells = {}
    header = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
    pin_header = re.compile(r'\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{')
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S).replace("\\\n", " ")
        for match in header.finditer(text):
            body, _ = group_body(text, match.end() - 1)
            cell = Cell(match.group(1))
            cell.sequential = re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body) is not None
            position = 0
            while True:
                pin = pin_header.search(body, position)
                if not pin:
                    break
                pin_body, end = group_body(body, pin.end() - 1)
                position = end
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    raise ValueError(f"{path}: {cell.name}/{pin.group(1)} has no direction")
                own = re.sub(r"\{[^{}]*\}", "", pin_body)
                while re.search(r"\{[^{}]*\}", own):
                    own = re.sub(r"\{[^{}]*\}", "", own)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', own)
                if direction.group(1) == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) != "internal":
                    raise ValueError(f"{path}: {cell.name}/{pin.group(1)} is {direction.group(1)}")
            cells.setdefault(cell.name, cell)
    return cells


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(f"'{text}': missing )")
            result = f"({inner})"
        elif token == "!":
            result = f"(MASK ^ {primary()})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def both():
        result = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            result = f"({result} ^ {both()})"
        return result

    def either():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    code = either()
    if position != len(tokens):
        raise ValueError(f"cannot read function '{text}'")
    return eval(f"lambda v: {code}", {"MASK": MASK})


# structural verilog: instances, ports, constants

def verilog_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", read_text(path))
        for statement in text.split(";"):
            self.statement(statement.strip())

    def statement(self, text):
        if not text or text.startswith("endmodule"):
            text = text[len("endmodule"):].strip()
            if not text:
                return
        keyword = text.split(None, 1)[0]
        if keyword == "module":
            return
        if keyword in ("input", "output", "wire"):
            body = text.split(None, 1)[1]
            bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body)
            names = bus.group(3) if bus else body
            for name in [item.strip() for item in names.split(",")]:
                name = verilog_name(name)
                bits = [f"{name}[{bit}]" for bit in self.range(bus)] if bus else [name]
                if keyword == "input":
                    self.inputs += bits
                elif keyword == "output":
                    self.outputs += bits
            return
        if keyword == "assign":
            raise ValueError(f"assign statements are not read: {text[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", text, re.S)
        if not match:
            raise ValueError(f"cannot read statement: {text[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                bits = [item.strip() for item in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = verilog_name(bit)
            elif net:
                pins[pin] = verilog_name(net)
        self.instances[verilog_name(match.group(2))] = (match.group(1), pins)

    @staticmethod
    def range(bus):
        high, low = int(bus.group(1)), int(bus.group(2))
        step = -1 if high >= low else 1
        return range(high, low + step, step)


def base(pin):
    return pin.split("[", 1)[0]


CONSTANTS = {"1'b0": 0, "1'b1": MASK, "1'h0": 0, "1'h1": MASK}


class Graph:
    """drivers, loads and signatures of a netlist with every state element cut open"""

    def __init__(self, netlist, cells, seed, held):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in list(netlist.instances.items()):
            cell = cells.get(master)
            if cell is None and not pins:
                del netlist.instances[name]
                continue
            if cell is None:
                raise ValueError(f"no liberty for {master} ({name})")
            for pin, net in pins.items():
                if base(pin) in cell.outputs:
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.value = dict(CONSTANTS)
        for port in netlist.inputs:
            self.value[port] = held.get(port, self.random(seed, "port", port))
        for name, (master, pins) in netlist.instances.items():
            cell = cells[master]
            if not (cell.sequential or any(function is None for function in cell.outputs.values())):
                continue
            for pin, net in pins.items():
                function = cell.outputs.get(base(pin), "input")
                if function in ("IQ", "IQN"):
                    value = self.random(seed, "state", name)
                    self.value[net] = value ^ MASK if function == "IQN" else value
                elif function != "input":
                    self.value[net] = self.random(seed, "state", f"{name}/{pin}")
        self.functions = {}
        for master in {master for master, _ in netlist.instances.values()}:
            cell = cells[master]
            if not cell.sequential:
                self.functions[master] = {pin: compile_function(text) for pin, text in cell.outputs.items()
                                          if text is not None}
        self.evaluate()

    @staticmethod
    def random(seed, kind, key):
        return random.Random(f"{seed}/{kind}/{key}").getrandbits(WIDTH)

    def evaluate(self):
        pending = {}
        waiting = {}
        ready = []
        for name, (master, pins) in self.netlist.instances.items():
            if master not in self.functions or not self.functions[master]:
                continue
            inputs = [net for pin, net in pins.items() if pin not in self.cells[master].outputs]
            missing = {net for net in inputs if net not in self.value}
            pending[name] = len(missing)
            for net in missing:
                waiting.setdefault(net, []).append(name)
            if not missing:
                ready.append(name)
        while ready:
            name = ready.pop()
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            inputs = {pin: self.value[net] for pin, net in pins.items() if pin not in cell.outputs}
            for pin, function in self.functions[master].items():
                if pin in pins:
                    net = pins[pin]
                    self.value[net] = function(inputs)
                    for other in waiting.pop(net, []):
                        pending[other] -= 1
                        if pending[other] == 0:
                            ready.append(other)
        unresolved = [name for name, count in pending.items() if count > 0]
        if unresolved:
            raise ValueError(f"{len(unresolved)} cells on undriven nets or loops, first {unresolved[:5]}")

    def endpoints(self):
        """{key: net} for every register data pin, clock-gate enable, macro input and output port"""
        found = {}
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells[master]
            if not (cell.sequential or any(function is None for function in cell.outputs.values())):
                continue
            for pin, net in pins.items():
                if base(pin) in cell.outputs or pin in ("CLK", "clk", "SE", "SI"):
                    continue
                found[f"{name}/{pin}"] = net
        for port in self.netlist.outputs:
            found[port] = port
        return found


# the patch: new gates from the new netlist's cones, cut wherever a net of the old layout has the same value

def derive(old, new, buffers, ignored):
    ports = set(old.netlist.inputs) | set(old.netlist.outputs)
    by_value = {}
    for net, value in old.value.items():
        if net in CONSTANTS:
            continue
        driver = old.driver.get(net)
        master = old.netlist.instances[driver[0]][0] if driver else None
        rank = (net in ports, master in buffers if master else False, len(old.loads.get(net, [])), net)
        if value not in by_value or rank < by_value[value][0]:
            by_value[value] = (rank, net)
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    missing = sorted(set(new_ends) - set(old_ends))
    if missing:
        raise ValueError(f"endpoints of the new netlist absent from the layout: {missing[:10]}")
    changed = sorted(key for key, net in new_ends.items() if new.value[net] != old.value[old_ends[key]]
                     and not any(fnmatch.fnmatchcase(key, pattern) for pattern in ignored))
    added = {}
    nets = {}

    def place(net):
        if net in CONSTANTS:
            return net
        if new.value[net] in by_value:
            return by_value[new.value[net]][1]
        if net in nets:
            return nets[net]
        name, pin = new.driver[net]
        master, pins = new.netlist.instances[name]
        if new.cells[master].sequential:
            raise ValueError(f"{net} comes from a register that the layout lacks: {name}")
        nets[net] = f"eco_net_{len(nets) + 1}"
        connections = {}
        for other_pin, other_net in pins.items():
            if other_pin in new.cells[master].outputs:
                connections[other_pin] = nets[net] if other_net == net else None
            else:
                connections[other_pin] = place(other_net)
        added[f"eco_cell_{len(added) + 1}"] = (master, connections, name)
        return nets[net]

    reconnect = []
    for key in changed:
        target = place(new_ends[key])
        if target in CONSTANTS:
            raise ValueError(f"{key} becomes a constant; tie cells are not derived")
        reconnect.append((key, target))
    return changed, added, reconnect


def idle_cells(netlist, cells):
    """combinational cells whose outputs reach no load, port or register, directly or through others"""
    loads = {}
    drivers = {}
    driver_of = {}
    for name, (master, pins) in netlist.instances.items():
        if master not in cells:
            continue
        for pin, net in pins.items():
            if base(pin) in cells[master].outputs:
                drivers.setdefault(name, []).append(net)
                driver_of[net] = name
            else:
                loads[net] = loads.get(net, 0) + 1
    for port in netlist.outputs:
        loads[port] = loads.get(port, 0) + 1
    idle = set()
    queue = list(netlist.instances)
    while queue:
        name = queue.pop()
        if name in idle:
            continue
        master, pins = netlist.instances[name]
        cell = cells.get(master)
        if cell is None or cell.sequential or not cell.outputs or any(function is None for function in cell.outputs.values()):
            continue
        if any(loads.get(net, 0) for net in drivers.get(name, [])):
            continue
        idle.add(name)
        for pin, net in pins.items():
            if base(pin) not in cell.outputs:
                loads[net] -= 1
                if loads[net] == 0 and net in driver_of:
                    queue.append(driver_of[net])
    return idle


def fan_out_endpoints(graph, name):
    """register pins, macro pins and ports that a cell's outputs reach"""
    master, pins = graph.netlist.instances[name]
    nets = [net for pin, net in pins.items() if base(pin) in graph.cells[master].outputs]
    found = set()
    seen = set(nets)
    while nets:
        net = nets.pop()
        if net in graph.netlist.outputs:
            found.add(net)
        for load, pin in graph.loads.get(net, []):
            load_master, load_pins = graph.netlist.instances[load]
            cell = graph.cells[load_master]
            if cell.sequential or any(function is None for function in cell.outputs.values()):
                found.add(f"{load}/{pin}")
                continue
            for other_pin, other in load_pins.items():
                if base(other_pin) in cell.outputs and other not in seen:
                    seen.add(other)
                    nets.append(other)
    return found


def apply_hand(path, netlist, graph):
    """the edits written by hand: add lines as in the edit list, and 'move NET NEW PATTERN', which takes
    every load of NET whose cell reaches only endpoints matching PATTERN over to NEW"""
    lines = []
    touched = set()
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            words = text.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "add":
                name, master = words[1], words[2]
                pins = dict(word.split("=", 1) for word in words[3:])
                if name in netlist.instances:
                    raise ValueError(f"{path}:{number}: {name} exists")
                netlist.instances[name] = (master, pins)
                lines.append(f"add {name} {master} " + " ".join(f"{pin}={net}" for pin, net in pins.items()) + "   # by hand")
            elif words[0] == "move":
                net, target, pattern = words[1:4]
                moved = 0
                for load, pin in graph.loads.get(net, []):
                    ends = fan_out_endpoints(graph, load)
                    if ends and all(fnmatch.fnmatchcase(end, pattern) for end in ends):
                        netlist.instances[load][1][pin] = target
                        lines.append(f"connect {load} {pin} {target}   # by hand, was {net}")
                        touched |= ends
                        moved += 1
                if not moved:
                    raise ValueError(f"{path}:{number}: no load of {net} reaches only {pattern}")
            else:
                raise ValueError(f"{path}:{number}: cannot read '{text.strip()}'")
    return lines, touched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the routed start layout")
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL's synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1, held in functional mode")
    parser.add_argument("--buffer", action="append", default=[], help="buffer masters, reused last")
    parser.add_argument("--ignore", action="append", default=[], help="endpoints that scan rewires")
    parser.add_argument("--frozen", help="sign-off configuration whose frozen.except must list the removed cells")
    parser.add_argument("--hand", help="edits written by hand, applied first")
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = MASK if value == "1" else 0
    layout = Netlist(arguments.layout)
    idle_before = idle_cells(layout, cells)
    new = Graph(Netlist(arguments.synth), cells, arguments.seed, held)
    hand_lines = []
    if arguments.hand:
        start = Graph(layout, cells, arguments.seed, held)
        hand_lines, touched = apply_hand(arguments.hand, layout, start)
        old = Graph(layout, cells, arguments.seed, held)
        new_ends = new.endpoints()
        unlike = sorted(end for end in touched if new.value[new_ends[end]] != old.value[old.endpoints()[end]])
        if unlike:
            raise ValueError(f"the edits by hand leave {len(unlike)} endpoints unlike the new netlist, first {unlike[:3]}")
        print(f"eco: the edits by hand make {len(touched)} endpoints equal to the new netlist")
    else:
        old = Graph(layout, cells, arguments.seed, held)
    changed, added, reconnect = derive(old, new, set(arguments.buffer), arguments.ignore)
    for name, (master, connections, _) in added.items():
        layout.instances[name] = (master, {pin: net for pin, net in connections.items() if net is not None})
    for key, net in reconnect:
        if "/" not in key:
            raise ValueError(f"output port {key} changes; reconnecting ports is not derived")
        name, pin = key.rsplit("/", 1)
        layout.instances[name][1][pin] = net
    removed = sorted(idle_cells(layout, cells) - idle_before)
    hand_added = sum(1 for line in hand_lines if line.startswith("add "))

    lines = [f"# generated by flow/eco_patch.py from {arguments.layout}, {arguments.synth}"
             + (f" and {arguments.hand}" if arguments.hand else "") + "; do not edit",
             f"# {len(changed)} more endpoints change, {hand_added + len(added)} cells are added, "
             f"{len(removed)} cells are removed"]
    lines += hand_lines
    for key in changed:
        lines.append(f"# changes: {key}")
    for name, (master, connections, origin) in added.items():
        pins = " ".join(f"{pin}={net}" for pin, net in connections.items() if net is not None)
        lines.append(f"add {name} {master} {pins}   # {origin}")
    for key, net in reconnect:
        name, pin = key.rsplit("/", 1)
        lines.append(f"connect {name} {pin} {net}")
    for name in removed:
        lines.append(f"remove {name} {layout.instances[name][0]}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco: {len(changed)} endpoints change, {len(added)} cells added, {len(removed)} removed")
    if arguments.frozen:
        with open(arguments.frozen, "rb") as handle:
            listed = tomllib.load(handle).get("frozen", {}).get("except", [])
        if sorted(listed) != removed:
            print(f"eco: frozen.except of {arguments.frozen} lists {len(listed)} cells, the edits remove {len(removed)}: "
                  f"not listed {sorted(set(removed) - set(listed))[:5]}, not removed {sorted(set(listed) - set(removed))[:5]}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
