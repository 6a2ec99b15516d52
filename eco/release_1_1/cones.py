#!/usr/bin/env python3
"""Find the registers whose logic a functional change moves, and write their
fan-in cones from the new netlist as a Tcl patch for the routed database."""

import argparse
import hashlib
import re
import sys

PATTERN_BITS = 4096
MASK = (1 << PATTERN_BITS) - 1


# Liberty
def read_liberty(paths):
    """Returns {cell: {"inputs": [...], "outputs": {pin: function or None},
    "sequential": bool, "clocks": set}}."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "sequential": False, "clocks": set()}
            if re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank|memory)\s*\(|clock_gating_integrated_cell", body):
                cell["sequential"] = True
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                direction = direction.group(1) if direction else "input"
                if direction == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
                else:
                    cell["inputs"].append(pin.group(1))
                    if re.search(r"\bclock\s*:\s*true", pin_body):
                        cell["clocks"].add(pin.group(1))
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = block_at(body, bus.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", bus_body)
                width = bus_width(text, bus_body)
                for bit in range(width):
                    pin_name = f"{bus.group(1)}[{bit}]"
                    if direction and direction.group(1) == "output":
                        cell["outputs"][pin_name] = None
                    else:
                        cell["inputs"].append(pin_name)
            cells.setdefault(name, cell)
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced Liberty group")


def bus_width(text, bus_body):
    bus_type = re.search(r"\bbus_type\s*:\s*\"?(\w+)", bus_body)
    if not bus_type:
        raise ValueError("bus without bus_type")
    type_match = re.search(r"\btype\s*\(\s*\"?" + re.escape(bus_type.group(1)) + r"\"?\s*\)\s*\{", text)
    width = re.search(r"\bbit_width\s*:\s*(\d+)", block_at(text, type_match.end() - 1))
    return int(width.group(1))


# Liberty functions, as Python expressions on pattern words
def compile_function(function):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'&*+|^()]|[01]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(MASK ^ {primary()})"
        elif token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(f"bad function {function}")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def term():
        value = primary()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("&", "*"):
                take()
            value = f"({value} & {primary()})"
        return value

    def xor_term():
        value = term()
        while peek() == "^":
            take()
            value = f"({value} ^ {term()})"
        return value

    def expression():
        value = xor_term()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {xor_term()})"
        return value

    result = expression()
    if position != len(tokens):
        raise ValueError(f"bad function {function}")
    return eval("lambda v, MASK=MASK: " + result)


# Netlists
def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"


def read_netlist(path, library):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise ValueError(f"{path}: no module")
    body = module.group(3)
    ports = {}
    for match in re.finditer(r"\b(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body):
        names = [unescape(name) for name in match.group(5).split(",")]
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
    instances = {}
    instance_pattern = re.compile(r"(\w+)\s+(" + IDENTIFIER + r")\s*\((.*?)\)\s*;", re.S)
    for match in instance_pattern.finditer(body):
        master = match.group(1)
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        if master not in library:
            raise ValueError(f"{path}: cell {master} of {match.group(2).strip()} is not in the Liberty views")
        pins = {}
        for pin in re.finditer(r"\.(\w+(?:\[\d+\])?)\s*\(\s*(" + IDENTIFIER + r"(?:\s*\[\s*\d+\s*\])?)?\s*\)", match.group(3)):
            if pin.group(2):
                net = pin.group(2).strip()
                bit = re.match(r"^(.*?)\s*\[\s*(\d+)\s*\]$", net)
                if bit and not net.startswith("\\"):
                    net = f"{bit.group(1)}[{bit.group(2)}]"
                pins[pin.group(1)] = unescape(net) if net.startswith("\\") else net
        instances[unescape(match.group(2))] = (master, pins)
    return ports, instances


SYNTHESIZED = re.compile(r"^_\d+_$")


class Design:
    def __init__(self, path, library):
        self.ports, self.instances = read_netlist(path, library)
        self.library = library
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in library[master]["outputs"]:
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)

    def is_anchor(self, name):
        master = self.instances[name][0]
        cell = self.library[master]
        if cell["sequential"] or not SYNTHESIZED.match(name):
            return True
        return any(function is None for function in cell["outputs"].values())

    def leaf_key(self, net):
        """Name of a cone leaf, or None where the net is driven by logic."""
        if net in self.driver:
            name, pin = self.driver[net]
            master = self.instances[name][0]
            if master in ("sg13g2_tielo", "sg13g2_tiehi"):
                return ("constant", master == "sg13g2_tiehi")
            if self.is_anchor(name):
                return ("pin", name, pin)
            return None
        if self.ports.get(net) == "input":
            return ("port", net)
        return ("undriven", net)


def leaf_value(key):
    if key[0] == "constant":
        return MASK if key[1] else 0
    if key[0] == "undriven":
        return 0
    digest = hashlib.shake_256(repr(key).encode()).digest(PATTERN_BITS // 8)
    return int.from_bytes(digest, "little")


class Simulator:
    def __init__(self, design, functions):
        self.design = design
        self.functions = functions
        self.values = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.design.leaf_key(current)
            if key is not None:
                self.values[current] = leaf_value(key)
                stack.pop()
                continue
            name, pin = self.design.driver[current]
            master, pins = self.design.instances[name]
            missing = [pins[p] for p in self.design.library[master]["inputs"]
                       if p in pins and pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {}
            for p in self.design.library[master]["inputs"]:
                inputs[p] = self.values[pins[p]] if p in pins else 0
            self.values[current] = self.functions[(master, pin)](inputs) & MASK
            stack.pop()
        return self.values[net]


def cone(design, net, gates):
    stack = [net]
    while stack:
        current = stack.pop()
        if design.leaf_key(current) is not None:
            continue
        name, _ = design.driver[current]
        if name in gates:
            continue
        gates.add(name)
        master, pins = design.instances[name]
        for p in design.library[master]["inputs"]:
            if p in pins:
                stack.append(pins[p])


def tcl_word(text):
    return "{" + text + "}"


def verilog_name(name):
    return name if re.match(r"^[A-Za-z_][\w$]*$", name) else "\\" + name + " "


def write_netlist(old_path, path, old, new, gates, changed, internal, prefix):
    """The old netlist with the cones added and the changed inputs moved onto
    them; the old logic stays in place, dead."""
    ties = []

    def source(net):
        if net in internal:
            return internal[net]
        key = new.leaf_key(net)
        if key[0] == "pin":
            old_net = old.instances[key[1]][1].get(key[2])
            if old_net is None:
                sys.exit(f"{key[1]}/{key[2]} is open in {old_path}")
            return old_net
        if key[0] == "port":
            return net
        if key[0] == "constant":
            tie = f"{prefix}tie_net_{int(key[1])}"
            if (tie, key[1]) not in ties:
                ties.append((tie, key[1]))
            return tie
        sys.exit(f"cone input {net} is undriven")

    text = open(old_path).read()
    end = text.rindex("endmodule")
    body = text[:end]
    targets = {}
    for name, pin in changed:
        net = new.instances[name][1].get(pin)
        targets.setdefault(name, {})[pin] = net
    for name, pins in targets.items():
        escaped = re.escape(verilog_name(name).rstrip()) + r"\s*\("
        match = re.search(r"\b\w+\s+" + escaped, body) if not name.startswith("\\") else None
        match = match or re.search(r"\w+\s+" + escaped, body)
        if not match:
            sys.exit(f"{name} is not in {old_path}")
        close = body.index(";", match.end())
        instance = body[match.start():close]
        for pin, net in pins.items():
            driver = source(net) if net is not None else None
            connection = f".{pin}({verilog_name(driver)})" if driver else f".{pin}()"
            instance, count = re.subn(r"\." + pin + r"\s*\([^()]*(?:\[[^\]]*\][^()]*)?\)", connection, instance)
            if count != 1:
                sys.exit(f"{name} has no pin {pin} in {old_path}")
        body = body[:match.start()] + instance + body[close:]
    # Wires go ahead of every instance, since a first use declares a net.
    first_wire = re.search(r"^\s*wire\b", body, re.M)
    if not first_wire:
        sys.exit(f"no wire declaration in {old_path}")
    for gate in gates:
        for net in new.instances[gate][1].values():
            source(net)
    wires = set(internal.values()) | {tie for tie, _ in ties}
    declarations = "".join(f"  wire {verilog_name(net)};\n" for net in sorted(wires))
    body = body[:first_wire.start()] + "\n" + declarations + body[first_wire.start():]
    lines = [body]
    for gate in sorted(gates):
        master, pins = new.instances[gate]
        connections = ", ".join(f".{pin}({verilog_name(source(net))})" for pin, net in sorted(pins.items()))
        lines.append(f"  {master} {verilog_name(prefix + gate.strip('_'))} ({connections});\n")
    for index, (tie, high) in enumerate(ties, 1):
        master, pin = ("sg13g2_tiehi", "L_HI") if high else ("sg13g2_tielo", "L_LO")
        lines.append(f"  {master} {prefix}tie_{index} (.{pin}({tie}));\n")
    lines.append(text[end:])
    open(path, "w").write("".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--old", required=True, help="netlist that the routed database was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True, help="patch for the database")
    parser.add_argument("--report", required=True)
    parser.add_argument("--points", help="register inputs known to differ, one 'INSTANCE PIN' a line")
    parser.add_argument("--netlist", help="the old netlist with the cones copied in, for an equivalence check")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    functions = {}
    for master, cell in library.items():
        for pin, function in cell["outputs"].items():
            if function is not None and not cell["sequential"]:
                functions[(master, pin)] = compile_function(function)

    old = Design(arguments.old, library)
    new = Design(arguments.new, library)
    old_anchors = {name for name in old.instances if old.is_anchor(name)}
    new_anchors = {name for name in new.instances if new.is_anchor(name)}
    if old_anchors != new_anchors:
        added = sorted(new_anchors - old_anchors)
        removed = sorted(old_anchors - new_anchors)
        sys.exit(f"registers, macros, pads or named cells differ: added {added[:10]}, removed {removed[:10]}")

    # Anchor inputs whose function moved
    old_simulator = Simulator(old, functions)
    new_simulator = Simulator(new, functions)
    changed = []
    compared = 0
    for name in sorted(new_anchors):
        master, new_pins = new.instances[name]
        old_master, old_pins = old.instances[name]
        if set(library[master]["inputs"]) != set(library[old_master]["inputs"]):
            sys.exit(f"{name} is a {old_master} in the old netlist and a {master} in the new one")
        for pin in library[master]["inputs"]:
            if pin in library[master]["clocks"]:
                continue
            new_net = new_pins.get(pin)
            old_net = old_pins.get(pin)
            if (new_net is None) != (old_net is None):
                changed.append((name, pin))
                continue
            if new_net is None:
                continue
            compared += 1
            if new_simulator.value(new_net) != old_simulator.value(old_net):
                changed.append((name, pin))

    # Inputs that the equivalence check found, which random patterns can miss
    # where they differ only under a rare condition
    simulated = len(changed)
    if arguments.points:
        for line in open(arguments.points):
            if not line.strip():
                continue
            name, pin = line.split()
            if name not in new_anchors or pin not in library[new.instances[name][0]]["inputs"]:
                sys.exit(f"point {name} {pin} is no register input of the new netlist")
            if (name, pin) not in changed:
                changed.append((name, pin))

    # Cones of the changed inputs in the new netlist
    gates = set()
    for name, pin in changed:
        net = new.instances[name][1].get(pin)
        if net is not None:
            cone(new, net, gates)

    internal = {}
    for gate in gates:
        for pin, net in new.instances[gate][1].items():
            if pin in library[new.instances[gate][0]]["outputs"]:
                internal[net] = arguments.prefix + "net" + re.sub(r"\W", "_", net).strip("_")

    def reference(net):
        if net in internal:
            return ["net", internal[net]]
        key = new.leaf_key(net)
        if key[0] == "pin":
            return ["pin", key[1], key[2]]
        if key[0] == "port":
            return ["port", key[1]]
        if key[0] == "constant":
            return ["constant", "1" if key[1] else "0"]
        raise ValueError(f"cone input {net} is undriven")

    with open(arguments.tcl, "w") as out:
        out.write("# Generated by eco/cones.py from the two netlists; do not edit\n")
        out.write("set eco_cells {\n")
        for gate in sorted(gates):
            master, pins = new.instances[gate]
            links = []
            for pin, net in sorted(pins.items()):
                links.append("{" + " ".join([pin] + [tcl_word(word) for word in reference(net)]) + "}")
            out.write(f"  {{{tcl_word(arguments.prefix + gate.strip('_'))} {master} {{{' '.join(links)}}}}}\n")
        out.write("}\n")
        out.write("set eco_targets {\n")
        for name, pin in changed:
            net = new.instances[name][1].get(pin)
            target = reference(net) if net is not None else ["none"]
            out.write(f"  {{{tcl_word(name)} {pin} {{{' '.join(tcl_word(word) for word in target)}}}}}\n")
        out.write("}\n")

    if arguments.netlist:
        write_netlist(arguments.old, arguments.netlist, old, new, gates, changed, internal, arguments.prefix)

    masters = {}
    for gate in gates:
        masters[new.instances[gate][0]] = masters.get(new.instances[gate][0], 0) + 1
    with open(arguments.report, "w") as out:
        out.write(f"anchor inputs compared: {compared} ({PATTERN_BITS} random patterns)\n")
        out.write(f"changed anchor inputs: {len(changed)} ({simulated} found by the patterns)\n")
        for name, pin in changed:
            out.write(f"  {name}/{pin}\n")
        out.write(f"cone cells: {len(gates)}\n")
        for master in sorted(masters):
            out.write(f"  {master} {masters[master]}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
