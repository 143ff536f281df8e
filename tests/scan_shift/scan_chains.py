#!/usr/bin/env python3
# Scan chain tracer

import argparse
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]+[^\n]*)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.X | re.S)

DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1")


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.spans = {}


def tokenize(text, source):
    tokens = []
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ChainError(f"{source}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "space" or kind == "directive":
            line += value.count("\n")
            continue
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value, line, match.start(), match.end()))
    if position != len(text):
        raise ChainError(f"{source}:{line}: cannot read '{text[position:position + 20]}'")
    return tokens


class Reader:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.source = source
        self.index = 0

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index]
        return ("end", "", 0, 0, 0)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise ChainError(f"{self.source}: file ends early")
        if value is not None and token[1] != value:
            raise ChainError(f"{self.source}:{token[2]}: expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def take_name(self):
        token = self.take()
        if token[0] != "name":
            raise ChainError(f"{self.source}:{token[2]}: expected a name, found '{token[1]}'")
        return token[1]

    def take_number(self):
        token = self.take()
        if token[0] != "number" or "'" in token[1]:
            raise ChainError(f"{self.source}:{token[2]}: expected a number, found '{token[1]}'")
        return int(token[1])

    def fail(self, message):
        raise ChainError(f"{self.source}:{self.peek()[2]}: {message}")


def read_range(reader):
    if reader.peek()[1] != "[":
        return None
    reader.take("[")
    msb = reader.take_number()
    reader.take(":")
    lsb = reader.take_number()
    reader.take("]")
    return (msb, lsb)


def range_bits(bounds):
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_declaration(reader, module, keyword):
    bounds = read_range(reader)
    while True:
        name = reader.take_name()
        if bounds is not None:
            module.ranges[name] = bounds
        if keyword in ("input", "output", "inout"):
            module.directions[name] = keyword
        separator = reader.take()[1]
        if separator == ";":
            return
        if separator != ",":
            reader.fail(f"unexpected '{separator}' in a declaration")


def read_expression(reader, module):
    token = reader.peek()
    if token[1] == "{":
        reader.take("{")
        bits = []
        while True:
            bits.extend(read_expression(reader, module))
            separator = reader.take()[1]
            if separator == "}":
                return bits
            if separator != ",":
                reader.fail(f"unexpected '{separator}' in a concatenation")
    if token[0] == "number":
        reader.take()
        value = token[1]
        if "'" not in value:
            reader.fail(f"unsized constant {value}")
        width = value.split("'")[0]
        return [("constant", value)] * int(width or 1)
    name = reader.take_name()
    if reader.peek()[1] == "[":
        reader.take("[")
        first = reader.take_number()
        if reader.peek()[1] == ":":
            reader.take(":")
            last = reader.take_number()
            reader.take("]")
            return [(name, bit) for bit in range_bits((first, last))]
        reader.take("]")
        return [(name, first)]
    if name in module.ranges:
        return [(name, bit) for bit in range_bits(module.ranges[name])]
    return [(name, None)]


def read_instance(reader, module, master):
    if reader.peek()[1] == "#":
        reader.fail(f"parameters on an instance of {master}")
    instance = Instance(master, reader.take_name())
    reader.take("(")
    while reader.peek()[1] != ")":
        reader.take(".")
        pin = reader.take_name()
        reader.take("(")
        start = reader.peek()[3]
        bits = [] if reader.peek()[1] == ")" else read_expression(reader, module)
        end = reader.tokens[reader.index - 1][4] if bits else start
        reader.take(")")
        instance.pins[pin] = bits
        instance.spans[pin] = (start, end)
        if reader.peek()[1] == ",":
            reader.take(",")
    reader.take(")")
    reader.take(";")
    module.instances.append(instance)


def read_netlist(path):
    """Read every module of a structural netlist"""
    with open(path) as handle:
        text = handle.read()
    reader = Reader(tokenize(text, path), path)
    modules = {}
    while reader.peek()[0] != "end":
        keyword = reader.take_name()
        if keyword != "module":
            reader.fail(f"expected 'module', found '{keyword}'")
        module = Module(reader.take_name(), path)
        reader.take("(")
        while reader.take()[1] != ")":
            pass
        reader.take(";")
        while True:
            word = reader.take_name()
            if word == "endmodule":
                break
            if word in DECLARATIONS:
                read_declaration(reader, module, word)
            elif word == "assign":
                left = read_expression(reader, module)
                reader.take("=")
                right = read_expression(reader, module)
                reader.take(";")
                if len(left) != len(right):
                    reader.fail("assign of unequal widths")
                module.assigns.extend(zip(left, right))
            else:
                read_instance(reader, module, word)
        modules[module.name] = module
    return modules, text


def read_cell_ports(path):
    """Read only the port directions and widths of each model in a library file"""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    cells = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1), path)
        for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:\b(?:wire|reg)\b)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?([^;]*);",
                                       match.group(2)):
            bounds = None
            if declaration.group(2):
                msb, lsb = re.findall(r"\d+", declaration.group(2))
                bounds = (int(msb), int(lsb))
            for name in re.split(r"\s*,\s*", declaration.group(3).strip()):
                if re.fullmatch(r"\w+", name):
                    module.directions[name] = declaration.group(1)
                    if bounds is not None:
                        module.ranges[name] = bounds
        cells[module.name] = module
    return cells


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


class Design:
    def __init__(self, modules, cells, x_sources, enable):
        self.modules = modules
        self.cells = cells
        self.x_sources = set(x_sources)
        self.enable = enable
        self.views = {}
        self.traced = {}

    def master(self, name):
        if name in self.modules:
            return self.modules[name]
        if name in self.cells:
            return self.cells[name]
        raise ChainError(f"no model or netlist for {name}")

    def kind(self, master):
        """Classify a master by its ports: scan flop, buffer, inverter, block or other"""
        if master.name in self.modules:
            return "block"
        inputs = {pin for pin, direction in master.directions.items() if direction == "input"}
        outputs = {pin for pin, direction in master.directions.items() if direction == "output"}
        if {"SCD", "SCE", "D", "CLK"} <= inputs and "Q" in outputs:
            return "flop"
        if {"D", "CLK"} <= inputs and "SCD" not in inputs and "Q" in outputs:
            return "plain flop"
        if inputs == {"A0", "A1", "S"} and outputs == {"X"}:
            return "mux"
        if inputs == {"A"} and outputs == {"X"}:
            return "buffer"
        if inputs == {"A"} and outputs == {"Y"}:
            return "inverter"
        return "other"

    def view(self, name):
        """Index a module: aliases from assigns, the driver of every net, its scan flops"""
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                parent[bit] = parent.get(parent[bit], parent[bit])
                bit = parent[bit]
            return bit

        for left, right in module.assigns:
            root_left, root_right = find(left), find(right)
            if root_left != root_right:
                parent[root_left] = root_right

        drivers = {}
        flops = []
        for port, direction in module.directions.items():
            if direction != "input":
                continue
            bits = range_bits(module.ranges[port]) if port in module.ranges else [None]
            for index in bits:
                drivers[find((port, index))] = ("port", (port, index))
        for instance in module.instances:
            master = self.master(instance.master)
            kind = self.kind(master)
            if kind == "flop":
                flops.append(instance)
            for pin, bits in instance.pins.items():
                direction = master.directions.get(pin)
                if direction is None:
                    raise ChainError(f"{name}: {instance.name} has no pin {pin} on {master.name}")
                if direction != "output":
                    continue
                indices = range_bits(master.ranges[pin]) if pin in master.ranges else [None]
                if len(indices) != len(bits):
                    raise ChainError(f"{name}: {instance.name}.{pin} has {len(bits)} bits, {master.name} has {len(indices)}")
                for index, bit in zip(indices, bits):
                    if bit[0] == "constant":
                        continue
                    root = find(bit)
                    if root in drivers:
                        raise ChainError(f"{name}: net {bit_name(bit)} has two drivers")
                    drivers[root] = ("pin", (instance, pin, index))
        view = {"find": find, "drivers": drivers, "flops": flops, "module": module, "spares": []}
        self.views[name] = view

        # A spare scan flop has its scan enable and scan data on tie cells and belongs to no chain
        for instance in list(flops):
            if all(self.tied(view, instance, pin) for pin in ("SCE", "SCD")):
                flops.remove(instance)
                view["spares"].append(instance)

        # A plain flop behind a multiplexer that the scan enable selects is a scan flop too
        for instance in module.instances:
            if self.kind(self.master(instance.master)) == "plain flop" and self.scan_mux(view, instance):
                flops.append(instance)
        return view

    def scan_mux(self, view, instance):
        """Return the multiplexer ahead of a plain flop's D input if the scan enable selects it, else None"""
        source, invert = self.through_buffers(view, self.pin_bit(instance, "D", None))
        if source[0] != "pin" or invert:
            return None
        mux, pin, index = source[1]
        if self.kind(self.master(mux.master)) != "mux" or pin != "X":
            return None
        select, select_invert = self.through_buffers(view, self.pin_bit(mux, "S", None))
        if select[0] != "port" or select[1] != (self.enable, None) or select_invert:
            return None
        return mux

    def tied(self, view, instance, pin):
        """Tell whether a pin is driven by a tie cell"""
        driver = view["drivers"].get(view["find"](self.pin_bit(instance, pin, None)))
        if driver is None or driver[0] != "pin":
            return False
        return "tie" in driver[1][0].master.lower()

    def pin_bit(self, instance, pin, index):
        master = self.master(instance.master)
        bits = instance.pins.get(pin, [])
        indices = range_bits(master.ranges[pin]) if pin in master.ranges else [None]
        if len(bits) != len(indices):
            raise ChainError(f"{instance.name}.{pin} is not fully connected")
        return bits[indices.index(index)]

    def through_buffers(self, view, bit):
        """Follow a net back through buffers and inverters to its first other driver and the polarity"""
        invert = 0
        for _ in range(1000):
            root = view["find"](bit)
            if root[0] == "constant":
                return ("constant", root), invert
            driver = view["drivers"].get(root)
            if driver is None:
                return ("undriven", bit), invert
            if driver[0] == "port":
                return driver, invert
            instance, pin, index = driver[1]
            kind = self.kind(self.master(instance.master))
            if kind not in ("buffer", "inverter"):
                return driver, invert
            invert ^= kind == "inverter"
            bit = self.pin_bit(instance, "A", None)
        raise ChainError(f"buffer loop at {bit_name(bit)}")

    def check_enable(self, view, instance, pin):
        source, invert = self.through_buffers(view, self.pin_bit(instance, pin, None))
        if source[0] != "port" or source[1] != (self.enable, None) or invert:
            raise ChainError(f"{view['module'].name}: {instance.name}.{pin} is not driven by {self.enable}")

    def trace(self, name, port, index):
        """Trace back from an output port bit of a module to the input port bit that feeds it

        Returns the flops from the output back to the input, the input port bit, the polarity and the parts
        of the chain, own flops or blocks, in the same order.
        """
        key = (name, port, index)
        if key in self.traced:
            return self.traced[key]
        view = self.view(name)
        find = view["find"]
        bit = (port, index)
        flops = []
        parts = []
        invert = 0
        seen = set()
        while True:
            root = find(bit)
            if root in seen:
                raise ChainError(f"{name}: chain from {bit_name((port, index))} loops at {bit_name(bit)}")
            seen.add(root)
            driver = view["drivers"].get(root)
            if root[0] == "constant":
                raise ChainError(f"{name}: chain from {bit_name((port, index))} ends on a constant after {len(flops)} flops")
            if driver is None:
                raise ChainError(f"{name}: chain from {bit_name((port, index))} ends on undriven net {bit_name(bit)}")
            if driver[0] == "port":
                result = (flops, driver[1], invert, parts)
                self.traced[key] = result
                return result
            instance, pin, pin_index = driver[1]
            master = self.master(instance.master)
            kind = self.kind(master)
            if kind == "flop" and pin in ("Q", "Q_N"):
                self.check_enable(view, instance, "SCE")
                invert ^= pin == "Q_N"
                flops.append(((instance.name,), self.x_source_on_data(view, instance)))
                if parts and parts[-1][0] == "own":
                    parts[-1][2] += 1
                else:
                    parts.append(["own", index, 1])
                bit = self.pin_bit(instance, "SCD", None)
            elif kind == "plain flop" and pin == "Q":
                mux = self.scan_mux(view, instance)
                if mux is None:
                    raise ChainError(f"{name}: chain from {bit_name((port, index))} passes through {master.name} "
                                     f"{instance.name}, whose D input has no multiplexer selected by {self.enable}")
                flops.append(((instance.name,), self.x_source_on_data(view, mux, "A0")))
                if parts and parts[-1][0] == "own":
                    parts[-1][2] += 1
                else:
                    parts.append(["own", index, 1])
                bit = self.pin_bit(mux, "A1", None)
            elif kind == "buffer":
                bit = self.pin_bit(instance, "A", None)
            elif kind == "inverter":
                invert ^= 1
                bit = self.pin_bit(instance, "A", None)
            elif kind == "block":
                self.check_enable(view, instance, self.enable)
                inner, (inner_port, inner_index), inner_invert, inner_parts = self.trace(master.name, pin, pin_index)
                flops.extend(((instance.name,) + path, open_bit) for path, open_bit in inner)
                parts.append([instance.name, pin_index, len(inner)])
                invert ^= inner_invert
                bit = self.pin_bit(instance, inner_port, inner_index)
            else:
                raise ChainError(f"{name}: chain from {bit_name((port, index))} passes through "
                                 f"{master.name} {instance.name}.{pin} after {len(flops)} flops")

    def x_source_on_data(self, view, instance, pin="D"):
        source, invert = self.through_buffers(view, self.pin_bit(instance, pin, None))
        return source[0] == "pin" and source[1][0].master in self.x_sources

    def flop_count(self, name):
        view = self.view(name)
        count = len(view["flops"])
        for instance in view["module"].instances:
            if instance.master in self.modules:
                count += self.flop_count(instance.master)
        return count


def load(arguments):
    modules = {}
    texts = {}
    for path in arguments.netlist:
        if not os.path.isfile(path):
            raise ChainError(f"netlist {path} not found")
        found, text = read_netlist(path)
        for name in found:
            if name in modules:
                raise ChainError(f"module {name} is in {modules[name].source} and {path}")
        modules.update(found)
        texts[path] = text
    cells = {}
    for path in arguments.cells:
        if not os.path.isfile(path):
            raise ChainError(f"cell models {path} not found")
        cells.update(read_cell_ports(path))
    if arguments.top not in modules:
        raise ChainError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    design = Design(modules, cells, arguments.x_source, arguments.enable)
    return design, texts


def trace_all(design, top, chains, order):
    results = {}
    for chain in range(chains):
        flops, source, invert, parts = design.trace(top, "scan_out", chain)
        if source != ("scan_in", chain):
            raise ChainError(f"scan_out[{chain}] is fed from {bit_name(source)}, not scan_in[{chain}]")
        if not flops:
            raise ChainError(f"chain {chain} holds no flop")
        shift_order = [label for label, index, count in reversed(parts)]
        if order and shift_order != order.split():
            raise ChainError(f"chain {chain} runs through {' '.join(shift_order)}, not {order}")
        for label, index, count in parts:
            if index != chain:
                raise ChainError(f"chain {chain} runs through chain {index} of {label}")
        results[chain] = (flops, invert, parts)
    return results


def check_coverage(design):
    """Every scan flop of every traced module must sit on exactly one chain"""
    for name, view in design.views.items():
        on_chain = {}
        for (module, port, index), (flops, source, invert, parts) in design.traced.items():
            if module != name:
                continue
            for path, open_bit in flops:
                if len(path) > 1:
                    continue
                if path[0] in on_chain:
                    raise ChainError(f"{name}: {path[0]} is on {on_chain[path[0]]} and {port}[{index}]")
                on_chain[path[0]] = f"{port}[{index}]"
        missing = [instance.name for instance in view["flops"] if instance.name not in on_chain]
        if missing:
            raise ChainError(f"{name}: {len(missing)} scan flops are on no chain, first {missing[0]}")


def command_trace(arguments):
    design, texts = load(arguments)
    print(f"scan chains: tracing {arguments.top} in {' '.join(arguments.netlist)}")
    results = trace_all(design, arguments.top, arguments.chains, arguments.order)
    check_coverage(design)
    spares = [instance.name for view in design.views.values() for instance in view["spares"]]
    if spares:
        print(f"scan chains: {len(spares)} spare scan flops with tied scan enable and data left out, "
              f"first {spares[0]}")
    total = design.flop_count(arguments.top)
    listed = sum(len(flops) for flops, invert, parts in results.values())
    if listed != total:
        raise ChainError(f"{total} scan flops, but the chains hold {listed}")
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "chains.txt"), "w") as summary:
        for chain, (flops, invert, parts) in results.items():
            summary.write(f"length {chain} {len(flops)}\n")
            summary.write(f"invert {chain} {invert}\n")
            for position, (path, open_bit) in enumerate(flops):
                if open_bit:
                    summary.write(f"open {chain} {position}\n")
            with open(os.path.join(arguments.out, f"chain{chain}.order"), "w") as order:
                order.write("# position from scan_out, flop\n")
                for position, (path, open_bit) in enumerate(flops):
                    order.write(f"{position} {'/'.join(path)}{' (memory data)' if open_bit else ''}\n")
            opened = sum(1 for path, open_bit in flops if open_bit)
            described = ", ".join(f"{label} {count}" for label, index, count in reversed(parts))
            print(f"scan chains: chain {chain} has {len(flops)} flops ({described})"
                  f"{', inverting' if invert else ''}{f', {opened} fed by memory data' if opened else ''}")
    print(f"scan chains: {listed} scan flops, all on a chain, written to {arguments.out}/chains.txt")


def command_break(arguments):
    design, texts = load(arguments)
    if len(arguments.netlist) != 1:
        raise ChainError("break takes one netlist")
    flops, source, invert, parts = design.trace(arguments.top, "scan_out", arguments.chain)
    middle = len(flops) // 2
    if middle + 1 >= len(flops) or len(flops[middle][0]) > 1 or len(flops[middle + 1][0]) > 1:
        raise ChainError(f"chain {arguments.chain} has no two neighbouring flops of its own in the middle")
    by_name = {instance.name: instance for instance in design.modules[arguments.top].instances}
    target = by_name[flops[middle][0][0]]
    skipped = by_name[flops[middle + 1][0][0]]
    text = texts[arguments.netlist[0]]

    # Feed the target from the net ahead of the skipped flop
    start, end = target.spans["SCD"]
    skipped_start, skipped_end = skipped.spans["SCD"]
    replacement = text[skipped_start:skipped_end]
    if not replacement.endswith(" ") and replacement.startswith("\\"):
        replacement += " "
    broken = text[:start] + replacement + text[end:]
    if broken == text:
        raise ChainError("the edit left the netlist unchanged")
    with open(arguments.out, "w") as handle:
        handle.write(broken)
    print(f"scan chains: chain {arguments.chain} broken at {target.name}, whose scan data "
          f"now skips {skipped.name} (SCD {text[start:end].strip()} -> {replacement.strip()})")


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains through a structural netlist")
    parser.add_argument("command", choices=("trace", "break"))
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", action="append", default=[], help="library model file, for pin directions")
    parser.add_argument("--x-source", action="append", default=[], help="macro whose outputs are unknown in the test")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--chains", type=int, default=5)
    parser.add_argument("--order", default="", help="parts every chain must pass in shift order, own flops as 'own'")
    parser.add_argument("--chain", type=int, default=2, help="chain to break")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            command_trace(arguments)
        else:
            command_break(arguments)
    except ChainError as error:
        print(f"scan chains: ERROR {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
