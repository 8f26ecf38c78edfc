#!/usr/bin/env python3
"""Trace the scan chains of a placed netlist and write the shift bench's chain table."""

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB\dx)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")
CLOCKS = ("clk", "cfg_clk")
HELD_HIGH = ("scan_en", "test_mode", "rst_n", "cfg_rst_n")
MAX_HOPS = 1_000_000


class Unreadable(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.vectors = {}
        self.instances = []
        self.driver = {}


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


# netlist reading

def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement:
            yield statement


def identifier(token):
    """Escaped names keep their backslash, so that \\a[3] and bit 3 of a differ."""
    return token.strip()


def parse_range(text):
    match = re.fullmatch(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]", text.strip())
    if not match:
        raise Unreadable(f"unparsed range {text}")
    return int(match.group(1)), int(match.group(2))


def bits_of_range(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expand(module, expression):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise Unreadable(f"{module.name}: unparsed concatenation {expression[:60]}")
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expand(module, part))
        return bits
    if CONSTANT.match(expression):
        width_text, value = expression.split("'")
        digits = value[1:].replace("_", "")
        if value[0] in "bB":
            width = int(width_text) if width_text else len(digits)
            digits = digits.rjust(width, "0")
            return [f"1'b{digit}" for digit in digits[-width:]]
        raise Unreadable(f"{module.name}: unparsed constant {expression}")
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]+\])?", expression)
    if not match:
        raise Unreadable(f"{module.name}: unparsed connection {expression[:60]}")
    name, select = identifier(match.group(1)), match.group(2)
    if select:
        if ":" in select:
            msb, lsb = parse_range(select)
            return bits_of_range(name, msb, lsb)
        return [f"{name}[{int(select[1:-1])}]"]
    if name in module.vectors:
        return bits_of_range(name, *module.vectors[name])
    return [name]


def split_top(text):
    parts, depth, current = [], 0, []
    for character in text:
        if character in "{(":
            depth += 1
        elif character in "})":
            depth -= 1
        if character == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


def read_netlist(path, modules):
    module = None
    for statement in statements(Path(path).read_text()):
        if statement.startswith("module "):
            match = re.match(r"module\s+(\S+)\s*\((.*)\)$", statement)
            if not match:
                raise Unreadable(f"{path}: unparsed module header {statement[:60]}")
            module = Module(match.group(1))
            module.ports = [identifier(port) for port in match.group(2).split(",")]
            modules[module.name] = module
            continue
        if module is None:
            raise Unreadable(f"{path}: text outside a module: {statement[:60]}")
        if statement.startswith("endmodule"):
            rest = statement[len("endmodule"):].strip()
            module = None
            if rest:
                raise Unreadable(f"{path}: text after endmodule: {rest[:60]}")
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(\[[^\]]+\])?\s*(.*)$", statement)
        if declaration:
            kind, width, names = declaration.groups()
            for name in names.split(","):
                name = identifier(name)
                if width:
                    module.vectors[name] = parse_range(width)
                if kind != "wire":
                    module.direction[name] = kind
            continue
        assignment = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement)
        if assignment:
            targets = expand(module, assignment.group(1))
            sources = expand(module, assignment.group(2))
            if len(targets) != len(sources):
                raise Unreadable(f"{module.name}: assignment of unequal widths: {statement[:60]}")
            for target, source in zip(targets, sources):
                module.driver[target] = ("assign", source)
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not instance:
            raise Unreadable(f"{module.name}: unparsed statement {statement[:60]}")
        cell = Instance(instance.group(1), identifier(instance.group(2)))
        for connection in split_top(instance.group(3)):
            pin = re.fullmatch(r"\s*\.(\w+)\s*\((.*)\)\s*", connection, flags=re.S)
            if not pin:
                raise Unreadable(f"{module.name}: unparsed pin {connection[:60]} of {cell.name}")
            cell.pins[pin.group(1)] = expand(module, pin.group(2))
        module.instances.append(cell)
    if module is not None:
        raise Unreadable(f"{path}: {module.name} has no endmodule")


def read_cell_outputs(paths):
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text(errors="replace"))
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            declared = re.findall(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+)", body)
            outputs[name] = set()
            for group in declared:
                for port in group.split(","):
                    words = port.split()
                    if not words or words[0] in ("input", "inout", "output"):
                        break
                    outputs[name].add(words[0])
    return outputs


# drivers of every net bit

def index_drivers(modules, cell_outputs):
    for module in modules.values():
        for cell in module.instances:
            if cell.master in modules:
                child = modules[cell.master]
                output_pins = {port for port in child.ports if child.direction.get(port) == "output"}
                widths = {port: len(expand(child, port)) for port in output_pins}
            elif cell.master in cell_outputs:
                output_pins = cell_outputs[cell.master]
                widths = {}
            else:
                raise Unreadable(f"{module.name}: no model or netlist for {cell.master} ({cell.name})")
            for pin, bits in cell.pins.items():
                if pin not in output_pins:
                    continue
                if pin in widths and widths[pin] != len(bits):
                    raise Unreadable(f"{cell.name}: {pin} has {len(bits)} bits, {cell.master} {widths[pin]}")
                for position, bit in enumerate(bits):
                    if bit in module.driver:
                        raise Unreadable(f"{module.name}: {bit} has two drivers")
                    module.driver[bit] = ("pin", cell, pin, position)


# chain tracing

def trace(modules, top, chain):
    """Walk back from scan_out[chain] to scan_in[chain], counting scan flops and inversions."""
    stack = []
    module = modules[top]
    bit = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    for _ in range(MAX_HOPS):
        if CONSTANT.match(bit):
            return flops, inversions, f"stops at the constant {bit}"
        source = module.driver.get(bit)
        if source is None:
            port = bit.split("[")[0]
            if module.direction.get(port) != "input":
                return flops, inversions, f"stops at {bit} in {module.name}, which has no driver"
            if not stack:
                if bit == f"scan_in[{chain}]":
                    return flops, inversions, None
                return flops, inversions, f"starts at the port {bit}"
            parent, cell = stack.pop()
            position = expand(module, port).index(bit)
            connection = cell.pins.get(port, [])
            if position >= len(connection):
                return flops, inversions, f"stops at the open pin {cell.name}/{port}"
            module, bit = parent, connection[position]
            continue
        if source[0] == "assign":
            bit = source[1]
            continue
        _, cell, pin, position = source
        if cell.master in modules:
            stack.append((module, cell))
            module = modules[cell.master]
            bit = expand(module, pin)[position]
            continue
        path = "/".join([entry[1].name for entry in stack] + [cell.name])
        if SCAN_FLOP.match(cell.master) and pin == "QN":
            flops.append(path)
            inversions += 1
            next_pin = "SI"
        elif BUFFER.match(cell.master):
            next_pin = "A"
        elif INVERTER.match(cell.master):
            inversions += 1
            next_pin = "A"
        else:
            return flops, inversions, f"stops at {path}/{pin} ({cell.master})"
        connection = cell.pins.get(next_pin, [])
        if len(connection) != 1:
            return flops, inversions, f"stops at the open pin {path}/{next_pin}"
        bit = connection[0]
    return flops, inversions, f"longer than {MAX_HOPS} hops"


def count_scan_flops(modules, name):
    total = 0
    for cell in modules[name].instances:
        if cell.master in modules:
            total += count_scan_flops(modules, cell.master)
        elif SCAN_FLOP.match(cell.master):
            total += 1
    return total


# bench pieces

def write_dut(module, path):
    lines = []
    for port in module.ports:
        width = module.vectors.get(port)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if module.direction[port] == "output":
            if port != "scan_out":
                lines.append(f"  wire {declared}{port};")
        elif port not in CLOCKS + HELD_HIGH + ("scan_in",):
            lines.append(f"  wire {declared}{port} = '0;")
    for port in HELD_HIGH:
        if port in module.ports:
            lines.append(f"  wire {port} = 1'b1;")
    lines.append("")
    connections = [f"    .{port}({port})" for port in module.ports]
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    Path(path).write_text("\n".join(lines) + "\n")


def write_table(chains, path):
    count = len(chains)
    lengths = ", ".join(str(len(flops)) for flops, _ in chains)
    inverts = "".join(str(inversions % 2) for _, inversions in reversed(chains))
    Path(path).write_text(
        f"localparam int CHAINS = {count};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit [CHAINS-1:0] CHAIN_INVERTS = {count}'b{inverts};\n"
        f"localparam int LONGEST = {max(len(flops) for flops, _ in chains)};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="module of the level")
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then its partitions'")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models, for pin directions")
    parser.add_argument("--dut", required=True, help="bench include with the DUT instance")
    parser.add_argument("--table", required=True, help="bench include with the chain table")
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.netlists:
            read_netlist(path, modules)
        if arguments.top not in modules:
            raise Unreadable(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
        top = modules[arguments.top]
        for port in CLOCKS[:1] + ("scan_en", "scan_in", "scan_out"):
            if port not in top.ports:
                raise Unreadable(f"{top.name} has no port {port}")
        index_drivers(modules, read_cell_outputs(arguments.cells))
    except (OSError, Unreadable) as error:
        print(f"ERROR {arguments.top}: {error}")
        return 2

    chain_count = len(expand(top, "scan_out"))
    chains = []
    faults = 0
    print(f"{'chain':>5}  {'flops':>6}  {'inverts':>7}  first flop / last flop")
    for chain in range(chain_count):
        flops, inversions, fault = trace(modules, top.name, chain)
        chains.append((flops, inversions))
        ends = f"{flops[-1]} / {flops[0]}" if flops else "-"
        print(f"{chain:>5}  {len(flops):>6}  {inversions % 2:>7}  {ends}")
        if fault:
            print(f"FAULT chain {chain} {fault} after {len(flops)} flops")
            faults += 1

    stitched = sum(len(flops) for flops, _ in chains)
    total = count_scan_flops(modules, top.name)
    print(f"{stitched} of {total} scan flops on {chain_count} chains")
    if stitched != total or len({flop for flops, _ in chains for flop in flops}) != stitched:
        print(f"FAULT {total - stitched} scan flops are on no chain, or one is on two")
        faults += 1

    write_dut(top, arguments.dut)
    write_table(chains, arguments.table)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
