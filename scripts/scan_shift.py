#!/usr/bin/env python3
"""Scan shift simulation of a routed netlist."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_cells  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)


def log(message):
    print(message, flush=True)


class NetlistError(Exception):
    pass


# Structural netlist

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []
        self.by_name = {}


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokens_of(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("//") or word.startswith("/*"):
            continue
        yield word


def bit_name(name, index=None):
    if name.startswith("\\"):
        name = name[1:]
    return name if index is None else f"{name}[{index}]"


class Parser:
    def __init__(self, text):
        self.words = list(tokens_of(text))
        self.pos = 0

    def peek(self):
        return self.words[self.pos] if self.pos < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and word != expected:
            raise NetlistError(f"expected '{expected}' but found '{word}' at token {self.pos}")
        self.pos += 1
        return word

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range_spec(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(bit_name(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(bit_name(word))
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout"):
                self.declaration(module, word)
            elif word in ("wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, "wire")
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        width = None
        if self.peek() == "[":
            width = self.range_spec()
        while True:
            name = bit_name(self.take())
            if kind != "wire":
                module.direction[name] = kind
            if width is not None:
                module.range[name] = width
            word = self.take()
            if word == ";":
                return
            if word != ",":
                raise NetlistError(f"bad declaration of {name} in {module.name}")

    def instance(self, module, cell):
        instance = Instance(cell, bit_name(self.take()))
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = bit_name(self.take())
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(instance)
        module.by_name[instance.name] = instance

    def expression(self, module):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                word = self.take()
                if word == "}":
                    return bits
                if word != ",":
                    raise NetlistError(f"bad concatenation in {module.name}")
        if "'" in word:
            size, value = word.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base != "b":
                digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
            digits = digits.zfill(int(size))
            return [f"1'b{digit}" for digit in digits[-int(size):]]
        name = bit_name(word)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [bit_name(name, index) for index in range(high, low + step, step)]
            self.take("]")
            return [bit_name(name, high)]
        if name in module.range:
            msb, lsb = module.range[name]
            step = -1 if msb >= lsb else 1
            return [bit_name(name, index) for index in range(msb, lsb + step, step)]
        return [name]


def port_bits(module, port):
    if port not in module.range:
        return [port]
    msb, lsb = module.range[port]
    step = -1 if msb >= lsb else 1
    return [bit_name(port, index) for index in range(msb, lsb + step, step)]


def read_netlist(path):
    if not path.is_file():
        raise NetlistError(f"missing netlist {path}")
    return Parser(path.read_text()).modules()


# Chain tracing

def base_cell(cell):
    return CELL_SUFFIX.sub("", cell)


def is_scan_flop(cell):
    return base_cell(cell).startswith("SDF")


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.sub_paths = {}
        self.clocks = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        for instance in module.instances:
            child = self.modules.get(instance.cell)
            for pin, bits in instance.pins.items():
                if child is not None:
                    if child.direction.get(pin) != "output":
                        continue
                    for child_bit, net in zip(port_bits(child, pin), bits):
                        drivers[net] = (instance, child_bit)
                elif pin in CELL_OUTPUTS and len(bits) == 1:
                    drivers[bits[0]] = (instance, pin)
        self.drivers[module.name] = drivers
        return drivers

    def input_bits(self, module):
        bits = set()
        for port, kind in module.direction.items():
            if kind == "input":
                bits.update(port_bits(module, port))
        return bits

    def trace(self, module, net, limit):
        """Follow a scan path backwards from net to an input port of module."""
        drivers = self.driver_map(module)
        inputs = self.input_bits(module)
        flops = []
        inverted = 0
        steps = 0
        while True:
            steps += 1
            if net in inputs:
                return flops, inverted, net, None
            if len(flops) > limit or steps > 50 * limit:
                return flops, inverted, None, "loop"
            source = drivers.get(net)
            if source is None:
                return flops, inverted, None, f"net {net} has no driver"
            instance, pin = source
            if instance == "assign":
                net = pin
                continue
            child = self.modules.get(instance.cell)
            if child is not None:
                child_flops, child_inverted, child_input, problem = self.path_in(child, pin)
                flops.extend(f"{instance.name}/{flop}" for flop in child_flops)
                inverted ^= child_inverted
                if problem:
                    return flops, inverted, None, f"inside {instance.name}: {problem}"
                port = child_input.split("[")[0]
                position = port_bits(child, port).index(child_input)
                net = instance.pins[port][position]
            else:
                cell = base_cell(instance.cell)
                if cell.startswith("SDF"):
                    flops.append(instance.name)
                    inverted ^= 1
                    net = instance.pins["SI"][0]
                elif cell.startswith(("BUF", "HB")):
                    net = instance.pins["A"][0]
                elif cell.startswith(("INV", "CKINV")):
                    inverted ^= 1
                    net = instance.pins["A"][0]
                else:
                    return flops, inverted, None, f"reaches {instance.cell} {instance.name}"

    def path_in(self, module, output_bit):
        key = (module.name, output_bit)
        if key not in self.sub_paths:
            limit = sum(1 for instance in module.instances if is_scan_flop(instance.cell))
            self.sub_paths[key] = self.trace(module, output_bit, limit + 1)
        return self.sub_paths[key]

    def clock_of(self, module, net):
        key = (module.name, net)
        if key not in self.clocks:
            self.clocks[key] = self.find_clock(module, net)
        return self.clocks[key]

    def find_clock(self, module, net):
        drivers = self.driver_map(module)
        inputs = self.input_bits(module)
        for _ in range(200):
            if net in inputs:
                return net
            source = drivers.get(net)
            if source is None:
                return None
            instance, pin = source
            if instance == "assign":
                net = pin
                continue
            cell = base_cell(instance.cell)
            if cell.startswith(("BUF", "HB", "INV", "CKINV")):
                net = instance.pins["A"][0]
            elif cell.startswith("ICG"):
                net = instance.pins["CLK"][0]
            else:
                return None
        return None


def chain_report(modules, top_name, chains):
    """Trace every chain of the top module and check clocks and coverage."""
    tracer = Tracer(modules)
    top = modules[top_name]
    results = []
    everything = {}
    limit = count_flops(modules, top_name) + 1
    for chain in range(chains):
        flops, inverted, start, problem = tracer.trace(top, f"scan_out[{chain}]", limit)
        if problem is None and start != f"scan_in[{chain}]":
            problem = f"starts at {start}, not scan_in[{chain}]"
        for flop in flops:
            everything.setdefault(flop, []).append(chain)
        results.append({"chain": chain, "length": len(flops), "parity": inverted,
                        "problem": problem, "flops": flops})

    # one clock per chain
    for result in results:
        if result["problem"]:
            continue
        clocks = set()
        for flop in result["flops"]:
            clocks.add(flop_clock(tracer, modules, top, flop))
        result["clocks"] = sorted(str(clock) for clock in clocks)
        if len(clocks) != 1 or None in clocks:
            result["problem"] = "clocks " + ", ".join(result["clocks"])

    # Spare flops stand on no chain until a change uses them, so those on
    # none are left out of the flops that every chain together must hold
    idle = set(spare_flops(modules, top_name)) - set(everything)
    total = count_flops(modules, top_name) - len(idle)
    overlapping = sorted(flop for flop, owners in everything.items() if len(owners) > 1)
    return results, total, len(everything), overlapping, len(idle)


def source_port(tracer, module, net):
    """Follow buffers and inverters back from net; give the input port or cell reached."""
    drivers = tracer.driver_map(module)
    inputs = tracer.input_bits(module)
    inverted = 0
    for _ in range(200):
        if net in inputs:
            return net, inverted
        source = drivers.get(net)
        if source is None:
            return f"undriven net {net}", inverted
        instance, pin = source
        if instance == "assign":
            net = pin
            continue
        cell = base_cell(instance.cell)
        if cell.startswith(("BUF", "HB")):
            net = instance.pins["A"][0]
        elif cell.startswith(("INV", "CKINV")):
            inverted ^= 1
            net = instance.pins["A"][0]
        else:
            return f"{instance.cell} {instance.name}", inverted
    return "a loop", inverted


def enable_report(modules, top_name):
    """Check that every scan flop and clock gate of the level takes scan_en, and every block its test pins."""
    tracer = Tracer(modules)
    top = modules[top_name]
    counts = {"scan flops": 0, "clock gates": 0, "blocks": 0}
    spares = 0
    problems = []
    for instance in top.instances:
        cell = base_cell(instance.cell)
        checks = []
        if cell.startswith("SDF") and spare_cells.is_spare(instance.name):
            # An unused spare's scan enable is tied low, and a used one takes scan_en
            spares += 1
            bits = instance.pins.get("SE")
            reached, inverted = source_port(tracer, top, bits[0]) if bits else ("nothing", 0)
            tied = re.fullmatch(r"TIELO\w* spare_g\d+_tie_\d+", reached)
            if not (tied or reached == "scan_en") or inverted:
                problems.append(f"spare {instance.name} pin SE comes from {'inverted ' if inverted else ''}{reached}")
        elif cell.startswith("SDF"):
            counts["scan flops"] += 1
            checks.append(("SE", "scan_en"))
        elif cell.startswith("ICG"):
            counts["clock gates"] += 1
            checks.append(("SE", "scan_en"))
        elif instance.cell in modules:
            counts["blocks"] += 1
            checks += [("scan_en", "scan_en"), ("test_mode", "test_mode")]
        for pin, port in checks:
            bits = instance.pins.get(pin)
            reached, inverted = source_port(tracer, top, bits[0]) if bits else ("nothing", 0)
            if reached != port or inverted:
                problems.append(f"{instance.name} pin {pin} comes from {'inverted ' if inverted else ''}{reached}")
    return counts, problems, spares


def flop_clock(tracer, modules, top, path):
    module = top
    prefix = []
    parts = path.split("/")
    for part in parts[:-1]:
        prefix.append(part)
        module = modules[module.by_name[part].cell]
    instance = module.by_name[parts[-1]]
    clock = tracer.clock_of(module, instance.pins["CLK"][0])
    if clock is None or module is top:
        return clock
    # Name the tile's clock port as the top's clock that reaches it
    parent_instance = top.by_name[prefix[0]]
    return tracer.clock_of(top, parent_instance.pins[clock][0])


def spare_flops(modules, name, prefix=""):
    found = []
    for instance in modules[name].instances:
        if is_scan_flop(instance.cell) and spare_cells.is_spare(instance.name):
            found.append(prefix + instance.name)
        elif instance.cell in modules:
            found += spare_flops(modules, instance.cell, f"{prefix}{instance.name}/")
    return found


def count_flops(modules, name):
    module = modules[name]
    total = 0
    for instance in module.instances:
        if is_scan_flop(instance.cell):
            total += 1
        elif instance.cell in modules:
            total += count_flops(modules, instance.cell)
    return total


# Cell models

def kit_items(text):
    items = {}
    for match in re.finditer(r"^(module|primitive)\s+(\w+)(.*?)^end\1\b", text, re.S | re.M):
        items.setdefault(match.group(2), match.group(0))
    return items


def cell_library(cells, out_file):
    """Write zero-delay models of the cells used, renamed from the kit's RVT models."""
    sources = sorted(KIT_MODELS.glob("asap7sc7p5t_*.v")) + [KIT_MODELS / "empty.v"]
    missing_files = [str(path) for path in sources if not path.is_file()]
    if missing_files or len(sources) < 2:
        raise NetlistError(f"missing cell models: {', '.join(missing_files) or KIT_MODELS}")
    modules = {}
    primitives = {}
    for path in sources:
        for name, body in kit_items(path.read_text()).items():
            if body.startswith("primitive"):
                primitives.setdefault(name, body)
            else:
                modules.setdefault(name, body)
    lines = ["`timescale 1ns/10ps", ""]
    lines.extend(primitives.values())
    missing = []
    for cell in sorted(cells):
        kit_name = CELL_SUFFIX.sub("_ASAP7_75t_R", cell)
        body = modules.get(kit_name)
        if body is None:
            missing.append(cell)
            continue

        # Drop the timing section, and wire the pins straight to the copies
        # that the timing checks would have delayed
        body = re.sub(r"\n\s*// Timing\n.*?\bendspecify\b", "", body, flags=re.S)
        body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
        declaration = re.search(r"^\s*wire (delayed_\w+(?:, delayed_\w+)*);\n", body, re.M)
        if declaration:
            body = body.replace(declaration.group(0), "", 1)
            for name in declaration.group(1).split(", "):
                body = re.sub(rf"\b{name}\b", name[len("delayed_"):], body)
        body = body.replace(kit_name, cell, 1)
        lines.append(body)
    if missing:
        raise NetlistError("no model for " + ", ".join(missing))
    out_file.write_text("\n\n".join(lines) + "\n")


def cells_used(modules):
    used = set()
    for module in modules.values():
        for instance in module.instances:
            if CELL_SUFFIX.search(instance.cell):
                used.add(instance.cell)
    return used


# Bench

def dut_header(module):
    wires = []
    connections = []
    for port in module.ports:
        kind = module.direction[port]
        width = len(port_bits(module, port))
        if port in ("scan_in", "scan_out", "core_clk", "ring_clk", "scan_en", "test_mode"):
            connections.append(f"    .{port}({port})")
            continue
        declared = f"logic [{width - 1}:0] {port}_tie;" if width > 1 else f"logic {port}_tie;"
        wires.append(declared)
        if kind == "input":
            value = "'1" if port.endswith("_rst_n") else "'0"
            wires.append(f"assign {port}_tie = {value};")
        connections.append(f"    .{port}({port}_tie)")
    lines = wires + ["", f"{module.name} dut ("]
    lines.append(",\n".join(connections))
    lines.append(");")
    return "\n".join(lines) + "\n"


def make_pattern(chains, block, seed):
    """Random, all zeros, all ones, then random again to shift the ones out."""
    generator = random.Random(seed)
    rows = []
    for cycle in range(4 * block):
        phase = cycle // block
        row = []
        for _ in range(chains):
            if phase == 1:
                row.append(0)
            elif phase == 2:
                row.append(1)
            else:
                row.append(generator.getrandbits(1))
        rows.append(row)
    return rows


def run_simulation(args, out, modules, top_name, extra_sources, chains, block):
    rows = make_pattern(chains, block, args.seed)
    pattern_file = out / "pattern.mem"
    pattern_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in rows))
    (out / "scan_sizes.svh").write_text(f"localparam int CHAINS = {chains};\nlocalparam int CYCLES = {len(rows)};\n"
                                        f"`define SCAN_PATTERN \"{pattern_file.resolve()}\"\n")
    (out / "scan_dut.svh").write_text(dut_header(modules[top_name]))

    log(f"scan-shift: writing cell models for {len(cells_used(modules))} cell types")
    cell_library(cells_used(modules), out / "cells.v")

    files = [f"+incdir+{out.resolve()}", str((out / "cells.v").resolve())]
    files += [str(Path(path).resolve()) for path in extra_sources]
    files.append(str((ROOT / "tb/scan/scan_shift_tb.sv").resolve()))
    (out / "files.f").write_text("\n".join(files) + "\n")

    command = sim_command(args.sim_run) + [str((out / "files.f").resolve()), "scan_shift_tb"]
    log(f"scan-shift: simulating {len(rows)} shift cycles ({' '.join(command)})")
    start = time.time()
    with open(out / "sim.log", "w") as sim_log:
        try:
            status = subprocess.run(command, stdout=sim_log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, cwd=out).returncode
        except subprocess.TimeoutExpired:
            log(f"scan-shift: FAIL, simulation passed its time-out of {args.timeout} s")
            return None, rows
        except OSError as error:
            log(f"scan-shift: FAIL, simulator did not start: {error}")
            return None, rows
    log(f"scan-shift: simulation ended with status {status} after {time.time() - start:.0f} s")
    if status != 0:
        log(f"scan-shift: FAIL, simulator exit status {status}; see {out / 'sim.log'}")
        return None, rows
    samples = {}
    for line in (out / "sim.log").read_text().splitlines():
        match = re.match(r"\s*SCAN (\d+) ([01xzXZ]+)\s*$", line)
        if match:
            samples[int(match.group(1))] = match.group(2).lower()[::-1]
    if len(samples) != len(rows) or "SCAN DONE" not in (out / "sim.log").read_text():
        log(f"scan-shift: FAIL, the bench gave {len(samples)} of {len(rows)} samples")
        return None, rows
    return samples, rows


def sim_command(text):
    words = text.split()
    if words and Path(words[0]).exists():
        words[0] = str(Path(words[0]).resolve())
    return words


def judge(result, samples, rows):
    """Compare one chain's scan output with its input, delayed by its length."""
    chain = result["chain"]
    length = result["expected_length"]
    parity = result["expected_parity"]
    unknown = 0
    wrong = 0
    for cycle in range(length, len(rows)):
        seen = samples[cycle][chain]
        if seen not in "01":
            unknown += 1
        elif int(seen) != rows[cycle - length][chain] ^ parity:
            wrong += 1
    result["unknown"] = unknown
    result["wrong"] = wrong

    # Measure the delay that the simulation shows, without the traced length
    result["observed"] = None
    for delay in range(1, len(rows) // 4 + 1):
        good = True
        for cycle in range(delay, len(rows)):
            seen = samples[cycle][chain]
            if seen not in "01" or int(seen) != rows[cycle - delay][chain] ^ parity:
                good = False
                break
        if good:
            result["observed"] = delay
            break
    return unknown == 0 and wrong == 0 and result["observed"] == length


def corrupt(netlist, out, modules, top_name, chain):
    """Write a copy of the netlist with one SI pin of the chain moved to a functional net."""
    tracer = Tracer(modules)
    flops, _, _, _ = tracer.trace(modules[top_name], f"scan_out[{chain}]", count_flops(modules, top_name) + 1)
    if not flops:
        raise NetlistError(f"chain {chain} has no flop to break")
    victim = flops[len(flops) // 2]
    if "/" in victim:
        raise NetlistError("break a chain of the tile netlist, not of the top")
    instance = modules[top_name].by_name[victim]
    functional = instance.pins["D"][0]
    text = netlist.read_text()
    escaped = "\\" + victim + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", victim) else victim + " "
    start = text.index(escaped)
    end = text.index(";", start)
    block = text[start:end]
    si_net = instance.pins["SI"][0]
    changed = re.sub(r"\.SI\([^)]*\)", f".SI({escape(functional)})", block)
    if changed == block:
        raise NetlistError(f"no SI pin found on {victim}")
    copy = out / ("broken_" + netlist.name)
    copy.write_text(text[:start] + changed + text[end:])
    log(f"scan-shift: self-test copy {copy} moves SI of {victim} from {si_net} to {functional}")
    return copy


def escape(net):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", net):
        return net
    return "\\" + net + " "


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, type=Path, help="netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level (qdec_tile or qdec_top)")
    parser.add_argument("--tile-netlist", type=Path, help="the tile's netlist, for the top")
    parser.add_argument("--chains", type=int, help="number of chains, the width of scan_out unless given")
    parser.add_argument("--out", required=True, type=Path, help="output folder")
    parser.add_argument("--sim-run", required=True, help="command that runs a file list and a top")
    parser.add_argument("--model", action="append", default=[], help="model source for macros")
    parser.add_argument("--margin", type=int, default=16, help="shift cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="simulation time-out in seconds")
    parser.add_argument("--self-test", action="store_true",
                        help="break one chain in a copy of the netlist and pass only if that is caught")
    parser.add_argument("--break-chain", type=int, default=0, help="chain broken by --self-test")
    args = parser.parse_args()

    out = args.out
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    started = time.time()

    # Read and trace the netlists
    try:
        log(f"scan-shift: reading {args.netlist}")
        modules = read_netlist(args.netlist)
        extra = []
        if args.tile_netlist:
            log(f"scan-shift: reading {args.tile_netlist}")
            modules.update(read_netlist(args.tile_netlist))
            extra.append(args.tile_netlist)
        if args.top not in modules:
            raise NetlistError(f"module {args.top} is not in {args.netlist}")
        for path in args.model:
            if not Path(path).is_file():
                raise NetlistError(f"missing model {path}")
        if args.chains is None:
            args.chains = len(port_bits(modules[args.top], "scan_out"))
        expected, total, on_chains, overlapping, idle = chain_report(modules, args.top, args.chains)
        netlist = args.netlist
        if args.self_test:
            netlist = corrupt(args.netlist, out, modules, args.top, args.break_chain)
            broken = read_netlist(netlist)
            if args.tile_netlist:
                broken.update(read_netlist(args.tile_netlist))
            results, total, on_chains, overlapping, idle = chain_report(broken, args.top, args.chains)
            modules = broken
        else:
            results = expected
    except (NetlistError, OSError, KeyError, ValueError) as error:
        log(f"scan-shift: FAIL, {error}")
        return 1

    counts, enable_problems, spares = enable_report(modules, args.top)
    log("scan-shift: scan_en reaches " + ", ".join(f"{count} {name}" for name, count in counts.items())
        + f" of {args.top}, with {len(enable_problems)} exceptions; its {spares} spare flops (spare_g*) need "
        f"only a scan enable tied low or from scan_en")
    for problem in enable_problems[:10]:
        log(f"scan-shift:   {problem}")

    for result, reference in zip(results, expected):
        result["expected_length"] = reference["length"] if not reference["problem"] else result["length"]
        result["expected_parity"] = reference["parity"]
    longest = max(result["expected_length"] for result in results)
    log(f"scan-shift: {args.top} has {total} scan flops, {on_chains} of them on the {args.chains} chains, "
        f"and {idle} spare flops (spare_g*) on no chain, which are left out")

    samples, rows = run_simulation(args, out, modules, args.top, [netlist] + extra + args.model,
                                   args.chains, longest + args.margin)

    # Report each chain
    failures = []
    log(f"{'chain':>5} {'length':>6} {'inv':>3} {'clock':<9} {'seen':>6} {'X':>5} {'wrong':>5}  result")
    for result in results:
        passed = samples is not None and result["problem"] is None
        if samples is not None:
            passed = judge(result, samples, rows) and passed
        clock = ",".join(result.get("clocks", ["?"]))
        seen = result.get("observed")
        verdict = "PASS" if passed else "FAIL"
        if result["problem"]:
            verdict += f" ({result['problem']})"
        log(f"{result['chain']:>5} {result['expected_length']:>6} {result['expected_parity']:>3} {clock:<9} "
            f"{str(seen if seen is not None else '-'):>6} {result.get('unknown', '-'):>5} "
            f"{result.get('wrong', '-'):>5}  {verdict}")
        if not passed:
            failures.append(result["chain"])
    if on_chains != total:
        log(f"scan-shift: FAIL, {total - on_chains} scan flops are on no chain")
        failures.append("coverage")
    if overlapping:
        log(f"scan-shift: FAIL, {len(overlapping)} flops are on more than one chain")
        failures.append("overlap")
    if enable_problems:
        log(f"scan-shift: FAIL, {len(enable_problems)} scan flops, clock gates or blocks miss scan_en or test_mode")
        failures.append("enables")
    if samples is None:
        failures.append("simulation")

    elapsed = time.time() - started
    if args.self_test:
        # Only a finished simulation that shows the broken chain's errors counts
        broken = results[args.break_chain]
        others = [item for item in failures if isinstance(item, int) and item != args.break_chain]
        caught = samples is not None and broken.get("wrong", 0) + broken.get("unknown", 0) > 0
        log(f"scan-shift: broken chain {args.break_chain}: {broken.get('wrong', '-')} wrong and "
            f"{broken.get('unknown', '-')} unknown bits; other failures: {others or 'none'}")
        caught = caught and not others
        log(f"scan-shift: self-test {'PASS' if caught else 'FAIL'}, the broken chain {args.break_chain} "
            f"was {'caught' if caught else 'not caught'} ({elapsed:.0f} s)")
        return 0 if caught else 1
    if failures:
        log(f"scan-shift: {args.top} FAIL on {', '.join(str(item) for item in failures)} ({elapsed:.0f} s)")
        return 1
    log(f"scan-shift: {args.top} PASS, {len(results)} chains ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
