#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists

Compares the fan-in cone of every register, clock gate enable, macro input and output port in the base's
synthesized netlist with the new one, and writes an OpenROAD script that copies the changed cones of the
new netlist into the routed database. A cone is copied back to the nets whose own cone is the same in both
netlists, and those are joined to the database's net of the same name; registers and ports keep their names
in every netlist, gates and most nets do not.

usage: eco_patch.py BASE_SYNTH NEW_SYNTH BASE_DEF LEF... --ends CELL/PIN... --tcl OUT.tcl --report OUT.txt
BASE_DEF is the routed database's DEF, whose nets the patch may read.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")
CONSTANT = re.compile(r"^\d+'[bh][01]$")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
UNNAMED = re.compile(r"^_\d+_$")
GATE = re.compile(r"^ICG")


def net_name(text):
    """Give a net the spelling that the database uses"""
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+\[", "[", text)


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.ports = {}
        self.alias = {}
        cell = None
        with open(path) as handle:
            for line in handle:
                line = line.rstrip()
                if cell is not None:
                    if line.strip() == ");":
                        cell = None
                        continue
                    match = CONNECTION.match(line)
                    if not match:
                        sys.exit(f"eco_patch: unparsed line in {path}: {line}")
                    pin, net = match.groups()
                    net = net.strip()
                    if net.startswith("{"):
                        bits = [item for item in net.strip("{}").split(",") if item.strip()]
                        for index, item in enumerate(bits):
                            self.cells[cell][1][f"{pin}[{len(bits) - 1 - index}]"] = net_name(item)
                    elif net:
                        self.cells[cell][1][pin] = net_name(net)
                    continue
                match = PORT.match(line)
                if match:
                    direction, _, high, low, name = match.groups()
                    name = net_name(name)
                    if high is None:
                        self.ports[name] = direction
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            self.ports[f"{name}[{bit}]"] = direction
                    continue
                match = ASSIGN.match(line)
                if match:
                    self.alias[net_name(match.group(1))] = net_name(match.group(2))
                    continue
                match = INSTANCE.match(line)
                if match and not line.lstrip().startswith(("module", "input", "output", "wire", "reg")):
                    master, name = match.groups()
                    cell = net_name(name)
                    self.cells[cell] = (master, {})
        if self.alias:
            sys.exit(f"eco_patch: {path} has {len(self.alias)} assign statements, which this script does not follow")

        # Find each net's driver and loads
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    sys.exit(f"eco_patch: no direction for {master}/{pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
        self.signatures = {}

    def kind(self, cell):
        master = self.cells[cell][0]
        if FLOP.match(master):
            return "flop"
        if GATE.match(master):
            return "gate"
        if master.startswith("fakeram") or master.startswith("fakeregfile"):
            return "macro"
        return "logic"

    def signature(self, net):
        """Hash the cone behind a net, with registers, ports and macros as its leaves"""
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.signatures:
                stack.pop()
                continue
            if CONSTANT.match(top):
                self.signatures[top] = "C" + top
                stack.pop()
                continue
            driver = self.driver.get(top)
            if driver is None:
                self.signatures[top] = "U"
                stack.pop()
                continue
            cell, pin = driver
            if cell == "PORT":
                self.signatures[top] = "P" + pin
                stack.pop()
                continue
            if self.kind(cell) != "logic":
                self.signatures[top] = f"R{cell}/{pin}"
                stack.pop()
                continue
            master, pins = self.cells[cell]
            inputs = sorted((p, n) for p, n in pins.items() if (cell, p) != driver and self.driver.get(n) != (cell, p)
                            and n != top)
            missing = [n for _, n in inputs if n not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            text = master + "/" + pin + "(" + ",".join(p + "=" + self.signatures[n] for p, n in inputs) + ")"
            self.signatures[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signatures[net]

    def endpoints(self):
        """Name each cone's end: register, gate and macro inputs, and output ports"""
        ends = {}
        for name, (master, pins) in self.cells.items():
            kind = self.kind(name)
            if kind == "logic":
                continue
            for pin, net in pins.items():
                if self.driver.get(net) == (name, pin):
                    continue
                if kind == "flop" and pin in ("CLK",):
                    continue
                if kind == "gate" and pin in ("CLK",):
                    continue
                ends[f"{name}/{pin}"] = net
        for port, direction in self.ports.items():
            if direction == "output":
                ends[f"PORT/{port}"] = port
        return ends


def read_functions(paths):
    """Read each output pin's Boolean function from Liberty files"""
    functions = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    functions.setdefault(cell, {})[pin] = compile(text.strip(), f"{cell}/{pin}", "eval")
    return functions


def simulate(netlist, functions, words):
    """Simulate the logic with random words on registers, macros and ports, named alike in both netlists"""
    mask = (1 << words) - 1
    values = {}

    def leaf(name):
        return random.Random(name).getrandbits(words)

    for net, (cell, pin) in netlist.driver.items():
        if cell == "PORT":
            values[net] = leaf("PORT:" + pin)
        elif netlist.kind(cell) != "logic":
            values[net] = leaf(cell + "/" + pin)
    order = []
    state = {}
    for net in netlist.driver:
        if net in values or net in state:
            continue
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values or state.get(top) == 2:
                stack.pop()
                continue
            cell, pin = netlist.driver[top]
            master, pins = netlist.cells[cell]
            inputs = [n for p, n in pins.items() if netlist.driver.get(n) != (cell, p)]
            waiting = [n for n in inputs if n in netlist.driver and n not in values and state.get(n) != 2]
            if state.get(top) == 1 or not waiting:
                state[top] = 2
                order.append(top)
                stack.pop()
                continue
            state[top] = 1
            stack.extend(n for n in waiting if state.get(n) != 1)
    for net in order:
        cell, pin = netlist.driver[net]
        master, pins = netlist.cells[cell]
        function = functions.get(master, {}).get(pin)
        if function is None:
            values[net] = random.Random("unknown:" + net).getrandbits(words)
            continue
        scope = {}
        for p, n in pins.items():
            if netlist.driver.get(n) == (cell, p):
                continue
            if CONSTANT.match(n):
                scope[p] = mask if n.endswith("1") else 0
            else:
                scope[p] = values.get(n, 0)
        values[net] = eval(function, {}, scope) & mask
    return values


def support(netlist, net):
    """List the registers, macro outputs and ports that a net's cone reads"""
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        top = stack.pop()
        if top in seen:
            continue
        seen.add(top)
        driver = netlist.driver.get(top)
        if driver is None:
            if not CONSTANT.match(top):
                leaves.add("U:" + top)
            continue
        cell, pin = driver
        if cell == "PORT":
            leaves.add("PORT:" + pin)
        elif netlist.kind(cell) != "logic":
            leaves.add(cell + "/" + pin)
        else:
            for p, n in netlist.cells[cell][1].items():
                if netlist.driver.get(n) != (cell, p):
                    stack.append(n)
    return leaves


def cone_values(netlist, functions, net, leaf_values):
    """Evaluate a net's cone from given leaf values"""
    mask = (1 << (1 << len(leaf_values))) - 1
    values = {}
    stack = [net]
    while stack:
        top = stack[-1]
        if top in values:
            stack.pop()
            continue
        if CONSTANT.match(top):
            values[top] = mask if top.endswith("1") else 0
            stack.pop()
            continue
        cell, pin = netlist.driver[top]
        if cell == "PORT":
            values[top] = leaf_values["PORT:" + pin]
            stack.pop()
            continue
        if netlist.kind(cell) != "logic":
            values[top] = leaf_values[cell + "/" + pin]
            stack.pop()
            continue
        master, pins = netlist.cells[cell]
        inputs = [n for p, n in pins.items() if netlist.driver.get(n) != (cell, p)]
        waiting = [n for n in inputs if n not in values]
        if waiting:
            stack.extend(waiting)
            continue
        scope = {p: values[n] for p, n in pins.items() if netlist.driver.get(n) != (cell, p)}
        values[top] = eval(functions[master][pin], {}, scope) & mask
        stack.pop()
    return values[net]


def same_function(base, new, functions, base_net, new_net, limit=16):
    """Prove two nets equal, or opposite, by every value of their common inputs"""
    leaves = support(new, new_net)
    if leaves != support(base, base_net) or len(leaves) > limit or any(l.startswith("U:") for l in leaves):
        return None
    count = 1 << len(leaves)
    leaf_values = {}
    for index, leaf in enumerate(sorted(leaves)):
        value = 0
        for pattern in range(count):
            if (pattern >> index) & 1:
                value |= 1 << pattern
        leaf_values[leaf] = value
    try:
        new_value = cone_values(new, functions, new_net, leaf_values)
        base_value = cone_values(base, functions, base_net, leaf_values)
    except KeyError:
        return None
    if new_value == base_value:
        return "same"
    if new_value == ((1 << count) - 1) ^ base_value:
        return "opposite"
    return None


def read_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("nets")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--ends", nargs="+", required=True, help="cone ends that the change touches, CELL/PIN")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    args = parser.parse_args()

    directions = read_directions(args.lefs)
    print("eco_patch: reading the netlists")
    base = Netlist(args.base, directions)
    new = Netlist(args.new, directions)
    database_nets = set()
    with open(args.nets) as handle:
        section = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("NETS", "SPECIALNETS"):
                section = None
            elif section == "NETS" and words[0] == "-" and len(words) > 1:
                database_nets.add(words[1].replace("\\", ""))

    # Check the named cone ends
    # Synthesis maps the whole design again, so cones that the RTL did not change still differ in their
    # gates. The ends that the change touches are therefore named, and each must exist in the new netlist.
    new_ends = new.endpoints()
    changed = list(args.ends)
    for end in changed:
        if end not in new_ends:
            sys.exit(f"eco_patch: {end} is no cone end of the new netlist")
    new_registers = sorted(cell for cell in new.cells if new.kind(cell) != "logic" and cell not in base.cells
                           and not UNNAMED.match(cell))
    removed_registers = sorted(cell for cell in base.cells if base.kind(cell) != "logic" and cell not in new.cells
                               and not UNNAMED.match(cell))
    unnamed = [sum(1 for c in netlist.cells if netlist.kind(c) != "logic" and UNNAMED.match(c)) for netlist in (base, new)]
    print(f"eco_patch: {len(changed)} changed cone ends named; new registers {new_registers}, removed "
          f"{removed_registers}; unnamed registers {unnamed[0]} in the base, {unnamed[1]} in the new netlist")
    if removed_registers or unnamed[0] != unnamed[1]:
        sys.exit("eco_patch: the new netlist removes registers, which this ECO does not do")
    for cell in new_registers:
        if new.kind(cell) != "flop":
            sys.exit(f"eco_patch: new cell {cell} is not a flop")

    # Nets of the base with a cone that the new netlist also has
    # Only a cone that one base net alone has is taken, and only if the database still has that net.
    counts = {}
    for net in base.driver:
        counts[base.signature(net)] = counts.get(base.signature(net), 0) + 1
    known = {}
    for net in base.driver:
        signature = base.signature(net)
        if counts[signature] == 1 and net in database_nets and base.driver[net][0] != "PORT":
            known[signature] = net

    # Nets of the base with the same function
    # Where synthesis built a cone of other gates, its net is still found by its function. Both netlists
    # are simulated with the same random words on registers, macro outputs and ports to find candidates,
    # and a candidate is taken only if it reads the same registers and ports, at most 16 of them, and
    # every value of those gives it the same value, or the opposite one, through an inverter. Random
    # words alone would take a rare condition, such as a decoded address, for no condition at all.
    words = 256
    functions = read_functions(args.liberty)
    base_values = simulate(base, functions, words)
    new_values = simulate(new, functions, words)
    by_value = {}
    for net, value in sorted(base_values.items()):
        if net in database_nets and base.driver[net][0] != "PORT" and base.kind(base.driver[net][0]) == "logic":
            by_value.setdefault(value, []).append(net)
    proved = {}

    def functional_match(net, value):
        """Find a base net that has the function of a new net, or its opposite"""
        for candidate_value in (value, ((1 << words) - 1) ^ value):
            for candidate in by_value.get(candidate_value, []):
                outcome = same_function(base, new, functions, candidate, net)
                if outcome is not None:
                    return outcome, candidate
        return None

    # Walk each changed cone back to known nets
    copied = {}
    new_nets = {}
    leaves = {}
    inverted = {}

    def target(net):
        """Name the database net for a net of the new netlist"""
        signature = new.signature(net)
        if signature in known:
            leaves[net] = known[signature]
            return known[signature]
        value = new_values.get(net)
        if value is not None and value not in (0, (1 << words) - 1):
            if net not in proved:
                proved[net] = functional_match(net, value)
            if proved[net] is not None:
                outcome, base_net = proved[net]
                if outcome == "same":
                    leaves[net] = base_net
                    return base_net
                if net not in inverted:
                    inverted[net] = base_net
                    new_nets[net] = args.prefix + "net" + re.sub(r"\W", "_", net)
                    copied["inverter" + re.sub(r"\W", "_", net)] = ("INVx1_ASAP7_75t_L", {"A": "=" + base_net, "Y": net})
                    leaves[net + "~"] = base_net
                return new_nets[net]
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"eco_patch: net {net} of a changed cone has no driver")
        if driver[0] == "PORT":
            leaves[net] = f"@PORT:{driver[1]}"
            return leaves[net]
        if new.kind(driver[0]) != "logic":
            if driver[0] in new_registers:
                new_nets[net] = args.prefix + "net_" + re.sub(r"\W", "_", driver[0])
                return new_nets[net]
            leaves[net] = f"@PIN:{driver[0]}/{driver[1]}"
            return leaves[net]
        if net not in new_nets:
            new_nets[net] = args.prefix + "net" + re.sub(r"\W", "_", net)
        return new_nets[net]

    stack = []
    for end in changed:
        stack.append(new_ends[end])
    for cell in new_registers:
        for pin, net in new.cells[cell][1].items():
            if new.driver.get(net) != (cell, pin):
                stack.append(net)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if CONSTANT.match(net):
            sys.exit(f"eco_patch: constant {net} in a changed cone")
        if target(net) in database_nets or target(net).startswith("@") or net in inverted:
            continue
        driver = new.driver[net]
        if driver[0] in new_registers:
            continue
        cell = driver[0]
        copied[cell] = new.cells[cell]
        for pin, input_net in new.cells[cell][1].items():
            if new.driver.get(input_net) != (cell, pin):
                stack.append(input_net)

    # Write the OpenROAD patch
    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/eco_patch.py from the base's and the new synthesized netlists\n")
        out.write(f"set eco_changed_ends {{{' '.join('{' + e + '}' for e in changed)}}}\n")
        out.write(f"set eco_new_registers {{{' '.join('{' + c + '}' for c in new_registers)}}}\n")
        out.write("set eco_new_nets {\n")
        for net in sorted(set(new_nets.values())):
            out.write(f"  {{{net}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for cell, (master, pins) in sorted(copied.items()):
            connections = " ".join(f"{pin} {{{net[1:] if net.startswith('=') else target(net)}}}"
                                   for pin, net in sorted(pins.items()))
            out.write(f"  {{{args.prefix}{re.sub(r'[^A-Za-z0-9_.]', '_', cell)} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for cell in new_registers:
            master, pins = new.cells[cell]
            connections = " ".join(f"{pin} {{{target(net)}}}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{cell} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_clock_peers {\n")
        for cell in new_registers:
            clock = new.cells[cell][1].get("CLK")
            peers = sorted(c for c in set(e.rsplit("/", 1)[0] for e in changed)
                           if c in new.cells and new.kind(c) == "flop" and new.cells[c][1].get("CLK") == clock)
            if not peers:
                sys.exit(f"eco_patch: no changed register shares the clock of {cell}")
            out.write(f"  {{{cell}}} {{{' '.join('{' + c + '}' for c in peers)}}}\n")
        out.write("}\n")
        out.write("set eco_ends {\n")
        for end in changed:
            if end.startswith("PORT/"):
                sys.exit(f"eco_patch: output port {end} changed, which this script does not patch")
            cell, pin = end.rsplit("/", 1)
            if cell in new_registers:
                continue
            out.write(f"  {{{cell} {pin} {{{target(new_ends[end])}}}}}\n")
        out.write("}\n")

    with open(args.report, "w") as out:
        out.write("Changed cones (new synthesis against the base's)\n")
        for end in changed:
            out.write(f"  {end}\n")
        out.write(f"New registers: {' '.join(new_registers) or 'none'}\n")
        out.write(f"Cells copied from the new netlist: {len(copied)}\n")
        for cell, (master, _) in sorted(copied.items()):
            out.write(f"  {args.prefix}{re.sub(r'[^A-Za-z0-9_.]', '_', cell)} {master}\n")
        out.write(f"Database nets that the copies read: {len(set(leaves.values()))}\n")
        for net in sorted(set(leaves.values())):
            out.write(f"  {net}\n")
    print(f"eco_patch: {len(changed)} changed cone ends, {len(copied)} cells to copy, "
          f"{len(set(leaves.values()))} database nets read; {args.tcl}")


if __name__ == "__main__":
    main()
