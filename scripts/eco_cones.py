#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import re
import sys
from pathlib import Path

PATTERNS = 32768
MASK = (1 << PATTERNS) - 1
EXACT_LIMIT = 16

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
PIN = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
SEQUENTIAL = re.compile(r"^\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell")

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+", re.M)


# LIBRARY

def read_library(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = None
            pin = None
            for line in text:
                match = CELL.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                if SEQUENTIAL.search(line):
                    cell["sequential"] = True
                match = PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = DIRECTION.match(line)
                if match and pin is not None:
                    if match.group(1) == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = FUNCTION.match(line)
                if match and pin is not None and pin in cell["outputs"]:
                    cell["outputs"][pin] = compile_function(match.group(1))
    for cell in cells.values():
        if any(function is None for function in cell["outputs"].values()):
            cell["sequential"] = True
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    if expression.strip() == "1":
        expression = "-1"
    return compile(expression, text, "eval")


# NETLIST

def read_netlist(path):
    text = Path(path).read_text()
    if ASSIGN.search(text):
        raise SystemExit(f"{path}: assign statements are not read")
    module_end = text.index("endmodule")
    ports = {}
    for direction, high, low, name in PORT.findall(text[:module_end]):
        if high:
            bits = [f"{name}[{index}]" for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
        else:
            bits = [name]
        for bit in bits:
            ports[bit] = direction
    instances = {}
    for master, name, body in INSTANCE.findall(text[:module_end]):
        if master in ("module", "input", "output", "wire"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit[1:].strip() if bit.startswith("\\") else bit
                continue
            if net.startswith("\\"):
                net = net[1:].strip()
            pins[pin] = net
        instances[name] = {"master": master, "pins": pins}
    return ports, instances


def read_registers(path):
    registers = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) < 5:
            raise SystemExit(f"{path}: unparsed line: {line}")
        source, fate, instance, pin, polarity = fields[:5]
        if fate == "kept":
            registers[instance] = {"source": source, "pin": pin, "polarity": polarity}
    return registers


class Design:
    def __init__(self, netlist, registers, library):
        self.ports, self.instances = read_netlist(netlist)
        self.registers = read_registers(registers)
        self.library = library
        self.driver = {}
        for name, instance in self.instances.items():
            cell = self.cell(name)
            for pin, net in instance["pins"].items():
                if pin.split("[")[0] in cell["outputs"] and net:
                    self.driver[net] = (name, pin)
        missing = [name for name in self.registers if name not in self.instances]
        if missing:
            raise SystemExit(f"{netlist}: registers of the record not in the netlist: {missing[:5]}")
        self.by_source = {record["source"]: name for name, record in self.registers.items()}
        self.values = {}
        self.supports = {}

    def cell(self, name):
        master = self.instances[name]["master"]
        if master not in self.library:
            raise SystemExit(f"no library cell {master}")
        return self.library[master]

    def boundary(self, net):
        if self.ports.get(net) == "input":
            return ("port", net)
        if net in ("1'b0", "1'b1"):
            return ("constant", net)
        if net not in self.driver:
            raise SystemExit(f"net {net} has no driver")
        name, pin = self.driver[net]
        if name in self.registers:
            return ("register", self.registers[name]["source"], pin)
        if self.cell(name)["sequential"]:
            return ("sequential", name, pin)
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            edge = self.boundary(current)
            if edge is not None:
                self.values[current] = boundary_value(edge, self)
                stack.pop()
                continue
            name, pin = self.driver[current]
            inputs = [self.instances[name]["pins"].get(input_pin) for input_pin in self.cell(name)["inputs"]]
            pending = [net_in for net_in in inputs if net_in and net_in not in self.values]
            if pending:
                stack.extend(pending)
                continue
            cell = self.cell(name)
            v = {}
            for input_pin in cell["inputs"]:
                net_in = self.instances[name]["pins"].get(input_pin)
                v[input_pin] = self.values[net_in] if net_in else 0
            function = cell["outputs"][pin]
            if function is None:
                raise SystemExit(f"{self.instances[name]['master']} pin {pin} has no function")
            self.values[current] = eval(function, {}, {"v": v}) & MASK
            stack.pop()
        return self.values[net]

    def support(self, net):
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            edge = self.boundary(current)
            if edge is not None:
                self.supports[current] = frozenset() if edge[0] == "constant" else frozenset([variable(edge)])
                stack.pop()
                continue
            name, _ = self.driver[current]
            inputs = [self.instances[name]["pins"].get(pin) for pin in self.cell(name)["inputs"]]
            pending = [net_in for net_in in inputs if net_in and net_in not in self.supports]
            if pending:
                stack.extend(pending)
                continue
            result = frozenset()
            for net_in in inputs:
                if net_in:
                    result |= self.supports[net_in]
            self.supports[current] = result
            stack.pop()
        return self.supports[net]

    def exact_value(self, net, table, mask):
        values = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            edge = self.boundary(current)
            if edge is not None:
                if edge[0] == "constant":
                    values[current] = mask if edge[1] == "1'b1" else 0
                else:
                    state = table[variable(edge)]
                    values[current] = mask ^ state if edge[0] == "register" and edge[2] == "QN" else state
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell = self.cell(name)
            inputs = [self.instances[name]["pins"].get(input_pin) for input_pin in cell["inputs"]]
            pending = [net_in for net_in in inputs if net_in and net_in not in values]
            if pending:
                stack.extend(pending)
                continue
            v = {input_pin: (values[net_in] if net_in else 0) for input_pin, net_in in zip(cell["inputs"], inputs)}
            values[current] = eval(cell["outputs"][pin], {}, {"v": v}) & mask
            stack.pop()
        return values[net]

    def cone(self, net):
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.boundary(current) is not None:
                continue
            name, _ = self.driver[current]
            if name not in cells:
                cells.append(name)
            for input_pin in self.cell(name)["inputs"]:
                net_in = self.instances[name]["pins"].get(input_pin)
                if net_in:
                    stack.append(net_in)
        return cells


def variable(edge):
    if edge[0] == "register":
        return ("register", edge[1])
    return edge


def truth_tables(count):
    tables = []
    size = 1 << count
    mask = (1 << size) - 1
    for index in range(count):
        block = (1 << (1 << index)) - 1
        period = block << (1 << index)
        word = 0
        step = 2 << index
        for start in range(0, size, step):
            word |= period << start
        tables.append(word & mask)
    return tables, mask


TABLES = {}


def exact_difference(old, old_net, new, new_net):
    names = sorted(old.support(old_net) | new.support(new_net))
    if len(names) > EXACT_LIMIT:
        return None
    if len(names) not in TABLES:
        TABLES[len(names)] = truth_tables(len(names))
    tables, mask = TABLES[len(names)]
    table = dict(zip(names, tables))
    return old.exact_value(old_net, table, mask) ^ new.exact_value(new_net, table, mask)


def random_word(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < PATTERNS:
        digest += hashlib.sha256(f"{key}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest, "little") & MASK


def boundary_value(edge, design):
    kind = edge[0]
    if kind == "port":
        return random_word(f"port {edge[1]}")
    if kind == "constant":
        return MASK if edge[1] == "1'b1" else 0
    if kind == "register":
        state = random_word(f"register {edge[1]}")
        return MASK ^ state if edge[2] == "QN" else state
    return random_word(f"sequential {edge[1]} {edge[2]}")


# COMPARISON

def register_inputs(design, name):
    pins = design.instances[name]["pins"]
    return {"D": pins.get("D"), "CLK": pins.get("CLK")}


def clock_gate(design, net):
    while design.ports.get(net) != "input" and net in design.driver:
        name, _ = design.driver[net]
        cell = design.cell(name)
        if cell["sequential"] and name not in design.registers:
            return name
        if len(cell["inputs"]) != 1:
            raise SystemExit(f"clock net {net} is driven by {name}, which is no buffer or clock gate")
        net = design.instances[name]["pins"][cell["inputs"][0]]
    return None


def compare(old, new, counts):
    changed = []
    added = []
    for source, new_name in sorted(new.by_source.items()):
        if source not in old.by_source:
            added.append(source)
            continue
        old_name = old.by_source[source]
        old_pins = register_inputs(old, old_name)
        new_pins = register_inputs(new, new_name)
        reasons = []
        exact = exact_difference(old, old_pins["D"], new, new_pins["D"])
        if exact is not None:
            counts["exact"] += 1
            if exact:
                reasons.append(f"next state, exact, {bin(exact).count('1')} input values differ")
        else:
            counts["random"] += 1
            difference = old.value(old_pins["D"]) ^ new.value(new_pins["D"])
            if difference:
                reasons.append(f"next state, {bin(difference).count('1')} of {PATTERNS} random patterns differ")
        old_gate = clock_gate(old, old_pins["CLK"])
        new_gate = clock_gate(new, new_pins["CLK"])
        if (old_gate is None) != (new_gate is None):
            reasons.append("clock gate")
        elif old_gate is not None:
            old_enable = old.instances[old_gate]["pins"]["ENA"]
            new_enable = new.instances[new_gate]["pins"]["ENA"]
            exact = exact_difference(old, old_enable, new, new_enable)
            if exact is None:
                exact = old.value(old_enable) ^ new.value(new_enable)
            if exact:
                reasons.append("clock gate enable")
        if reasons:
            changed.append((source, reasons))
    removed = sorted(set(old.by_source) - set(new.by_source))
    return changed, added, removed


# PATCH

def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(item):
    if isinstance(item, (list, tuple)):
        return tcl_list(item)
    text = str(item)
    if text and re.fullmatch(r"[A-Za-z0-9_.:/$\[\]\\-]+", text) and "[" not in text and "$" not in text:
        return text
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-netlist", required=True)
    parser.add_argument("--old-registers", required=True)
    parser.add_argument("--new-netlist", required=True)
    parser.add_argument("--new-registers", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch", required=True, help="Tcl data file for the layout's patch step")
    args = parser.parse_args()

    library = read_library(args.lib)
    old = Design(args.old_netlist, args.old_registers, library)
    new = Design(args.new_netlist, args.new_registers, library)
    counts = {"exact": 0, "random": 0}
    changed, added, removed = compare(old, new, counts)
    if removed:
        print(f"eco cones: registers removed by the change are not handled: {removed}", file=sys.stderr)
        return 1
    gate_changes = [source for source, reasons in changed if not all(reason.startswith("next state") for reason in reasons)]
    if gate_changes:
        print(f"eco cones: clock gating changes are not handled: {gate_changes}", file=sys.stderr)
        return 1

    # Cones of the changed and added registers, copied under new names.
    targets = [source for source, _ in changed] + added
    cell_names = {}
    net_names = {}
    cells = []
    registers = []

    def mapped_net(net):
        edge = new.boundary(net)
        if edge is None:
            if net not in net_names:
                net_names[net] = f"{args.prefix}_net_{len(net_names)}"
            return ("net", net_names[net])
        if edge[0] == "port":
            return ("port", edge[1])
        if edge[0] == "constant":
            return ("constant", edge[1][-1])
        if edge[0] == "register":
            source = edge[1]
            return ("register", old.by_source.get(source) or new.by_source[source], edge[2])
        raise SystemExit(f"eco cones: a cone reaches the sequential cell {edge[1]}")

    cone_sizes = {}
    groups = []
    for source in targets:
        name = new.by_source[source]
        pins = new.instances[name]["pins"]
        cone = new.cone(pins["D"])
        cone_sizes[source] = len(cone)
        group = []
        for cell in cone:
            if cell in cell_names:
                continue
            cell_names[cell] = f"{args.prefix}_{len(cell_names)}"
            group.append(cell_names[cell])
            instance = new.instances[cell]
            connections = []
            for pin, net in sorted(instance["pins"].items()):
                if not net:
                    continue
                if pin in new.cell(cell)["outputs"]:
                    connections.append([pin, ["net", mapped_net(net)[1]]])
                else:
                    connections.append([pin, list(mapped_net(net))])
            cells.append([cell_names[cell], instance["master"], connections])
        reason = "new register" if source in added else "next state changed"
        groups.append([source, reason, group])
        entry = {
            "source": source,
            "instance": name if source in added else old.by_source[source],
            "master": new.instances[name]["master"],
            "d": list(mapped_net(pins["D"])),
            "clock": pins["CLK"],
            "added": source in added,
        }
        registers.append(entry)

    with open(args.patch, "w") as out:
        out.write("set patch_cells {\n")
        for cell in cells:
            out.write(f"    {tcl_list(cell)}\n")
        out.write("}\nset patch_groups {\n")
        for group in groups:
            out.write(f"    {tcl_list(group)}\n")
        out.write("}\nset patch_registers {\n")
        for entry in registers:
            fields = [entry["source"], entry["instance"], entry["master"], entry["d"], entry["clock"],
                      1 if entry["added"] else 0]
            out.write(f"    {tcl_list(fields)}\n")
        out.write("}\n")

    with open(args.report, "w") as out:
        out.write(f"release netlist   {args.old_netlist} ({len(old.registers)} registers)\n")
        out.write(f"patched netlist   {args.new_netlist} ({len(new.registers)} registers)\n")
        out.write(f"patterns          {PATTERNS} random values of every register output and input port\n")
        out.write(f"compared          {len(old.by_source)} registers of the release, by next state and clock gate enable\n")
        out.write(f"exact             {counts['exact']} registers, whose next state depends on {EXACT_LIMIT} "
                  f"variables or fewer, over every value of them\n")
        out.write(f"random only       {counts['random']} registers with larger supports\n")
        for source, reasons in changed:
            out.write(f"changed   {source}  ({', '.join(reasons)}), cone {cone_sizes[source]} cells\n")
        for source in added:
            out.write(f"added     {source}  ({new.by_source[source]}), cone {cone_sizes[source]} cells\n")
        out.write(f"cells to copy     {len(cells)}\n")
    with open(args.report) as report:
        sys.stdout.write(report.read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
