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


INVERTER = "INVx1_ASAP7_75t_R"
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


def renamed_registers(old, new, leaf_value):
    """Frozen registers that the patched synthesis keeps under another name, each with that name"""
    def registers(view):
        return {name: view.cell[name][0] for name in view.cell
                if SEQUENTIAL.match(view.cell[name][0]) and not view.cell[name][0].startswith("ICG")}

    def by_base(names):
        groups = defaultdict(dict)
        for name in names:
            match = re.match(r"^(.*?)(\[\d+\])?(\$.*)?$", name)
            groups[match.group(1)][match.group(2) or ""] = name
        return groups

    # Pair a vanished register bus with a new one of the same width
    # Synthesis merges equal registers and keeps either name, so rd_word of
    # one netlist can be tap of the other.
    old_registers = registers(old)
    new_registers = registers(new)
    gone = by_base(set(old_registers) - set(new_registers))
    fresh = by_base(set(new_registers) - set(old_registers))
    aliases = {}
    for base, bits_gone in sorted(gone.items()):
        partners = [other for other, bits_fresh in fresh.items() if set(bits_fresh) == set(bits_gone)
                    and all(new_registers[bits_fresh[index]] == old_registers[bits_gone[index]] for index in bits_gone)]
        if len(partners) != 1:
            raise SystemExit(f"cones: {old.module.name}: register {base} is gone, which the ECO does not handle")
        for index, name in bits_gone.items():
            aliases[name] = fresh[partners[0]][index]
        del fresh[partners[0]]
    if fresh:
        raise SystemExit(f"cones: {old.module.name}: registers {sorted(fresh)} are new, which the ECO does not handle")

    # Check that each pair agrees on most patterns
    # A next state that the patch changed differs on some, and the exact
    # comparison of every endpoint follows.
    aliased = with_aliases(leaf_value, aliases)
    for name, other in sorted(aliases.items()):
        old.memo = {}
        new.memo = {}
        before = old.value(old.endpoints[(name, "D")], aliased)
        after = new.value(new.endpoints[(other, "D")], leaf_value)
        if bin(before ^ after).count("1") > PATTERNS // 4:
            raise SystemExit(f"cones: {old.module.name}: register {name} is gone and {other} is not its equal")
    old.memo = {}
    new.memo = {}
    return aliases


def with_aliases(leaf_value, aliases):
    """Leaf values in which each merged register reads as the one that was kept"""
    def aliased(key):
        kind, name, pin = key
        if kind == "cell" and name in aliases:
            key = (kind, aliases[name], pin)
        return leaf_value(key)
    return aliased


def match_clock_gates(frozen, patched):
    """Give each patched clock gate the frozen name of the gate that clocks the same registers"""
    renamed = 0
    for name, module in patched.items():
        if frozen[name].text == module.text:
            continue
        groups = []
        for source in (frozen[name], module):
            gates = {connections.get("GCLK", "").strip(): cell for cell_type, cell, connections in source.cells
                     if cell_type.startswith("ICG")}
            loads = defaultdict(set)
            for cell_type, cell, connections in source.cells:
                clock = connections.get("CLK", "").strip()
                if clock in gates:
                    loads[gates[clock]].add(cell)
            groups.append({frozenset(registers): gate for gate, registers in loads.items()})
        old_groups, new_groups = groups
        if set(old_groups) != set(new_groups):
            raise SystemExit(f"cones: {name}: the clock gates group the registers differently, which the ECO does not handle")
        mapping = {new_groups[registers]: old_groups[registers] for registers in new_groups}
        taken = set(mapping.values()) - set(mapping)
        cells = []
        for cell_type, cell, connections in module.cells:
            if cell in mapping:
                cell = mapping[cell]
            elif cell in taken:
                cell = cell + "_patched"
            cells.append((cell_type, cell, connections))
        renamed += sum(1 for new, old in mapping.items() if new != old)
        module.cells = cells
    return renamed


def fanout(view, net):
    """The nets of a module whose values depend on a net"""
    if not hasattr(view, "readers"):
        view.readers = defaultdict(list)
        for output, (kind, name, pin) in view.driver.items():
            if kind != "cell" or SEQUENTIAL.match(view.cell[name][0]):
                continue
            cell_type, connections = view.cell[name]
            for input_pin, expression in connections.items():
                if not view.driver_pin_is_output(cell_type, input_pin):
                    view.readers[bits(view.module, expression)[0]].append(output)
    readers = view.readers
    reached = {net}
    stack = [net]
    while stack:
        for output in readers[stack.pop()]:
            if output not in reached:
                reached.add(output)
                stack.append(output)
    return reached


def evaluate_with(view, leaf_value, key, value, reached):
    """The values of the endpoints that a replaced leaf reaches"""
    saved = view.memo
    view.memo = {net: known for net, known in saved.items() if net not in reached}
    try:
        return {endpoint: view.value(net, lambda leaf: value if leaf == key else leaf_value(leaf))
                for endpoint, net in view.endpoints.items() if net in reached}
    finally:
        view.memo = saved


def find_substitution(name, old, new, leaf_value, changed, aliases):
    """A register output or input of the frozen module that, read through a new net, gives every new function"""
    reverse = {kept: register for register, kept in aliases.items()}
    if {(reverse.get(instance, instance), pin) for instance, pin in new.endpoints} - set(old.endpoints):
        return None
    target = {key: new.value(net, leaf_value) for key, net in new.endpoints.items()}
    changed_old = [(reverse.get(instance, instance), pin) for instance, pin in changed]
    for key in changed_old:
        old.value(old.endpoints[key], leaf_value)
    supports = set()
    for key in changed_old:
        supports |= {net for net in cone_leaves(old, old.endpoints[key])}
    # Only a net with a function that the frozen module lacks can stand in
    known = {old.value(net, leaf_value) for net in old.driver}
    candidates = []
    for net in new.driver:
        source = new.driver[net]
        if source[0] == "cell" and SEQUENTIAL.match(new.cell[source[1]][0]):
            continue
        value = new.value(net, leaf_value)
        if value not in known and value ^ MASK not in known:
            candidates.append((net, value))
    for leaf_net in sorted(supports):
        key = old.driver[leaf_net]
        leaf = old.value(leaf_net, leaf_value)
        close = []
        for net, value in candidates:
            for inverted in (False, True):
                if inverted:
                    value ^= MASK
                differ = bin(value ^ leaf).count("1")
                if 0 < differ < PATTERNS // 4:
                    close.append((differ, net, inverted, value))
        reached = fanout(old, leaf_net)
        if any(old.endpoints[key_changed] not in reached for key_changed in changed_old):
            continue
        for differ, net, inverted, value in sorted(close)[:20]:
            values = evaluate_with(old, leaf_value, key, value, reached)
            if all(values[endpoint] == target[(aliases.get(endpoint[0], endpoint[0]), endpoint[1])]
                   for endpoint in values):
                print(f"cones: {name}: {leaf_net} read through {'the inverse of ' if inverted else ''}new net {net}"
                      " gives every new function")
                return leaf_net, net, inverted
    return None


def cone_leaves(view, net, seen=None):
    """The leaf nets that a net depends on"""
    if seen is None:
        seen = set()
    if net in seen or net.startswith("const:"):
        return set()
    seen.add(net)
    source = view.driver.get(net)
    if source is None:
        return set()
    kind, name, pin = source
    if kind != "cell" or SEQUENTIAL.match(view.cell[name][0]):
        return {net}
    cell_type, connections = view.cell[name]
    leaves = set()
    for input_pin, expression in connections.items():
        if not view.driver_pin_is_output(cell_type, input_pin):
            leaves |= cone_leaves(view, bits(view.module, expression)[0], seen)
    return leaves


def loads_of(view, net):
    """The cell input pins of a module that read a net"""
    if ("port", net) in view.endpoints:
        raise SystemExit(f"cones: {view.module.name}: {net} is also an output, which the ECO does not handle")
    loads = []
    for name, (cell_type, connections) in view.cell.items():
        for pin, expression in connections.items():
            if view.driver_pin_is_output(cell_type, pin) or net not in bits(view.module, expression):
                continue
            if len(bits(view.module, expression)) != 1 or not DIRECTIONS.get(cell_type):
                raise SystemExit(f"cones: {view.module.name}: {net} reaches {name}.{pin}, which the ECO does not handle")
            loads.append((name, pin))
    return loads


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
    # Match the clock gates by the registers that they clock
    # Yosys numbers its unnamed cells in order, so a change ahead of a clock
    # gate renames it, while the gates and their registers stay the same.
    print(f"cones: {match_clock_gates(frozen, patched)} clock gates renamed to their frozen names", flush=True)
    new_views = {name: View(module, patched, DIRECTIONS) for name, module in patched.items()}
    old_views = {name: View(module, frozen, DIRECTIONS) for name, module in frozen.items()}

    # Compare the next-state functions of the changed modules
    # Both netlists see the same random values at their registers, ports and
    # submodule outputs, so an endpoint whose values differ has a new function.
    changes = []
    aliases = defaultdict(dict)
    for name in sorted(patched):
        if frozen[name].text == patched[name].text:
            continue
        print(f"cones: module {name} differs in text", flush=True)
        old = old_views[name]
        new = new_views[name]
        aliases[name] = renamed_registers(old, new, random_leaves(name))
        for register, kept in aliases[name].items():
            print(f"cones: {name}: register {register} is named {kept} in the patched synthesis")
        leaf_value = with_aliases(random_leaves(name), aliases[name])
        old.memo = {}
        new.memo = {}
        reverse = {kept: register for register, kept in aliases[name].items()}
        for key, net in sorted(new.endpoints.items()):
            instance, pin = key
            instance = reverse.get(instance, instance)
            old_net = old.endpoints.get((instance, pin))
            new_value = new.value(net, leaf_value)
            if old_net is not None and old.value(old_net, leaf_value) == new_value:
                continue
            if instance != "port" and new.cell[key[0]][0] in patched:
                print(f"cones: {name}: connection {instance}.{pin} is new or changed, followed through the hierarchy")
                continue
            if instance == "port":
                raise SystemExit(f"cones: {name}: output {pin} changed, which the ECO does not handle")
            changes.append((name, instance, pin, net))
            print(f"cones: {name}: {instance}/{pin} has a new function")
        for key in old.endpoints:
            if key[0] in aliases[name]:
                continue
            if key not in new.endpoints:
                raise SystemExit(f"cones: {name}: endpoint {key} was removed, which the ECO does not handle")
    if not changes:
        raise SystemExit("cones: no register, clock gate or macro input has a new function")

    # Look for one net to read in place of a register output or an input
    # A change that only widens or narrows a condition is then a few new
    # cells and the loads of that net moved to them, instead of a copy of
    # every cone that the condition reaches.
    substitutions = {}
    for name in sorted({change[0] for change in changes}):
        keys = [(instance, pin) for module_name, instance, pin, net in changes if module_name == name]
        found = find_substitution(name, old_views[name], new_views[name], with_aliases(random_leaves(name), aliases[name]), keys, aliases[name])
        if found:
            substitutions[name] = found
    changes = [change for change in changes if change[0] not in substitutions]
    for name, (leaf_net, net, inverted) in sorted(substitutions.items()):
        changes.append((name, None, None, net))

    renamed = {}
    for module_name, pairs in aliases.items():
        prefix = paths[module_name][0]
        prefix = prefix + "/" if prefix else ""
        renamed.update({prefix + kept: prefix + register for register, kept in pairs.items()})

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
        leaf_value = with_aliases(random_leaves(module_name), aliases[module_name])
        prefix = paths[module_name][0]
        prefix = prefix + "/" if prefix else ""
        existing = {}
        moved = fanout(old, substitutions[module_name][0]) if module_name in substitutions else set()
        for old_net, source in old.driver.items():
            if old_net in moved and old_net != substitutions[module_name][0]:
                continue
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
        if instance is None:
            leaf_net, net, inverted = substitutions[module_name]
            loads = loads_of(old, leaf_net)
            print(f"cones: {prefix}{leaf_net} read through {net} at {len(loads)} pins, {len(cells)} cells in its cone")
            target = prefix + "eco" + net
            if inverted:
                target = prefix + "eco" + net + "_inverse"
                # The cell takes a name of its own, since SPEF readers take a net's node
                # named like a cell for a pin of that cell.
                inverter = prefix + "eco" + net + "_inverter"
                lines.append(f"eco_cell {tcl_word(inverter)} {INVERTER} {{A {tcl_word(prefix + 'eco' + net)} Y {tcl_word(target)}}}")
                total += 1
            for load, load_pin in loads:
                if prefix + load not in placed:
                    raise SystemExit(f"cones: load {prefix}{load} is not in the frozen final netlist")
                lines.append(f"eco_substitute {tcl_word(prefix + load)} {load_pin} {tcl_word(target)}")
        else:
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
                if leaf[0] == "pin":
                    leaf = ("pin", renamed.get(leaf[1], leaf[1]), leaf[2])
                if leaf[0] == "pin" and leaf[1] not in placed:
                    raise SystemExit(f"cones: leaf {leaf[1]} is not in the frozen final netlist")
                lines.append(f"eco_leaf {tcl_word(prefix + 'eco' + bit)} {' '.join(tcl_word(part) for part in leaf)}")
            lines.append(f"eco_cell {tcl_word(prefix + 'eco' + cell)} {cell_type} {{{' '.join(pins)}}}")
        lines.append("")
    open(arguments.out, "w").write("\n".join(lines))
    print(f"cones: {len(changes)} endpoints, {total} cells copied, written to {arguments.out}")


if __name__ == "__main__":
    sys.exit(main())
