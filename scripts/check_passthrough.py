#!/usr/bin/env python3
"""Prove that every bit of pt_in reaches the same bit of pt_out through exactly two flop stages."""

import argparse
import glob
import os
import re
import sys

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
CONSTANT = re.compile(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)")
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|tri|supply0|supply1|wand|wor)\b\s*(?:signed\s+)?(\[\s*-?\d+\s*:\s*-?\d+\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)$", re.S)
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


class NetlistError(Exception):
    pass


def bare(name):
    return name[1:] if name.startswith("\\") else name


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    if "`" in text:
        raise NetlistError("compiler directives are not supported in a netlist")
    text = re.sub(r"\bendmodule\b", ";endmodule;", text)
    for piece in text.split(";"):
        piece = " ".join(piece.split())
        if piece:
            yield piece


def tokens(expression):
    pattern = re.compile(r"\s*(\\\S+|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|[{}\[\]:,])")
    position, found = 0, []
    expression = expression.strip()
    while position < len(expression):
        match = pattern.match(expression, position)
        if not match:
            raise NetlistError(f"cannot read expression: {expression[:80]}")
        found.append(match.group(1))
        position = match.end()
    return found


def constant_bits(text):
    match = CONSTANT.fullmatch(text)
    width, base, digits = match.group(1), match.group(2).lower(), match.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            raise NetlistError(f"unsupported constant {text}")
        bits = bin(int(digits))[2:]
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * size
            else:
                bits += format(int(digit, 16), f"0{size}b")
    width = int(width) if width else len(bits)
    bits = bits[-width:].rjust(width, "0")
    return [f"const:{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.cells = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expand(self, expression):
        items = tokens(expression)
        bits, position = self._parse(items, 0)
        if position != len(items):
            raise NetlistError(f"{self.name}: cannot read expression: {expression[:80]}")
        return bits

    def _parse(self, items, position):
        if position >= len(items):
            raise NetlistError(f"{self.name}: expression ends early")
        item = items[position]
        if item == "{":
            bits, position = [], position + 1
            while True:
                if position < len(items) and items[position].isdigit() and position + 1 < len(items) and items[position + 1] == "{":
                    count = int(items[position])
                    inner, position = self._parse(items, position + 1)
                    bits.extend(inner * count)
                else:
                    inner, position = self._parse(items, position)
                    bits.extend(inner)
                if position < len(items) and items[position] == ",":
                    position += 1
                    continue
                if position < len(items) and items[position] == "}":
                    return bits, position + 1
                raise NetlistError(f"{self.name}: unbalanced concatenation")
        if CONSTANT.fullmatch(item):
            return constant_bits(item), position + 1
        if item[0] == "\\" or re.match(r"[A-Za-z_]", item):
            name = bare(item)
            position += 1
            if position < len(items) and items[position] == "[":
                if position + 2 < len(items) and items[position + 2] == "]":
                    return [f"{name}[{int(items[position + 1])}]"], position + 3
                if position + 4 < len(items) and items[position + 2] == ":" and items[position + 4] == "]":
                    msb, lsb = int(items[position + 1]), int(items[position + 3])
                    step = -1 if msb >= lsb else 1
                    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position + 5
                raise NetlistError(f"{self.name}: cannot read a select of {name}")
            return self.bits(name), position
        raise NetlistError(f"{self.name}: unexpected '{item}' in an expression")


def split_top(text, separator=","):
    parts, depth, current = [], 0, []
    for character in text:
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    parts.append("".join(current))
    return [part.strip() for part in parts]


def read_verilog(path, modules):
    with open(path) as handle:
        text = handle.read()
    module = None
    for statement in statements(text):
        keyword = statement.split()[0].split("(")[0]
        if keyword == "module":
            match = re.match(rf"module\s+({IDENTIFIER})\s*(?:\((.*)\))?$", statement, re.S)
            if not match:
                raise NetlistError(f"{path}: cannot read module header: {statement[:80]}")
            module = Module(bare(match.group(1)))
            module.ports = [bare(port) for port in split_top(match.group(2) or "") if port]
            if any(port.split()[0] in ("input", "output", "inout") for port in module.ports):
                raise NetlistError(f"{path}: ANSI port lists are not supported ({module.name})")
            modules[module.name] = module
            continue
        if module is None:
            raise NetlistError(f"{path}: statement outside a module: {statement[:80]}")
        if keyword == "endmodule":
            module = None
            continue
        match = DECLARATION.match(statement)
        if match:
            kind, span, names = match.groups()
            for name in split_top(names):
                if "=" in name:
                    raise NetlistError(f"{path}: declaration with an assignment: {statement[:80]}")
                name = bare(name)
                if not name:
                    continue
                if span:
                    msb, lsb = (int(value) for value in span.strip("[] ").split(":"))
                    module.ranges[name] = (msb, lsb)
                if kind in ("input", "output", "inout"):
                    module.directions[name] = kind
                elif kind in ("supply0", "supply1"):
                    module.assigns.append((module.bits(name), [f"const:{kind[-1]}"] * len(module.bits(name))))
            continue
        if keyword == "assign":
            left, equals, right = statement[len("assign"):].partition("=")
            if not equals:
                raise NetlistError(f"{path}: cannot read: {statement[:80]}")
            module.assigns.append((left.strip(), right.strip()))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"{path}: unparsed statement in {module.name}: {statement[:100]}")
        connections = {}
        body = match.group(4).strip()
        if body:
            for item in split_top(body):
                pin = re.match(rf"^\.\s*({IDENTIFIER})\s*\((.*)\)$", item, re.S)
                if not pin:
                    raise NetlistError(f"{path}: positional or malformed connection in {module.name}: {item[:80]}")
                connections[bare(pin.group(1))] = pin.group(2).strip()
        module.cells.append((bare(match.group(1)), bare(match.group(3)), connections))
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")


def read_lef(path, pins):
    """Add {macro: {pin bit: direction}} from a LEF file."""
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                pin = None


class Union:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        parent = self.parent
        root = item
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(item, item) != root:
            parent[item], item = root, parent[item]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # constants and ports stay the representative of their net
        if second.startswith("const:") or "/" not in second and "/" in first:
            first, second = second, first
        self.parent[second] = first


class Design:
    """A flattened netlist: leaf cells with their pin bits on nets, nets with their pins."""

    def __init__(self, netlists, top, lefs=(), port_sources=()):
        self.modules = {}
        for path in netlists:
            read_verilog(path, self.modules)
        if top not in self.modules:
            raise NetlistError(f"top module {top} not found in {', '.join(netlists)}")
        self.pin_directions = {}
        for path in lefs:
            read_lef(path, self.pin_directions)
        self.black_boxes = {}
        for path in port_sources:
            read_verilog(path, self.black_boxes)
        self.top = self.modules[top]
        self.nets = Union()
        self.cells = []
        self._flatten(self.top, "", {}, set())
        self.pins_on = {}
        for index, (_, master, pins) in enumerate(self.cells):
            for pin, net in pins.items():
                pins[pin] = self.nets.find(net)
                self.pins_on.setdefault(pins[pin], []).append((index, pin))
        self.ports = {}
        self.input_on = {}
        for name, direction in self.top.directions.items():
            for bit in self.top.bits(name):
                self.ports[bit] = (direction, self.nets.find(bit))
                if direction == "input":
                    self.input_on.setdefault(self.nets.find(bit), []).append(bit)

    def _flatten(self, module, prefix, bindings, active):
        if module.name in active:
            raise NetlistError(f"module {module.name} instantiates itself")
        active = active | {module.name}

        def net(bit):
            if bit.startswith("const:"):
                return bit
            return bindings.get(bit, prefix + bit)

        for left, right in module.assigns:
            left_bits = left if isinstance(left, list) else module.expand(left)
            right_bits = right if isinstance(right, list) else module.expand(right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module.name}: assignment widths differ: {left} = {right}")
            for target, source in zip(left_bits, right_bits):
                self.nets.join(net(source), net(target))

        for master, name, connections in module.cells:
            path = prefix + name
            if master in self.modules:
                child = self.modules[master]
                child_bindings = {}
                for port, expression in connections.items():
                    if port not in child.directions:
                        raise NetlistError(f"{path}: {master} has no port {port}")
                    port_bits = child.bits(port)
                    bits = module.expand(expression) if expression else []
                    if bits and len(bits) != len(port_bits):
                        raise NetlistError(f"{path}: port {port} is {len(port_bits)} bits, connected to {len(bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        child_bindings[port_bit] = net(bit)
                self._flatten(child, path + "/", child_bindings, active)
                continue
            pins = {}
            for pin, expression in connections.items():
                bits = module.expand(expression) if expression else []
                if not bits:
                    continue
                pin_bits = self._pin_bits(master, pin, len(bits), path)
                for pin_bit, bit in zip(pin_bits, bits):
                    pins[pin_bit] = net(bit)
            self.cells.append((path, master, pins))

    def _pin_bits(self, master, pin, width, path):
        if master in self.black_boxes:
            module = self.black_boxes[master]
            if pin not in module.directions:
                raise NetlistError(f"{path}: {master} has no port {pin}")
            pin_bits = module.bits(pin)
        else:
            known = self.pin_directions.get(master, {})
            indices = sorted((int(bit[len(pin) + 1:-1]) for bit in known if bit.startswith(pin + "[")), reverse=True)
            pin_bits = [f"{pin}[{index}]" for index in indices] if indices else [pin]
        if len(pin_bits) != width:
            if master not in self.black_boxes and master not in self.pin_directions:
                return [pin] if width == 1 else [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
            raise NetlistError(f"{path}: pin {pin} of {master} is {len(pin_bits)} bits, connected to {width}")
        return pin_bits

    def direction(self, master, pin):
        if master in self.black_boxes:
            module = self.black_boxes[master]
            return module.directions.get(pin.split("[")[0])
        return self.pin_directions.get(master, {}).get(pin)

    def driver(self, net):
        """(cell index, pin) of the single driver, ('port', name) for an input port, or ('const', value)."""
        if net.startswith("const:"):
            return ("const", net[-1])
        drivers = [("port", bit) for bit in self.input_on.get(net, [])]
        for index, pin in self.pins_on.get(net, []):
            master = self.cells[index][1]
            direction = self.direction(master, pin)
            if direction is None:
                raise NetlistError(f"net {net}: direction of {master}/{pin} is unknown (give its LEF or netlist)")
            if direction in ("output", "inout"):
                drivers.append((index, pin))
        if len(drivers) != 1:
            names = [driver[1] if driver[0] == "port" else f"{self.cells[driver[0]][0]}/{driver[1]}" for driver in drivers]
            raise NetlistError(f"net {net} has {len(drivers)} drivers: {', '.join(names) or 'none'}")
        return drivers[0]


def default_lefs():
    found = sorted(path for path in glob.glob(os.path.join(PLATFORM_LEF, "*.lef")) if "_tech_" not in path)
    if not found:
        raise NetlistError(f"no LEF found under {PLATFORM_LEF}")
    return found


# cell kinds on a pass-through path
BUFFER = re.compile(r"^(BUFx\w+|HB\d\w*)_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^DFFHQNx[1-3]_ASAP7_75t_|^DFFHQx4_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDFHx[1-4]_ASAP7_75t_")


class PathError(Exception):
    pass


def through_buffers(design, net, limit=64):
    """Follow a net back through buffers and inverters: (driver, inversions)."""
    inversions = 0
    for _ in range(limit):
        driver = design.driver(net)
        if driver[0] in ("port", "const"):
            return driver, inversions
        index, pin = driver
        _, master, pins = design.cells[index]
        if BUFFER.match(master) or INVERTER.match(master):
            if INVERTER.match(master):
                inversions += 1
            net = pins.get("A")
            if net is None:
                raise PathError(f"{design.cells[index][0]} ({master}) has no input connected")
            continue
        return driver, inversions
    raise PathError(f"more than {limit} buffers in a row from net {net}")


def check_flop(design, index, clock, scan_enable):
    path, master, pins = design.cells[index]
    if not (PLAIN_FLOP.match(master) or SCAN_FLOP.match(master)):
        raise PathError(f"{path} is {master}, not a plain rising-edge D flop")
    source, inversions = through_buffers(design, pins.get("CLK", "const:z"))
    if source != ("port", clock) or inversions % 2:
        raise PathError(f"{path}: clock pin is not the rising edge of port {clock} through buffers alone")
    if SCAN_FLOP.match(master):
        source, inversions = through_buffers(design, pins.get("SE", "const:z"))
        held_low = source[0] == "const" and source[1] == ("1" if inversions % 2 else "0")
        scan_held = source == ("port", scan_enable) and inversions % 2 == 0
        if not (held_low or scan_held):
            raise PathError(f"{path}: scan enable is neither port {scan_enable} nor tied low")
    return master.startswith("DFFHQN") or SCAN_FLOP.match(master) is not None


def trace_bit(design, bit, source_bus, target_bus, clock, scan_enable):
    """Return the flops from source to target for one bit, or raise PathError."""
    target = f"{target_bus}[{bit}]"
    direction, net = design.ports[target]
    if direction != "output":
        raise PathError(f"{target} is not an output port")
    inversions = 0
    flops = []
    while True:
        driver, count = through_buffers(design, net)
        inversions += count
        if driver[0] == "const":
            raise PathError(f"{target}: tied to constant {driver[1]}")
        if driver[0] == "port":
            if driver[1] != f"{source_bus}[{bit}]":
                raise PathError(f"{target}: reaches port {driver[1]}")
            break
        index, pin = driver
        path, master, pins = design.cells[index]
        if pin not in ("Q", "QN"):
            raise PathError(f"{target}: reaches {path}/{pin} ({master}), which is neither a buffer nor a flop output")
        if check_flop(design, index, clock, scan_enable):
            inversions += 1
        flops.append(path)
        if len(flops) > 8:
            raise PathError(f"{target}: more than eight flops on the path")
        net = pins.get("D", "const:z")
    if inversions % 2:
        raise PathError(f"{target}: inverted against {source_bus}[{bit}]")
    return list(reversed(flops))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+", help="gate-level Verilog of the level, flat or hierarchical")
    parser.add_argument("--top", default="lisp_engine")
    parser.add_argument("--lef", action="append", default=[], help="LEF for macro pin directions (the kit's cells and SRAMs are read by default)")
    parser.add_argument("--ports-from", action="append", default=[], help="netlist whose module headers give a hardened block's ports")
    parser.add_argument("--source", default="pt_in")
    parser.add_argument("--target", default="pt_out")
    parser.add_argument("--width", type=int, default=512)
    parser.add_argument("--stages", type=int, default=2)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()

    try:
        for path in args.netlist + args.lef + args.ports_from:
            if not os.path.isfile(path):
                raise NetlistError(f"{path}: no such file")
        design = Design(args.netlist, args.top, default_lefs() + args.lef, args.ports_from)
    except (NetlistError, OSError, ValueError) as error:
        print(f"check_passthrough: FAIL: {error}")
        return 1

    failures = []
    stage_counts = {}
    all_flops = set()
    for bit in range(args.width):
        name = f"{args.target}[{bit}]"
        if name not in design.ports or f"{args.source}[{bit}]" not in design.ports:
            failures.append(f"{name}: port {name} or {args.source}[{bit}] not found")
            continue
        try:
            flops = trace_bit(design, bit, args.source, args.target, args.clock, args.scan_enable)
        except (PathError, NetlistError) as error:
            failures.append(str(error))
            continue
        stage_counts[len(flops)] = stage_counts.get(len(flops), 0) + 1
        if len(flops) != args.stages:
            failures.append(f"{name}: {len(flops)} flop stages ({' -> '.join(flops) or 'none'})")
        shared = all_flops.intersection(flops)
        if shared:
            failures.append(f"{name}: flop {sorted(shared)[0]} also serves another bit")
        all_flops.update(flops)

    extra = sorted(port for port in design.ports if re.fullmatch(rf"{re.escape(args.target)}\[(\d+)\]", port)
                   and int(port.split("[")[1][:-1]) >= args.width)
    if extra:
        failures.append(f"{args.target} is wider than {args.width} bits ({extra[0]})")

    counts = ", ".join(f"{stages} stages on {bits} bits" for stages, bits in sorted(stage_counts.items())) or "no bit traced"
    print(f"check_passthrough: {args.width} bits checked, {counts}, {len(all_flops)} flops")
    for failure in failures[:20]:
        print(f"check_passthrough: {failure}")
    if len(failures) > 20:
        print(f"check_passthrough: ... and {len(failures) - 20} more")
    if failures:
        print(f"check_passthrough: FAIL: {len(failures)} problems")
        return 1
    print(f"check_passthrough: PASS: every bit of {args.source} reaches {args.target} through exactly {args.stages} flops on {args.clock}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
