import glob
import gzip
import os
import re
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+(?::\d+)?\])?|\d+'[bhdo][0-9a-fA-FxzXZ_]+|[{}(),.;]|\[\d+(?::\d+)?\]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction):
        found = []
        for port in self.ports:
            if self.directions.get(port) == direction:
                found.extend(self.bits(port))
        return found


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def expression_bits(tokens, module):
    """bits of a connection, most significant first; constants come back as '1'b0' style strings"""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        for token in tokens[1:-1]:
            if token != ",":
                bits.extend(expression_bits([token], module))
        return bits
    token = tokens[0]
    if token[0].isdigit():
        width = int(token.split("'")[0])
        base = token.split("'")[1][0]
        digits = token.split("'")[1][1:].replace("_", "")
        if base == "b" and len(digits) == width:
            return [f"1'b{digit}" for digit in digits]
        value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
        return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
    select = re.match(r"^(.*)\[(\d+):(\d+)\]$", token)
    if select and not token.startswith("\\"):
        name, high, low = select.group(1), int(select.group(2)), int(select.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    name = unescape(token)
    if name in module.ranges:
        return module.bits(name)
    return [name]


def read_verilog(path):
    """modules of a structural netlist by name; every connection is split into bits"""
    text = strip_comments(read_text(path))
    modules = {}
    module = None
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword == "endmodule":
            module = None
            tokens = tokens[1:]
            if not tokens:
                continue
            keyword = tokens[0]
        if keyword == "module":
            module = Module(unescape(tokens[1]))
            modules[module.name] = module
            module.ports = [unescape(token) for token in tokens[2:] if token not in "(),"]
            continue
        if module is None:
            continue
        if keyword in ("input", "output", "inout", "wire"):
            rest = tokens[1:]
            bounds = None
            if rest and rest[0].startswith("["):
                high, low = rest[0][1:-1].split(":")
                bounds = (int(high), int(low))
                rest = rest[1:]
            for token in rest:
                if token == ",":
                    continue
                name = unescape(token)
                if bounds:
                    module.ranges[name] = bounds
                if keyword != "wire":
                    module.directions[name] = keyword
            continue
        if keyword == "assign":
            equal = statement.index("=")
            left = TOKEN.findall(statement[statement.index("assign") + 6:equal])
            right = TOKEN.findall(statement[equal + 1:])
            module.assigns.append((expression_bits(left, module), expression_bits(right, module)))
            continue
        instance = Instance(unescape(keyword), unescape(tokens[1]))
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = unescape(tokens[index + 1])
                depth = 0
                start = index + 3
                end = start
                while end < len(tokens):
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                instance.pins[pin] = expression_bits(tokens[start:end], module)
                index = end + 1
            else:
                index += 1
        module.instances.append(instance)
    return modules


def read_def_components(path):
    """(instance, cell) pairs of a DEF's COMPONENTS section"""
    found = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    found.append((match.group(1), match.group(2)))
    return found


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clocks = []
        self.kind = "comb"


def read_liberty(paths):
    """pin directions and the kind of every cell (comb, flop, latch, gate)"""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = 0
        pin_depth = 0
        for line in read_text(path).splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
            if match:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
                if match and depth == cell_depth + 1:
                    pin = match.group(2)
                    pin_depth = depth
                elif re.match(r"ff\s*\(", stripped) and cell.kind == "comb":
                    cell.kind = "flop"
                elif re.match(r"latch\s*\(", stripped) and cell.kind == "comb":
                    cell.kind = "latch"
                elif stripped.startswith("clock_gating_integrated_cell"):
                    cell.kind = "gate"
                elif pin and stripped.startswith("direction"):
                    direction = stripped.split(":")[1].strip(" ;\"")
                    if direction == "input":
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs.append(pin)
                elif pin and re.match(r"clock\s*:\s*true", stripped):
                    cell.clocks.append(pin)
            depth += stripped.count("{") - stripped.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def kit_liberty(corner="SS", vts=("R", "L", "SL")):
    """the kit's standard-cell Liberty of one corner, in the given threshold flavours"""
    names = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
    paths = []
    for vt in vts:
        for group in ("INVBUF", "AO", "OA", "SIMPLE", "SEQ"):
            paths.extend(sorted(glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{names[vt]}_{corner}_nldm_2*.lib*"))[-1:])
    return paths


SCAN_PINS = {"SI", "SE"}


class Graph:
    """the fan-in of chosen pins of one module, register by register back to its ports"""

    def __init__(self, module, cells, blocks):
        self.drivers = {}
        self.pins = defaultdict(list)
        for instance in module.instances:
            if instance.cell in cells:
                cell = cells[instance.cell]
                inputs, outputs, kind = cell.inputs, cell.outputs, cell.kind
            elif instance.cell in blocks:
                block = blocks[instance.cell]
                inputs = [port for port in block.ports if block.directions.get(port) == "input"]
                outputs = [port for port in block.ports if block.directions.get(port) == "output"]
                kind = "block"
            else:
                raise LookupError(f"no view of cell {instance.cell} ({instance.name})")
            if kind == "comb":
                in_nets = [net for pin in inputs for net in instance.pins.get(pin, [])]
            elif kind == "flop":
                in_nets = [net for pin in inputs if pin not in cell.clocks and pin not in SCAN_PINS
                           for net in instance.pins.get(pin, [])]
            else:
                in_nets = []
            for pin in outputs:
                for net in instance.pins.get(pin, []):
                    self.drivers[net] = (kind, instance.name, in_nets)
            if kind in ("block", "macro"):
                for pin in inputs:
                    bits = instance.pins.get(pin, [])
                    for index, net in enumerate(bits):
                        label = f"{instance.name}/{pin}[{len(bits) - 1 - index}]" if len(bits) > 1 else f"{instance.name}/{pin}"
                        self.pins[label] = [net]
        for port in module.port_bits("input"):
            self.drivers[port] = ("port", port, [])
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.drivers[target] = ("comb", target, [source])
        self.cone = {}

    def fanin(self, net, stack=()):
        """registers and ports that reach a net through logic alone"""
        if net in self.cone:
            return self.cone[net]
        if net in stack:
            raise RuntimeError(f"combinational loop through {net}")
        found = set()
        kind, name, in_nets = self.drivers.get(net, ("open", net, []))
        if kind == "comb":
            for source in in_nets:
                found |= self.fanin(source, stack + (net,))
        elif kind in ("flop", "port"):
            found.add((kind, name))
        self.cone[net] = frozenset(found)
        return self.cone[net]

    def depths(self, sources, wanted):
        """fewest and most flip-flops from each source bit to each wanted pin"""
        flop_inputs = {}
        for net, (kind, name, in_nets) in self.drivers.items():
            if kind == "flop":
                flop_inputs[name] = in_nets

        def predecessors(node):
            if node[0] == "pin":
                nets = self.pins[node[1]]
            elif node[0] == "flop":
                nets = flop_inputs[node[1]]
            else:
                return []
            found = set()
            for net in nets:
                found |= self.fanin(net)
            found.discard(node)
            return sorted(found)

        # the registers behind the wanted pins, and of those the ones that the sources reach
        ends = [("pin", pin) for pin in self.pins if wanted(pin)]
        before = {}
        queue = list(ends)
        while queue:
            node = queue.pop()
            if node not in before:
                before[node] = predecessors(node)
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
                    weight = 1 if current[0] == "flop" else 0
                    span = {current[1]: (0, 0)} if current[0] == "port" else {}
                    for earlier in before[current]:
                        for source, (low, high) in spans.get(earlier, {}).items():
                            old_low, old_high = span.get(source, (99, -1))
                            span[source] = (min(old_low, low + weight), max(old_high, high + weight))
                    spans[current] = span
                elif state.get(item) == "open":
                    raise RuntimeError(f"register loop through {item[1]}")
                elif item not in state:
                    state[item] = "open"
                    marks.append((item, iter([earlier for earlier in before[item] if earlier in live])))
        return {end[1]: spans[end] for end in ends}
