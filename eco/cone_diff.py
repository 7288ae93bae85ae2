#!/usr/bin/env python3
"""Changed fan-in cones between two synthesized netlists."""

import argparse
import collections
import hashlib
import json
import random
import re
import subprocess
import sys
import tempfile

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TIE = re.compile(r"^TIE(LO|HI)")


def read_liberty(paths):
    """Pin directions and output functions of every cell in the Liberty files."""
    directions = {}
    functions = {}
    for path in paths:
        depth = 0
        cell = None
        pin = None
        pin_depth = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", stripped)
                if match and depth == 1:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                match = re.match(r"(pin|bus)\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", stripped)
                if match and cell is not None and depth == 2:
                    pin = match.group(2)
                    pin_depth = depth
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                if match and pin is not None and depth == pin_depth + 1:
                    directions[cell][pin] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if match and pin is not None and depth == pin_depth + 1:
                    functions[(cell, pin)] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= 1:
                    cell = None
    return directions, functions


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Netlist:
    """A flat structural netlist of one module."""

    def __init__(self, path, directions):
        self.directions = directions
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.read(path)
        self.index()

    def read(self, path):
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        position = 0

        def expect(value):
            nonlocal position
            if stream[position] != value:
                raise ValueError(f"{path}: expected {value} at {stream[position:position + 8]}")
            position += 1

        while stream[position] != "module":
            position += 1
        position += 2
        while stream[position] != ";":
            position += 1
        position += 1
        while stream[position] != "endmodule":
            word = stream[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if stream[position] == "[":
                    high = int(stream[position + 1])
                    low = int(stream[position + 3])
                    width = (high, low)
                    position += 5
                names = []
                while stream[position] != ";":
                    if stream[position] != ",":
                        names.append(stream[position])
                    position += 1
                position += 1
                for name in names:
                    self.widths[name] = width
                    if word != "wire":
                        self.ports[name] = word
                continue
            if word == "assign":
                raise ValueError(f"{path}: assign statements are not handled")
            master = word
            name = stream[position + 1]
            position += 2
            expect("(")
            pins = {}
            while stream[position] != ")":
                if stream[position] == ",":
                    position += 1
                    continue
                expect(".")
                pin = stream[position]
                position += 1
                expect("(")
                bits = []
                depth = 0
                while True:
                    token = stream[position]
                    if token == "(":
                        depth += 1
                    if token == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    bits.append(token)
                    position += 1
                expect(")")
                pins[pin] = self.expression(bits)
            expect(")")
            expect(";")
            self.cells[name] = (master, pins)

    def expression(self, words):
        """Net bits of a connection, most significant first."""
        bits = []
        position = 0
        while position < len(words):
            word = words[position]
            if word in ("{", "}", ","):
                position += 1
                continue
            if re.match(r"\d+'", word):
                base = word.split("'")[1][0].lower()
                digits = word.split("'")[1][1:].replace("_", "")
                size = int(word.split("'")[0])
                value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
                bits.extend(f"const{(value >> bit) & 1}" for bit in reversed(range(size)))
                position += 1
                continue
            if position + 3 < len(words) and words[position + 1] == "[" and words[position + 3] == "]":
                bits.append(f"{word}[{words[position + 2]}]")
                position += 4
                continue
            width = self.widths.get(word)
            if width is None:
                bits.append(word)
            else:
                high, low = width
                step = -1 if high >= low else 1
                bits.extend(f"{word}[{bit}]" for bit in range(high, low + step, step))
            position += 1
        return bits

    def pin_bits(self, pins):
        """Each pin bit with its net, as PIN or PIN[BIT]."""
        for pin, nets in pins.items():
            if len(nets) == 1:
                yield pin, nets[0]
            else:
                for offset, net in enumerate(nets):
                    yield f"{pin}[{len(nets) - 1 - offset}]", net

    def direction(self, master, pin):
        cell = self.directions.get(master)
        if cell is None:
            raise KeyError(f"no Liberty view of {master}")
        return cell[re.sub(r"\[\d+\]$", "", pin)]

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, direction in self.ports.items():
            width = self.widths[name]
            bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("port", bit, None)
                else:
                    self.loads[bit].append(("port", bit, None))
        self.inputs = {}
        for name, (master, pins) in self.cells.items():
            self.inputs[name] = {}
            for pin, net in self.pin_bits(pins):
                if self.direction(master, pin) == "output":
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.inputs[name][pin] = net
                    self.loads[net].append(("cell", name, pin))

    def kind(self, name):
        master = self.cells[name][0]
        if SEQUENTIAL.match(master):
            return "register"
        if master in ("fakeram_256x64", "fakeram7_128x64", "fakeram_256x128", "qdec_tile") or \
                not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")):
            return "macro"
        return "gate"


def base(name):
    return name.split("$")[0]


class Cones:
    """Values of the nets of one netlist under random values of its leaves."""

    def __init__(self, netlist, functions, width, anchors):
        self.netlist = netlist
        self.anchors = anchors
        self.functions = functions
        self.width = width
        self.mask = (1 << (3 * width)) - 1
        self.values = {}
        self.compiled = {}

    def leaf(self, net):
        """The leaf that drives a net: a register, macro or port pin, or None for a gate."""
        if net.startswith("const"):
            return ("const", net, None)
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net, None)
        kind, name, pin = driver
        if kind == "port":
            return ("port", name, None)
        cell_kind = self.netlist.kind(name)
        if cell_kind == "register":
            return ("register", base(name), pin)
        if cell_kind == "macro":
            return ("macro", name, pin)
        if name in self.anchors:
            return ("cell", name, pin)
        return None

    def leaf_value(self, leaf):
        """Uniform, sparse and dense random words, the same for a leaf in every netlist."""
        kind, name, _ = leaf
        if kind == "const":
            return self.mask if name == "const1" else 0
        if kind == "undriven":
            return 0
        seed = int(hashlib.sha1(repr(leaf).encode()).hexdigest(), 16)
        draw = random.Random(seed)
        words = [draw.getrandbits(self.width) for _ in range(7)]
        sparse = words[1] & words[2] & words[3]
        dense = words[4] | words[5] | words[6]
        return words[0] | (sparse << self.width) | (dense << (2 * self.width))

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(key)
            if text is None:
                raise KeyError(f"no function for {master} {pin}")
            code = text.replace("!", "~").replace("*", "&").replace("+", "|")
            self.compiled[key] = compile(code, f"{master}.{pin}", "eval")
        return self.compiled[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            _, name, pin = self.netlist.driver[current]
            inputs = self.netlist.inputs[name]
            pending = [value for value in inputs.values() if value not in self.values]
            if pending:
                stack.extend(pending)
                continue
            master = self.netlist.cells[name][0]
            if TIE.match(master):
                result = self.mask if master.startswith("TIEHI") else 0
            else:
                scope = {key: self.values[value] for key, value in inputs.items()}
                result = eval(self.function(master, pin), {}, scope) & self.mask
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def cone(self, net):
        """The gates behind a net, up to its leaves."""
        gates = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.leaf(current) is not None:
                continue
            _, name, _ = self.netlist.driver[current]
            gates.add(name)
            stack.extend(self.netlist.inputs[name].values())
        return gates


def truth_rows(function, pins):
    """The rows of a gate's on-set, for a BLIF cover."""
    code = compile(function.replace("!", "~").replace("*", "&").replace("+", "|"), "cover", "eval")
    rows = []
    for row in range(1 << len(pins)):
        scope = {pin: -((row >> index) & 1) for index, pin in enumerate(pins)}
        if eval(code, {}, scope) & 1:
            rows.append("".join(str((row >> index) & 1) for index in range(len(pins))))
    return rows


def write_miter(path, cones, points):
    """A BLIF miter of the old and new cones of each endpoint pair, one output a pair."""
    leaves = {}
    lines = []
    written = set()

    def leaf_name(leaf):
        if leaf not in leaves:
            leaves[leaf] = f"l{len(leaves)}"
        return leaves[leaf]

    def net_name(side, net):
        cone = cones[side]
        leaf = cone.leaf(net)
        if leaf is not None:
            if leaf[0] == "const":
                return "const1" if leaf[1] == "const1" else "const0"
            return leaf_name(leaf)
        return f"{side}_{net}"

    def emit(side, net):
        cone = cones[side]
        stack = [net]
        while stack:
            current = stack.pop()
            if (side, current) in written or cone.leaf(current) is not None:
                continue
            written.add((side, current))
            _, name, pin = cone.netlist.driver[current]
            master = cone.netlist.cells[name][0]
            inputs = cone.netlist.inputs[name]
            output = net_name(side, current)
            if TIE.match(master):
                lines.append(f".names {output}" + ("\n1" if master.startswith("TIEHI") else ""))
                continue
            order = sorted(inputs)
            names = " ".join(net_name(side, inputs[key]) for key in order)
            rows = truth_rows(cone.functions[(master, pin)], order)
            lines.append(f".names {names} {output}")
            lines.extend(f"{row} 1" for row in rows)
            stack.extend(inputs.values())

    outputs = []
    for index, (old_net, new_net) in enumerate(points):
        emit("old", old_net)
        emit("new", new_net)
        output = f"e{index}"
        lines.append(f".names {net_name('old', old_net)} {net_name('new', new_net)} {output}")
        lines.append("10 1")
        lines.append("01 1")
        outputs.append(output)
    with open(path, "w") as handle:
        handle.write(".model miter\n")
        handle.write(".inputs " + " ".join(sorted(leaves.values())) + "\n")
        handle.write(".outputs " + " ".join(outputs) + "\n")
        handle.write(".names const0\n.names const1\n1\n")
        handle.write("\n".join(lines) + "\n.end\n")


def prove(cones, points, known):
    """Indices of the endpoint pairs that differ, proved by SAT on the miter."""
    differ = set(known)
    with tempfile.TemporaryDirectory() as folder:
        miter = f"{folder}/miter.blif"
        write_miter(miter, cones, points)
        while True:
            zeros = "".join(f"zeropo -N {index}; " for index in sorted(differ))
            script = f"read_blif {miter}; strash; {zeros}iprove; write_status {folder}/status"
            result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True, check=True)
            with open(f"{folder}/status") as handle:
                status = handle.readline().split()
            if status[0] == "snl_UNSAT" or "UNSATISFIABLE" in result.stdout:
                return differ
            match = re.search(r"SATISFIABLE \(output = (\d+)\)", result.stdout)
            if match is None:
                raise RuntimeError("equivalence proof ended undecided:\n" + result.stdout[-2000:])
            index = int(match.group(1))
            if index in differ:
                raise RuntimeError(f"miter output {index} differs again")
            print(f"cone diff: proof finds endpoint pair {index} changed")
            differ.add(index)


def endpoints(netlist):
    """Register and macro input pins and output ports, keyed as they match between netlists."""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        kind = netlist.kind(name)
        if kind == "gate":
            continue
        key_name = base(name) if kind == "register" else name
        for pin, net in netlist.inputs[name].items():
            points[(kind, key_name, pin)] = net
    for net, loads in netlist.loads.items():
        for kind, name, _ in loads:
            if kind == "port":
                points[("port", name, None)] = net
    return points


def main():
    parser = argparse.ArgumentParser(description="Find the endpoints whose fan-in cone differs between two netlists, "
                                     "and write the new netlist's cones of them as a patch.")
    parser.add_argument("--old", required=True, help="netlist of the start layout's synthesis")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns of each kind")
    parser.add_argument("--patch", required=True, help="patch to write, one Tcl list a line")
    parser.add_argument("--report", required=True, help="summary to write as JSON")
    args = parser.parse_args()

    directions, functions = read_liberty(args.liberty)
    print(f"cone diff: {len(directions)} cells with Liberty views")
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    print(f"cone diff: {len(old.cells)} cells in the old netlist, {len(new.cells)} in the new one")

    old_registers = {base(name): name for name in old.cells if old.kind(name) == "register"}
    new_registers = {base(name): name for name in new.cells if new.kind(name) == "register"}
    added = sorted(set(new_registers) - set(old_registers))
    dropped = sorted(set(old_registers) - set(new_registers))
    if dropped:
        sys.exit(f"cone diff: registers of the old netlist missing from the new one: {dropped[:10]}")
    old_macros = {name for name in old.cells if old.kind(name) == "macro"}
    new_macros = {name for name in new.cells if new.kind(name) == "macro"}
    if old_macros != new_macros:
        sys.exit("cone diff: the macros differ between the netlists")
    print(f"cone diff: {len(added)} new registers")

    # Compare each endpoint's cone by its values under the same random leaves
    # Gates that the RTL instantiates by name, such as the reset bypass, stay
    # as they are and end a cone like a register.
    generated = re.compile(r"^_\d+_$")
    anchors = {name for name in new.cells if new.kind(name) == "gate" and not generated.match(name)
               and name in old.cells and old.cells[name][0] == new.cells[name][0]}
    print(f"cone diff: {len(anchors)} named gates end cones")
    old_cones = Cones(old, functions, args.patterns, anchors)
    new_cones = Cones(new, functions, args.patterns, anchors)
    old_points = endpoints(old)
    new_points = endpoints(new)
    changed = []
    pairs = []
    for key, net in sorted(new_points.items(), key=lambda item: repr(item[0])):
        kind, name, pin = key
        if kind == "register" and name in added:
            changed.append(key)
            continue
        if key not in old_points:
            sys.exit(f"cone diff: endpoint {key} has no counterpart in the old netlist")
        pairs.append(key)
    differ = {index for index, key in enumerate(pairs)
              if old_cones.value(old_points[key]) != new_cones.value(new_points[key])}
    print(f"cone diff: {len(differ)} existing endpoints differ in simulation")

    # Prove the others equal, and take each one that the proof finds changed
    differ = prove({"old": old_cones, "new": new_cones},
                   [(old_points[key], new_points[key]) for key in pairs], differ)
    changed.extend(pairs[index] for index in sorted(differ))
    existing = [key for key in changed if not (key[0] == "register" and key[1] in added)]
    print(f"cone diff: {len(existing)} existing endpoints changed")
    for key in existing:
        print(f"cone diff:   {key[0]} {key[1]} {key[2]}")

    # Gather the new cones and the old ones that they replace
    gates = set()
    for key in changed:
        gates |= new_cones.cone(new_points[key])
    old_gates = set()
    for key in existing:
        old_gates |= old_cones.cone(old_points[key])
    print(f"cone diff: {len(gates)} gates in the new cones, {len(old_gates)} in the old ones")

    # Name a net of the new netlist as the start layout can find it
    def reference(net):
        if net.startswith("const"):
            raise ValueError(f"constant {net} in a cone")
        leaf = new_cones.leaf(net)
        if leaf is None:
            return ["net", "eco_" + net.strip("_")]
        kind, name, pin = leaf
        if kind == "register":
            if name in added:
                return ["net", "eco_" + net.strip("_")]
            return ["register", name, pin]
        if kind in ("macro", "cell"):
            return [kind, name, pin]
        if kind == "port":
            return ["port", name]
        raise ValueError(f"{net} is undriven")

    def tcl(words):
        return " ".join("{" + str(word) + "}" for word in words)

    with open(args.patch, "w") as handle:
        for register in added:
            name = new_registers[register]
            master, _ = new.cells[name]
            pins = []
            for pin, net in new.pin_bits(new.cells[name][1]):
                if new.direction(master, pin) == "output":
                    pins.append([pin, ["net", "eco_" + net.strip("_")]])
                elif pin == "CLK":
                    pins.append([pin, ["clock", net]])
                else:
                    pins.append([pin, reference(net)])
            handle.write(tcl(["register", name, master, " ".join(tcl(pair) for pair in
                                                                  [[pin, tcl(ref)] for pin, ref in pins])]) + "\n")
        for gate in sorted(gates):
            master, _ = new.cells[gate]
            pins = []
            for pin, net in new.pin_bits(new.cells[gate][1]):
                if new.direction(master, pin) == "output":
                    pins.append([pin, ["net", "eco_" + net.strip("_")]])
                else:
                    pins.append([pin, reference(net)])
            handle.write(tcl(["gate", "eco_" + gate.strip("_"), master,
                              " ".join(tcl([pin, tcl(ref)]) for pin, ref in pins)]) + "\n")
        for key in existing:
            kind, name, pin = key
            if kind == "port":
                target = ["port", name]
            elif kind == "register":
                target = ["register", name, pin]
            else:
                target = ["macro", name, pin]
            handle.write(tcl(["endpoint", tcl(target), tcl(reference(new_points[key]))]) + "\n")

    masters = collections.Counter(new.cells[gate][0] for gate in gates)
    masters.update(new.cells[new_registers[register]][0] for register in added)
    summary = {
        "new_registers": added,
        "changed_endpoints": [list(key) for key in existing],
        "new_gates": len(gates),
        "old_gates": sorted(old_gates),
        "cells_by_type": dict(sorted(masters.items())),
    }
    with open(args.report, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"cone diff: {len(added) + len(gates)} cells to add")


if __name__ == "__main__":
    main()
