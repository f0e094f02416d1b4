"""Functional patch between two synthesized netlists"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
CLOCK_PINS = {"CLK", "clk"}

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\(\*.*?\*\)|/\*.*?\*/|.)", re.S)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_pin_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def read_functions(lib_files):
    """Each combinational cell's output functions, as Python expressions"""
    functions = defaultdict(dict)
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                cell_match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if cell_match:
                    cell = cell_match.group(1)
                    continue
                pin_match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if pin_match:
                    pin = pin_match.group(1)
                    continue
                function = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if function and cell and pin:
                    text = function.group(1)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(text, f"{cell}.{pin}", "eval")
    return functions


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.order = []
        self.cells = []
        self.text = ""


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(1)
        if token.startswith("(*") or token.startswith("/*") or token.isspace() or token == "":
            continue
        yield token


def parse_netlist(path):
    text = open(path).read()
    modules = {}
    for body in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M):
        module = Module(clean(body.group(1)))
        module.text = re.sub(r"\(\*.*?\*\)", "", body.group(2))
        parse_body(module, module.text)
        modules[module.name] = module
    return modules


def parse_body(module, text):
    statements = re.split(r";\s*\n", text.split(");", 1)[1])
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENT + r")\s*$", statement, re.S)
        if declaration:
            kind, high, low, name = declaration.groups()
            name = clean(name)
            width = (int(high), int(low)) if high is not None else None
            if kind != "wire":
                module.ports[name] = kind
                module.order.append(name)
            module.widths[name] = width
            continue
        instance = re.match(r"^(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)\s*$", statement, re.S)
        if instance:
            cell_type, name, pins = instance.groups()
            connections = {}
            for pin in re.finditer(r"\.(" + IDENT + r")\s*\(", pins):
                start = pin.end()
                depth = 1
                position = start
                while depth:
                    if pins[position] == "(":
                        depth += 1
                    elif pins[position] == ")":
                        depth -= 1
                    position += 1
                connections[clean(pin.group(1))] = pins[start:position - 1].strip()
            module.cells.append((clean(cell_type), clean(name), connections))
            continue
        if statement.startswith("assign"):
            raise SystemExit(f"cones: {module.name}: assign statements are not handled: {statement[:80]}")
        raise SystemExit(f"cones: {module.name}: statement not understood: {statement[:80]}")


def bits_of_name(module, name):
    width = module.widths.get(name)
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def bits(module, expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        result = []
        for part in split_concatenation(expression[1:-1]):
            result.extend(bits(module, part))
        return result
    constant = re.match(r"^(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$", expression)
    if constant:
        width = int(constant.group(1))
        value = constant.group(3).replace("_", "")
        if constant.group(2) == "h":
            value = "".join(format(int(digit, 16), "04b") for digit in value)
        value = value.rjust(width, "0")[-width:]
        return [f"const:{digit}" for digit in value]
    select = re.match(r"^(" + IDENT + r")\s*\[(\d+)(?::(\d+))?\]$", expression)
    if select:
        name = clean(select.group(1))
        high = int(select.group(2))
        low = int(select.group(3)) if select.group(3) is not None else high
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return bits_of_name(module, clean(expression))


def split_concatenation(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        if character in "{[":
            depth += 1
        elif character in "}]":
            depth -= 1
        current += character
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


class View:
    """The bit-level connectivity of one module"""

    def __init__(self, module, modules, directions):
        self.module = module
        self.driver = {}
        self.cell = {}
        self.endpoints = {}
        for cell_type, name, connections in module.cells:
            self.cell[name] = (cell_type, connections)
            child = modules.get(cell_type)
            for pin, expression in connections.items():
                if child is not None:
                    pin_bits = bits_of_name(child, pin)
                    net_bits = bits(module, expression)
                    if len(pin_bits) != len(net_bits):
                        raise SystemExit(f"cones: {module.name}/{name}.{pin}: {len(pin_bits)} pin bits, {len(net_bits)} net bits")
                    output = child.ports.get(pin) == "output"
                    for pin_bit, net_bit in zip(pin_bits, net_bits):
                        if output:
                            self.driver[net_bit] = ("child", name, pin_bit)
                        else:
                            self.endpoints[(name, pin_bit)] = net_bit
                    continue
                net_bits = bits(module, expression)
                if len(net_bits) == 1 and pin in directions.get(cell_type, {}):
                    pin_bits = [pin]
                else:
                    pin_bits = [f"{pin}[{index}]" for index in range(len(net_bits) - 1, -1, -1)]
                for pin_bit, net_bit in zip(pin_bits, net_bits):
                    direction = directions.get(cell_type, {}).get(pin_bit)
                    if direction is None:
                        raise SystemExit(f"cones: no direction for {cell_type}.{pin_bit}")
                    if direction == "OUTPUT":
                        self.driver[net_bit] = ("cell", name, pin_bit)
                    elif SEQUENTIAL.match(cell_type) and pin_bit not in CLOCK_PINS:
                        self.endpoints[(name, pin_bit)] = net_bit
        for port, kind in module.ports.items():
            for bit in bits_of_name(module, port):
                if kind == "input":
                    self.driver[bit] = ("port", port, bit)
                elif kind == "output":
                    self.endpoints[("port", bit)] = bit
        self.memo = {}

    def value(self, net, leaf_value):
        """The net's values over the random patterns, from its leaves"""
        if net in self.memo:
            return self.memo[net]
        if net.startswith("const:"):
            result = MASK if net == "const:1" else 0
        else:
            source = self.driver.get(net)
            if source is None:
                raise SystemExit(f"cones: {self.module.name}: {net} has no driver")
            kind, name, pin = source
            if kind == "cell" and not SEQUENTIAL.match(self.cell[name][0]):
                cell_type, connections = self.cell[name]
                inputs = {}
                for input_pin, expression in connections.items():
                    if self.driver_pin_is_output(cell_type, input_pin):
                        continue
                    (input_net,) = bits(self.module, expression)
                    inputs[input_pin] = self.value(input_net, leaf_value)
                function = FUNCTIONS.get(cell_type, {}).get(pin)
                if function is None:
                    raise SystemExit(f"cones: no function for {cell_type}.{pin}")
                result = eval(function, {}, inputs) & MASK
            else:
                result = leaf_value((kind, name, pin))
        self.memo[net] = result
        return result

    def driver_pin_is_output(self, cell_type, pin):
        return DIRECTIONS.get(cell_type, {}).get(pin) == "OUTPUT"

    def cone(self, net, cells, cuts):
        """Collect the cells that drive a net, down to leaves and cut points"""
        if net in cuts:
            return
        source = self.driver.get(net)
        if source is None or source[0] != "cell":
            return
        name = source[1]
        cell_type, connections = self.cell[name]
        if SEQUENTIAL.match(cell_type) or name in cells:
            return
        cells[name] = (cell_type, connections)
        for pin, expression in connections.items():
            if self.driver_pin_is_output(cell_type, pin):
                continue
            (input_net,) = bits(self.module, expression)
            self.cone(input_net, cells, cuts)


DIRECTIONS = {}
FUNCTIONS = {}
PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1


def random_leaves(seed):
    """Random leaf values in rounds of different densities, alike in both netlists"""
    values = {}
    rounds = 8
    size = PATTERNS // rounds

    def leaf_value(key):
        if key not in values:
            generator = random.Random(f"{seed}:{key}")
            word = 0
            for round_index in range(rounds):
                terms = [generator.getrandbits(size) for _ in range(3)]
                chunk = (terms[0], terms[0] & terms[1], terms[0] | terms[1],
                         terms[0] & terms[1] & terms[2], terms[0] | terms[1] | terms[2])[generator.randrange(5)]
                word |= chunk << (round_index * size)
            values[key] = word
        return values[key]
    return leaf_value


def instance_paths(modules, top):
    """Every module instance's path in the flat database, and its parent"""
    paths = {top: ("", None, None)}
    stack = [(top, "")]
    while stack:
        name, prefix = stack.pop()
        for cell_type, instance, _ in modules[name].cells:
            if cell_type in modules:
                path = f"{prefix}{instance}"
                paths[cell_type] = (path, name, instance)
                stack.append((cell_type, path + "/"))
    return paths


def resolve(modules, views, paths, module_name, net):
    """Follow a net up and down the hierarchy to the cell pin or port that drives it"""
    while True:
        if net.startswith("const:"):
            return ("const", net[6:])
        source = views[module_name].driver.get(net)
        if source is None:
            raise SystemExit(f"cones: {module_name}: {net} has no driver")
        kind, name, pin = source
        prefix = paths[module_name][0]
        prefix = prefix + "/" if prefix else ""
        if kind == "cell":
            return ("pin", prefix + name, pin)
        if kind == "child":
            child_type = views[module_name].cell[name][0]
            module_name, net = child_type, pin
            continue
        parent = paths[module_name][1]
        if parent is None:
            return ("port", pin)
        instance = paths[module_name][2]
        net = views[parent].endpoints[(instance, pin)]
        module_name = parent


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--placed", required=True, help="the frozen final netlist, for the cells that still exist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--top", default="crepe_hse")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    DIRECTIONS.update(read_pin_directions(arguments.lef))
    FUNCTIONS.update(read_functions(arguments.lib))
    print(f"cones: reading {arguments.frozen}", flush=True)
    frozen = parse_netlist(arguments.frozen)
    print(f"cones: reading {arguments.patched}", flush=True)
    patched = parse_netlist(arguments.patched)
    if set(frozen) != set(patched):
        raise SystemExit(f"cones: the module sets differ: {sorted(set(frozen) ^ set(patched))}")
    placed = set()
    for line in open(arguments.placed):
        match = re.match(r"^\s*[A-Za-z_]\w*\s+(\\\S+|\w+)\s*\(", line)
        if match:
            placed.add(clean(match.group(1)))
    print(f"cones: {len(placed)} cells in the frozen final netlist", flush=True)
    paths = instance_paths(patched, arguments.top)
    frozen_paths = instance_paths(frozen, arguments.top)
    new_views = {name: View(module, patched, DIRECTIONS) for name, module in patched.items()}
    old_views = {name: View(module, frozen, DIRECTIONS) for name, module in frozen.items()}

    # Compare the next-state functions of the changed modules
    # Both netlists see the same random values at their registers, ports and
    # submodule outputs, so an endpoint whose values differ has a new function.
    changes = []
    for name in sorted(patched):
        if frozen[name].text == patched[name].text:
            continue
        print(f"cones: module {name} differs in text", flush=True)
        leaf_value = random_leaves(name)
        old = old_views[name]
        new = new_views[name]
        for key, net in sorted(new.endpoints.items()):
            instance, pin = key
            old_net = old.endpoints.get(key)
            new_value = new.value(net, leaf_value)
            if old_net is not None and old.value(old_net, leaf_value) == new_value:
                continue
            if instance != "port" and new.cell[instance][0] in patched:
                print(f"cones: {name}: connection {instance}.{pin} is new or changed, followed through the hierarchy")
                continue
            if instance == "port":
                raise SystemExit(f"cones: {name}: output {pin} changed, which the ECO does not handle")
            changes.append((name, instance, pin, net))
            print(f"cones: {name}: {instance}/{pin} has a new function")
        for key in old.endpoints:
            if key not in new.endpoints:
                raise SystemExit(f"cones: {name}: endpoint {key} was removed, which the ECO does not handle")
    if not changes:
        raise SystemExit("cones: no register, clock gate or macro input has a new function")

    # Write the new cones as Tcl
    # A net of the new cone whose values equal those of a net that the frozen
    # netlist still drives, and that is neither nearly always 0 nor nearly
    # always 1, is taken from that net instead of being copied.
    lines = [f"# Generated by eco/cones.py from {arguments.frozen} and {arguments.patched}", ""]
    total = 0
    written = set()
    for module_name, instance, pin, net in changes:
        new = new_views[module_name]
        old = old_views[module_name]
        leaf_value = random_leaves(module_name)
        prefix = paths[module_name][0]
        prefix = prefix + "/" if prefix else ""
        existing = {}
        for old_net, source in old.driver.items():
            if source[0] == "cell" and not SEQUENTIAL.match(old.cell[source[1]][0]):
                if prefix + source[1] not in placed:
                    continue
            value = old.value(old_net, leaf_value)
            ones = bin(value).count("1")
            if PATTERNS // 100 < ones < PATTERNS - PATTERNS // 100:
                existing.setdefault(value, old_net)
        cuts = {}
        for new_net in new.driver:
            value = new.value(new_net, leaf_value)
            if value in existing and new_net != net:
                cuts[new_net] = existing[value]
        cells = {}
        new.cone(net, cells, cuts)
        print(f"cones: {prefix}{instance}/{pin}, {len(cells)} cells in its cone")
        lines.append(f"eco_endpoint {tcl_word(prefix + instance)} {pin} {tcl_word(prefix + 'eco' + net)}")
        for cell, (cell_type, connections) in sorted(cells.items()):
            if prefix + cell in written:
                continue
            written.add(prefix + cell)
            total += 1
            pins = []
            for cell_pin, expression in sorted(connections.items()):
                (bit,) = bits(new.module, expression)
                pins.append(f"{cell_pin} {tcl_word(prefix + 'eco' + bit)}")
                if DIRECTIONS[cell_type][cell_pin] == "OUTPUT" or prefix + bit in written:
                    continue
                source = new.driver.get(bit)
                if source is not None and source[0] == "cell" and source[1] in cells:
                    continue
                written.add(prefix + bit)
                if bit in cuts:
                    leaf = resolve(frozen, old_views, frozen_paths, module_name, cuts[bit])
                else:
                    leaf = resolve(patched, new_views, paths, module_name, bit)
                if leaf[0] == "pin" and leaf[1] not in placed:
                    raise SystemExit(f"cones: leaf {leaf[1]} is not in the frozen final netlist")
                lines.append(f"eco_leaf {tcl_word(prefix + 'eco' + bit)} {' '.join(tcl_word(part) for part in leaf)}")
            lines.append(f"eco_cell {tcl_word(prefix + 'eco' + cell)} {cell_type} {{{' '.join(pins)}}}")
        lines.append("")
    open(arguments.out, "w").write("\n".join(lines))
    print(f"cones: {len(changes)} endpoints, {total} cells copied, written to {arguments.out}")


if __name__ == "__main__":
    sys.exit(main())
