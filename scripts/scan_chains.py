#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py - scan chain lengths traced through a netlist
# ==============================================================================

import argparse
import re
import sys

SCAN_CELL = re.compile(r"SDFH")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^INV")
LATCH_CELL = re.compile(r"^DLL")


# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------

def split_statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statement = []
    escaped = False
    for char in text:
        if escaped:
            statement.append(char)
            escaped = not char.isspace()
            continue
        if char == "\\":
            escaped = True
            statement.append(char)
        elif char == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(char)


def normalize(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def split_top(expression):
    """Commas outside braces and brackets."""
    parts, depth, current = [], 0, []
    for char in expression:
        if char in "{([":
            depth += 1
        elif char in "})]":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return parts


def bits(expression):
    """The nets of a port expression, most significant first."""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        result = []
        for part in split_top(expression[1:-1]):
            result.extend(bits(part))
        return result
    if not expression:
        return []
    return [normalize(expression)]


PIN = re.compile(r"\.\s*(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def connections(body):
    """Pin name to its expression, read with balanced parentheses."""
    pins = {}
    position = 0
    while True:
        match = PIN.search(body, position)
        if not match:
            return pins
        depth, index = 1, match.end()
        while depth:
            if body[index] == "(":
                depth += 1
            elif body[index] == ")":
                depth -= 1
            index += 1
        pins[normalize(match.group(1))] = body[match.end():index - 1]
        position = index


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        self.ports = {}
        self.aliases = {}
        with open(path) as handle:
            text = handle.read()
        for statement in split_statements(text):
            self.read(statement)

    def read(self, statement):
        words = statement.split(None, 1)
        if not words:
            return
        keyword = words[0]
        if keyword in ("module", "wire", "endmodule") or keyword.startswith("endmodule"):
            return
        if keyword in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            for name in match.group(5).split(","):
                self.ports[name.strip()] = (match.group(1), match.group(3), match.group(4))
            return
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            self.aliases[normalize(right)] = normalize(left)
            return
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            return
        master, name, body = match.group(1), normalize(match.group(2)), match.group(3)
        pins = connections(body)
        self.cells[name] = (master, pins)
        for pin, expression in pins.items():
            nets = bits(expression)
            for index, net in enumerate(nets):
                bit = f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 or "[" in pin else pin
                self.loads.setdefault(net, []).append((name, bit))

    def pin_net(self, cell, pin):
        master, pins = self.cells[cell]
        name, _, index = pin.partition("[")
        nets = bits(pins[name])
        if index:
            return nets[len(nets) - 1 - int(index.rstrip("]"))]
        return nets[0]


# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

def next_stops(netlist, net, partition, port):
    """Scan inputs reached from a net through buffers, inverters and lock-up latches."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == port or netlist.aliases.get(current) == port:
            stops.append(("port", None, None, inversions))
        for cell, pin in netlist.loads.get(current, []):
            master = netlist.cells[cell][0]
            if SCAN_CELL.match(master) and pin == "SI":
                stops.append(("cell", cell, None, inversions))
            elif master == partition and pin.startswith("scan_in["):
                stops.append(("partition", cell, pin[len("scan_in["):-1], inversions))
            elif BUFFER_CELL.match(master) and pin == "A":
                pending.append((netlist.pin_net(cell, "Y"), inversions))
            elif INVERTER_CELL.match(master) and pin == "A":
                pending.append((netlist.pin_net(cell, "Y"), inversions + 1))
            elif LATCH_CELL.match(master) and pin == "D":
                pending.append((netlist.pin_net(cell, "Q"), inversions))
    return stops


def trace(netlist, chain, partition, partition_chains):
    port = f"scan_out[{chain}]"
    net = netlist.aliases.get(f"scan_in[{chain}]", f"scan_in[{chain}]")
    length, inversions, visited, route = 0, 0, set(), []
    while True:
        stops = next_stops(netlist, net, partition, port)
        if len(stops) != 1:
            found = ", ".join(stop[1] or stop[0] for stop in stops) or "nothing"
            raise SystemExit(f"chain {chain}: after {length} cells, net {net} reaches {found}")
        kind, cell, index, extra = stops[0]
        inversions += extra
        if kind == "port":
            return length, inversions % 2, route
        if cell in visited:
            raise SystemExit(f"chain {chain}: loops back to {cell}")
        visited.add(cell)
        if kind == "cell":
            length += 1
            inversions += 1
            net = netlist.pin_net(cell, "QN")
        else:
            inner_length, inner_inversions = partition_chains[int(index)]
            length += inner_length
            inversions += inner_inversions
            route.append(f"{cell} chain {index}")
            net = netlist.pin_net(cell, f"scan_out[{index}]")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist")
parser.add_argument("netlist")
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--partition", default="", help="module of an instantiated partition")
parser.add_argument("--partition-chains", help="chain file of that partition")
parser.add_argument("--spare-prefix", required=True, help="spare cells, which lie on no chain")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

partition_chains = {}
if arguments.partition_chains:
    with open(arguments.partition_chains) as handle:
        for line in handle:
            chain, length, inversions = map(int, line.split())
            partition_chains[chain] = (length, inversions)

netlist = Netlist(arguments.netlist)
scan_cells = sum(1 for name, (master, _) in netlist.cells.items()
                 if SCAN_CELL.match(master) and not name.startswith(arguments.spare_prefix))
rows = []
on_chains = 0
for chain in range(arguments.chains):
    length, inversions, route = trace(netlist, chain, arguments.partition, partition_chains)
    inner = sum(partition_chains[int(step.split()[-1])][0] for step in route)
    on_chains += length - inner
    rows.append((chain, length, inversions))
    through = f", through {', '.join(route)}" if route else ""
    print(f"chain {chain:2d}: {length} scan cells, {length - inner} local{through}, "
          f"output {'inverted' if inversions else 'true'}")

if on_chains != scan_cells:
    sys.exit(f"{on_chains} of the netlist's {scan_cells} scan cells lie on the chains")

with open(arguments.output, "w") as handle:
    for row in rows:
        handle.write("%d %d %d\n" % row)
