#!/usr/bin/env python3
"""Resolve a metal-only change's delta on a routed netlist.

The delta (eco/*_delta.txt) names the existing nets that the change joins by a
query, never by a generated name: a pin of a named instance, or a function of
register states and input ports that a net of the netlist computes. Functions
are matched on random values of every register and input, and each match is
then proved over every value of its support, which must be 16 variables or
fewer: a match on random values alone is refused. Where several nets compute
the function, the query must name an instance ("near INSTANCE"), and the net
whose driver lies nearest to it in the layout is taken. The script writes the
delta with each query replaced by its net, as Tcl for the layout stage, and a
report of each query and every match. It fails on a query that matches no net,
on a match that is not proved, and on several matches with no instance named.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_cones  # noqa: E402

PATTERNS = eco_cones.PATTERNS
MASK = (1 << PATTERNS) - 1
SEQUENTIAL_PREFIXES = ("SDF", "DFF", "ICG", "DHL", "DLL")


class Netlist:
    def __init__(self, path, library):
        self.ports, self.instances = eco_cones.read_netlist(path)
        self.library = library
        self.driver = {}
        for name, instance in self.instances.items():
            cell = self.cell(name)
            for pin, net in instance["pins"].items():
                if pin in cell["outputs"] and net:
                    self.driver[net] = (name, pin)
        self.values = {}
        self.support_sets = {}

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
            return ("undriven", net)
        name, pin = self.driver[net]
        if self.cell(name)["sequential"]:
            return ("register", name, pin)
        return None

    def boundary_value(self, edge, table=None):
        if edge[0] == "constant":
            return MASK if edge[1] == "1'b1" else 0
        if edge[0] == "undriven":
            return 0
        key = variable(edge)
        word = table[key] if table is not None else random_word(key)
        # A register's variable is its state; QN gives the complement.
        if edge[0] == "register" and edge[2] == "QN":
            return (table["mask"] if table is not None else MASK) ^ word
        return word

    def evaluate(self, net, values, table=None):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            edge = self.boundary(current)
            if edge is not None:
                values[current] = self.boundary_value(edge, table)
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
            mask = table["mask"] if table is not None else MASK
            values[current] = eval(cell["outputs"][pin], {}, {"v": v}) & mask
            stack.pop()
        return values[net]

    def value(self, net):
        return self.evaluate(net, self.values)

    def support(self, net):
        if net in self.support_sets:
            return self.support_sets[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.support_sets:
                stack.pop()
                continue
            edge = self.boundary(current)
            if edge is not None:
                self.support_sets[current] = (frozenset() if edge[0] in ("constant", "undriven")
                                              else frozenset([variable(edge)]))
                stack.pop()
                continue
            name, _ = self.driver[current]
            inputs = [self.instances[name]["pins"].get(pin) for pin in self.cell(name)["inputs"]]
            pending = [net_in for net_in in inputs if net_in and net_in not in self.support_sets]
            if pending:
                stack.extend(pending)
                continue
            result = frozenset()
            for net_in in inputs:
                if net_in:
                    result |= self.support_sets[net_in]
            self.support_sets[current] = result
            stack.pop()
        return self.support_sets[net]


def variable(edge):
    if edge[0] == "register":
        return ("register", edge[1])
    return edge


def random_word(key):
    return eco_cones.random_word(repr(key)) & MASK


class Expression:
    """A function of register states and ports, written in Python with r(), p() and ~ & |."""

    def __init__(self, text, netlist):
        self.text = text
        self.netlist = netlist
        self.registers = {}
        for name in netlist.instances:
            if netlist.cell(name)["sequential"]:
                self.registers[name] = name

    def register(self, pattern):
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        matches = [name for name in self.registers if regex.match(name)]
        if len(matches) != 1:
            raise SystemExit(f"register pattern {pattern} matches {len(matches)} registers")
        return ("register", matches[0])

    def port(self, name):
        if self.netlist.ports.get(name) != "input":
            raise SystemExit(f"no input port {name}")
        return ("port", name)

    def variables(self):
        found = set()
        eval(self.text, {}, {"r": lambda pattern: found.add(self.register(pattern)) or 0,
                             "p": lambda name: found.add(self.port(name)) or 0})
        return frozenset(found)

    def value(self, table=None):
        def word(key):
            return table[key] if table is not None else random_word(key)
        mask = table["mask"] if table is not None else MASK
        return eval(self.text, {}, {"r": lambda pattern: word(self.register(pattern)),
                                    "p": lambda name: word(self.port(name))}) & mask


def exact_tables(names):
    tables, mask = eco_cones.truth_tables(len(names))
    table = dict(zip(names, tables))
    table["mask"] = mask
    return table


def resolve_function(netlist, text, candidates_cache):
    expression = Expression(text, netlist)
    target = expression.value()
    target_support = expression.variables()
    if target in (0, MASK):
        raise SystemExit(f"function {text} is constant on the random values")
    matches = []
    for net in candidates_cache:
        value = netlist.value(net)
        if value == target or value == MASK ^ target:
            matches.append((net, value == target))
    proved = []
    for net, positive in matches:
        names = sorted(netlist.support(net) | target_support)
        if len(names) > eco_cones.EXACT_LIMIT:
            proved.append((net, positive, f"random only, {len(names)} variables"))
            continue
        table = exact_tables(names)
        values = {}
        net_value = netlist.evaluate(net, values, table)
        expected = expression.value(table)
        if not positive:
            expected ^= table["mask"]
        if net_value == expected:
            proved.append((net, positive, f"exact over {len(names)} variables"))
    return proved


def read_places(path):
    """Instance places from a DEF (lower-left corners), which serve to rank distances."""
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if not places:
        raise SystemExit(f"{path}: no placed components")
    return places


def parse_delta(path):
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 2)
        if len(fields) < 3:
            raise SystemExit(f"{path}:{number}: unparsed line: {line}")
        entries.append((number, fields[0], fields[1], fields[2]))
    return entries


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the routed netlist of the release that the change starts from")
    parser.add_argument("--lib", action="append", default=[], required=True)
    parser.add_argument("--delta", required=True)
    parser.add_argument("--def", dest="def_file", help="the release's final DEF, for queries that name an instance")
    parser.add_argument("--out", required=True, help="the resolved delta, in Tcl")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = eco_cones.read_library(args.lib)
    netlist = Netlist(args.netlist, library)
    entries = parse_delta(args.delta)

    report = [f"release netlist   {args.netlist}", f"delta             {args.delta}",
              f"patterns          {PATTERNS} random values of every register state and input port", ""]
    lines = [f"# Written by scripts/eco_query.py from {args.delta} on {args.netlist}; do not edit."]
    nets = {}
    places = None
    combinational = None
    failures = 0
    for number, kind, name, rest in entries:
        if kind == "net":
            how, _, query = rest.partition(" ")
            query = query.strip()
            if how == "pin":
                instance, _, pin = query.rpartition("/")
                instance = instance.replace("\\", "")
                if instance not in netlist.instances:
                    raise SystemExit(f"{args.delta}:{number}: no instance {instance}")
                net = netlist.instances[instance]["pins"].get(pin)
                if not net:
                    raise SystemExit(f"{args.delta}:{number}: {instance} has no net on pin {pin}")
                nets[name] = net
                report.append(f"net {name:14s} {net:24s} pin {pin} of {instance}")
            elif how in ("function", "complement"):
                if combinational is None:
                    combinational = [net for net in netlist.driver if netlist.boundary(net) is None]
                match = re.match(r'^"([^"]*)"\s*(?:near\s+(\S+))?$', query)
                if not match:
                    raise SystemExit(f"{args.delta}:{number}: unparsed function query: {query}")
                text, near = match.groups()
                proved = resolve_function(netlist, text, combinational)
                wanted = [entry for entry in proved if entry[1] == (how == "function")]
                exact = [entry for entry in wanted if entry[2].startswith("exact")]
                if not exact:
                    failures += 1
                    report.append(f"net {name:14s} FAIL no net is proved to compute the {how} of {text}"
                                  f" ({len(wanted)} on random values only, {len(proved) - len(wanted)} of the other"
                                  f" polarity)")
                elif len(exact) > 1 and not near:
                    failures += 1
                    report.append(f"net {name:14s} FAIL {len(exact)} nets compute the {how} of {text}, and the"
                                  f" query names no instance to choose by")
                else:
                    if len(exact) > 1:
                        if places is None:
                            if not args.def_file:
                                raise SystemExit(f"{args.delta}:{number}: a query names an instance, and no DEF is given")
                            places = read_places(args.def_file)
                        near = near.replace("\\", "")
                        if near not in places:
                            raise SystemExit(f"{args.delta}:{number}: no placed instance {near}")
                        x, y = places[near]

                        def distance(entry):
                            px, py = places[netlist.driver[entry[0]][0]]
                            return (abs(px - x) + abs(py - y), entry[0])
                        exact.sort(key=distance)
                    net, _, how_proved = exact[0]
                    nets[name] = net
                    chosen_by = f"; the nearest of {len(exact)} to {near}" if len(exact) > 1 else ""
                    report.append(f"net {name:14s} {net:24s} {how} of {text}, {how_proved}{chosen_by}")
                for entry in wanted:
                    report.append(f"    match {entry[0]:24s} {entry[2]}")
                if name not in nets:
                    continue
            else:
                raise SystemExit(f"{args.delta}:{number}: unknown query {how}")
            lines.append(f"dict set eco_nets {name} {tcl_word(nets[name])}")
        elif kind in ("cell", "connect", "clock", "scan"):
            words = [kind, name] + rest.split()
            if any(set(word) & set("{}\\") for word in words):
                raise SystemExit(f"{args.delta}:{number}: braces or backslashes in a word")
            lines.append("lappend eco_delta [list " + " ".join(tcl_word(word) for word in words) + "]")
        else:
            raise SystemExit(f"{args.delta}:{number}: unknown entry {kind}")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if failures:
        print(f"eco query: {failures} queries FAIL", file=sys.stderr)
        return 1
    Path(args.out).write_text("\n".join(lines[:1] + ["set eco_nets [dict create]", "set eco_delta {}"] + lines[1:]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
