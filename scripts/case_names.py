#!/usr/bin/env python3
# ============================================================================
# case_names.py
# Layout names for the bad-input cases' edits
# ============================================================================
import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate[0-9a-z]*)_[0-9]+$")
MIRROR = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}

INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^(){}\s]*|\{[^{}]*\})\s*\)")
NET = re.compile(r"\\\S+|[^\s,{}]+")
PIN_START = re.compile(r"\.\w+\s*\(")
ASSIGN = re.compile(r"\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*$")
DECLARATIONS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}


def fail(text):
    sys.exit("case_names: " + text)


def is_output(pin):
    return pin.split("[")[0] in OUTPUT_PINS


def plain(token):
    return token[1:] if token.startswith("\\") else token


def verilog(token):
    return token + " " if token.startswith("\\") else token


# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        self.cells = []
        self.names = []
        self.pins = []
        self.loads = {}
        self.aliases = {}
        for statement in text.split(";"):
            words = statement.split(None, 1)
            if not words or words[0] in DECLARATIONS:
                continue
            alias = ASSIGN.match(statement)
            if alias:
                self.aliases.setdefault(alias.group(2), []).append(alias.group(1))
                continue
            match = INSTANCE.match(statement)
            if not match:
                fail(f"{path}: unparsed statement {' '.join(statement.split())[:80]}")
            index = len(self.cells)
            connections = PIN.findall(match.group(3))
            if len(connections) != len(PIN_START.findall(match.group(3))):
                fail(f"{path}: unparsed connection of {plain(match.group(2))}")
            pins = {}
            for pin, net in connections:
                if net.startswith("{"):
                    bits = NET.findall(net)
                    pins.update((f"{pin}[{len(bits) - 1 - bit}]", name) for bit, name in enumerate(bits))
                elif net:
                    pins[pin] = net
            self.cells.append(match.group(1))
            self.names.append(match.group(2))
            self.pins.append(pins)
            for pin, net in pins.items():
                if not is_output(pin):
                    self.loads.setdefault(net, []).append((index, pin))
        if not self.cells:
            fail(f"{path}: no cell instance read")

    def is_repeater(self, index):
        return bool(REPEATER.match(self.cells[index]))

    def output(self, index):
        for pin, net in self.pins[index].items():
            if is_output(pin):
                return net
        return None

    # Buffers of a clock's tree, reached from its port through buffers alone
    def clock_tree(self, port):
        if port not in self.loads:
            fail(f"no load on clock port {port}")
        depth = {}
        frontier = [(port, 0)]
        while frontier:
            net, level = frontier.pop()
            for index, pin in self.loads.get(net, []):
                if pin == "A" and self.is_repeater(index) and index not in depth:
                    depth[index] = level + 1
                    frontier.append((self.output(index), level + 1))
        if not depth:
            fail(f"no buffer on clock port {port}")
        return depth

    # SCD pins that a net reaches through repeaters
    def next_scan_flops(self, net):
        found = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            stack.extend(self.aliases.get(current, []))
            for index, pin in self.loads.get(current, []):
                if pin == "SCD":
                    found.append(index)
                elif pin == "A" and self.is_repeater(index):
                    stack.append(self.output(index))
        return found, seen


def tree_and_leaves(netlist, clock):
    tree = netlist.clock_tree(clock)
    leaves = set()
    for index in tree:
        if any(load not in tree for load, _ in netlist.loads.get(netlist.output(index), [])):
            leaves.add(index)
    return tree, leaves


# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
# Each prints KEY=value lines, the value written as the edited file writes
# it. An escaped Verilog name keeps its closing space.

# The first flop in the netlist clocked from a leaf buffer of the tree
def leaf_flop(args):
    netlist = Netlist(args.netlist)
    tree, leaves = tree_and_leaves(netlist, args.clock)
    leaf_nets = {netlist.output(index) for index in leaves}
    for index, pins in enumerate(netlist.pins):
        if {"CLK", "D", "Q"} <= pins.keys() and pins["CLK"] in leaf_nets:
            print(f"FLOP={verilog(netlist.names[index])}")
            print(f"LEAF={verilog(pins['CLK'])}")
            print(f"PIN={plain(netlist.names[index])}/CLK")
            return
    fail(f"no flop on a leaf of {args.clock}")


# The first buffer in the netlist between the root and the leaves whose
# loads are all leaf buffers
def branch_buffer(args):
    netlist = Netlist(args.netlist)
    tree, leaves = tree_and_leaves(netlist, args.clock)
    for index in sorted(tree):
        if index in leaves or tree[index] == 1:
            continue
        loads = [load for load, _ in netlist.loads.get(netlist.output(index), [])]
        if loads and all(load in leaves for load in loads):
            print(f"BUFFER={verilog(netlist.names[index])}")
            print(f"LEAVES={len(loads)}")
            return
    fail(f"no branch buffer in the tree of {args.clock}")


# The flop of one register bit, whatever cell synthesis gave it
def register(args):
    netlist = Netlist(args.netlist)
    found = [index for index, token in enumerate(netlist.names)
             if plain(token) == args.name or plain(token).startswith(args.name + "$")]
    if len(found) != 1:
        fail(f"{len(found)} flops for register {args.name}")
    print(f"FLOP={verilog(netlist.names[found[0]])}")


# The chain from a scan input walked flop by flop. Near its middle, the
# first flop whose scan input is its predecessor's output itself is to take
# the predecessor's scan input, so the chain steps over one flop.
def scan_skip(args):
    netlist = Netlist(args.netlist)
    chain = []
    net = args.scan_in
    while True:
        found, reached = netlist.next_scan_flops(net)
        if not found:
            break
        if len(found) > 1:
            fail(f"net {net} reaches {len(found)} scan inputs")
        if found[0] in chain:
            fail(f"chain from {args.scan_in} loops at {plain(netlist.names[found[0]])}")
        chain.append(found[0])
        net = netlist.pins[found[0]].get("Q")
        if net is None:
            fail(f"scan flop {plain(netlist.names[found[0]])} has no Q")
    ends = sorted(name for name in reached if name.startswith("scan_out"))
    if len(ends) != 1:
        fail(f"chain from {args.scan_in} ends at {ends or 'no scan output'}")
    if len(chain) < 3:
        fail(f"chain from {args.scan_in} holds {len(chain)} flops")

    for position in range(len(chain) // 2, len(chain)):
        flop = netlist.pins[chain[position]]
        before = netlist.pins[chain[position - 1]]
        if flop["SCD"] == before["Q"]:
            print(f"FLOP={verilog(netlist.names[chain[position]])}")
            print(f"SKIPPED={verilog(netlist.names[chain[position - 1]])}")
            print(f"SKIPPED_Q={verilog(flop['SCD'])}")
            print(f"BEFORE={verilog(before['SCD'])}")
            print(f"POSITION={position}")
            print(f"LENGTH={len(chain)}")
            print(f"END={ends[0]}")
            return
    fail(f"no flop of the chain from {args.scan_in} takes its predecessor's Q directly")


def spef_name(token):
    if not token.startswith("\\"):
        return token
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", plain(token))


# The output net of a level's own cell (a clock mux) and its driver pin, as
# the extraction indexes them
def root_wire(args):
    netlist = Netlist(args.netlist)
    found = [index for index, token in enumerate(netlist.names)
             if plain(token).startswith(args.cell + ".") and netlist.output(index)]
    if len(found) != 1:
        fail(f"{len(found)} cells under {args.cell}")
    index = found[0]
    pin, net = next((pin, net) for pin, net in netlist.pins[index].items() if is_output(pin))
    if not any(netlist.is_repeater(load) for load, _ in netlist.loads.get(net, [])):
        fail(f"net {plain(net)} of {plain(netlist.names[index])} drives no buffer")

    wanted = {spef_name(net): "NET", spef_name(netlist.names[index]): "DRIVER"}
    indices = {}
    in_map = False
    resistors = 0
    with open(args.spef) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                words = line.split()
                if len(words) == 2 and words[1] in wanted:
                    indices[wanted[words[1]]] = words[0]
                elif line.startswith("*") and not line[1:2].isdigit():
                    in_map = False
                continue
            if len(indices) == 2 and re.match(r"[0-9]+ \*%s:%s \*%s:" % (
                    indices["DRIVER"][1:], pin, indices["NET"][1:]), line):
                resistors += 1
    if len(indices) != 2:
        fail(f"{args.spef}: no index for {' or '.join(name for name, key in wanted.items() if key not in indices)}")
    if not resistors:
        fail(f"{args.spef}: no resistor from {plain(netlist.names[index])}/{pin} on {plain(net)}")
    print(f"NET={indices['NET'][1:]}")
    print(f"DRIVER={indices['DRIVER'][1:]}")
    print(f"PIN={pin}")
    print(f"NET_NAME={plain(net)}")


# A placed macro's orientation and its mirror across the horizontal axis
def orientation(args):
    in_components = False
    statement = ""
    with open(args.def_file) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) > 2 and words[0] == "-" and words[1].replace("\\", "") == args.instance:
                placed = re.search(r"\+ (PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \) (\w+)", " ".join(words))
                if not placed or placed.group(2) not in MIRROR:
                    fail(f"{args.instance}: no orientation that mirrors across the horizontal axis")
                print(f"INSTANCE={words[1]}")
                print(f"ORIENT={placed.group(2)}")
                print(f"MIRROR={MIRROR[placed.group(2)]}")
                return
    fail(f"{args.def_file}: no component {args.instance}")


# ----------------------------------------------------------------------------
# Template
# ----------------------------------------------------------------------------
# @KEY@ stands for the value as a sed pattern and @KEY:text@ for the value as
# replacement text. Comment lines are copied as they are.
def pattern(value):
    return re.sub(r"([\\.*\[\]^$/])", r"\\\1", value)


def replacement(value):
    return re.sub(r"([\\&/])", r"\\\1", value)


def fill(args):
    names = {}
    with open(args.names) as stream:
        for line in stream:
            key, separator, value = line.rstrip("\n").partition("=")
            if not separator:
                fail(f"{args.names}: unparsed line {line.rstrip()}")
            names[key] = value

    def value(match):
        key = match.group(1)
        if key not in names:
            fail(f"{args.template}: {args.names} holds no {key}")
        return replacement(names[key]) if match.group(2) else pattern(names[key])

    with open(args.template) as stream:
        lines = stream.read().splitlines()
    filled = [line if line.startswith("#") else re.sub(r"@([A-Z_]+)(:text)?@", value, line) for line in lines]
    if filled == lines:
        fail(f"{args.template}: no name to fill")
    print(f"# written by scripts/case_names.py from {args.template} and {args.names}")
    print("\n".join(filled))


def main():
    parser = argparse.ArgumentParser(description="Layout names for the bad-input cases' edits")
    queries = parser.add_subparsers(dest="query", required=True)

    query = queries.add_parser("leaf-flop")
    query.add_argument("netlist")
    query.add_argument("clock")
    query.set_defaults(run=leaf_flop)

    query = queries.add_parser("branch-buffer")
    query.add_argument("netlist")
    query.add_argument("clock")
    query.set_defaults(run=branch_buffer)

    query = queries.add_parser("register")
    query.add_argument("netlist")
    query.add_argument("name")
    query.set_defaults(run=register)

    query = queries.add_parser("scan-skip")
    query.add_argument("netlist")
    query.add_argument("scan_in")
    query.set_defaults(run=scan_skip)

    query = queries.add_parser("root-wire")
    query.add_argument("netlist")
    query.add_argument("spef")
    query.add_argument("cell")
    query.set_defaults(run=root_wire)

    query = queries.add_parser("orientation")
    query.add_argument("def_file")
    query.add_argument("instance")
    query.set_defaults(run=orientation)

    query = queries.add_parser("fill")
    query.add_argument("template")
    query.add_argument("names")
    query.set_defaults(run=fill)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
