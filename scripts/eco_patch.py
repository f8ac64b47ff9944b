#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesised one.

No tool computes a functional patch, so we find it by simulation. Both flat
netlists are simulated from the same random register, port and macro values;
a register, clock-gate enable, macro input or output port whose signature
differs between the two, or that the routed netlist lacks, is a changed sink.
The fan-in cone of each changed sink is copied from the new netlist until it
reaches a net that the routed netlist already has (equal signature, or its
complement behind a new inverter). Gates of the routed netlist that then feed
nothing are listed for removal. Signatures are only evidence: the patched
netlist is simulated again with another seed here, and the equivalence proof
of sign-off decides.

Writes a Tcl file of edits that flow/scripts/patch.tcl applies, and a report.
"""

import argparse
import fnmatch
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

BLOCKS = 32
BLOCK_BITS = 2048
WIDTH = BLOCKS * BLOCK_BITS
MASK = (1 << WIDTH) - 1
DIODES = ("sg13g2_antennanp",)


# Liberty

def liberty_groups(text, keyword):
    """Yields (name, body) of each group with this keyword, by brace matching."""
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]
        position = index


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as stream:
            text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
        widths = {name: int(re.search(r"bit_width\s*:\s*(\d+)", body).group(1))
                  for name, body in liberty_groups(text, "type")}
        for name, body in liberty_groups(text, "cell"):
            inputs, outputs, functions = [], [], {}
            for kind in ("pin", "bus"):
                for pin, pin_body in liberty_groups(body, kind):
                    direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                    if not direction:
                        continue
                    names = [pin]
                    if kind == "bus":
                        bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", pin_body).group(1)
                        names = [f"{pin}[{bit}]" for bit in range(widths[bus_type])]
                    if direction.group(1) == "output":
                        outputs.extend(names)
                        function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                        if function and kind == "pin":
                            functions[pin] = function.group(1)
                    elif direction.group(1) == "input":
                        inputs.extend(names)
            if "clock_gating_integrated_cell" in body:
                kind = "gate"
            elif re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body):
                kind = "register"
            elif outputs and all(pin in functions for pin in outputs):
                kind = "logic"
            elif not outputs:
                kind = "sink"
            else:
                kind = "macro"
            cells[name] = {"kind": kind, "inputs": inputs, "outputs": outputs,
                           "functions": {pin: compile_function(f) for pin, f in functions.items()}
                           if kind == "logic" else {}}
    return cells


def compile_function(text):
    """Liberty function (!, *, +, ^, parentheses, 0, 1) as a Python lambda on ints."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()01']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def expression():
        left = term()
        while peek() in ("+", "^"):
            operator = "|" if take() == "+" else "^"
            left = f"({left} {operator} {term()})"
        return left

    def term():
        left = factor()
        while peek() not in (None, "+", "^", ")"):
            if peek() == "*":
                take()
            left = f"({left} & {factor()})"
        return left

    def factor():
        token = take()
        if token == "!":
            value = f"(~{factor()} & M)"
        elif token == "(":
            value = expression()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(~{value} & M)"
        return value

    source = expression()
    return eval(f"lambda v, M: {source}")


# Verilog netlists as OpenROAD writes them

def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token.strip()


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("endmodule", ";")
    ports = {}
    instances = {}
    aliases = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("module"):
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            if kind == "wire":
                continue
            names = [net_name(name) for name in re.split(r",(?![^\[]*\])", declaration.group(5)) if name.strip()]
            for name in names:
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = kind
                else:
                    ports[name] = kind
            continue
        assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assign:
            aliases.append((net_name(assign.group(1)), net_name(assign.group(2))))
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise SystemExit(f"eco_patch: unparsed statement in {path}: {statement[:120]}")
        master, name, body = instance.group(1), net_name(instance.group(2)), instance.group(3)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)", body):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [net_name(bit) for bit in re.findall(r"\\\S+\s|[^\s,{}]+", value[1:-1])]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net_name(value)
        instances[name] = (master, pins)
    return ports, instances, aliases


class Netlist:
    def __init__(self, path, cells, label):
        self.label = label
        self.ports, self.instances, aliases = read_netlist(path)
        self.cells = cells
        self.alias = {}
        for left, right in aliases:
            self.alias[left] = right
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise SystemExit(f"eco_patch: {label}: no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                if pin in cell["outputs"]:
                    if net in self.driver:
                        raise SystemExit(f"eco_patch: {label}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif pin in cell["inputs"]:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads[self.resolve(port)].append(("", port))

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def kind(self, instance):
        return self.cells[self.instances[instance][0]]["kind"]

    def registers(self):
        """Each register by its name without the cell type that synthesis appends."""
        return {register_name(name): name for name in self.instances if self.kind(name) == "register"}


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+$", "", instance)


# Random values of the leaves

class Leaves:
    def __init__(self, seed):
        self.seed = seed
        self.values = {}

    def value(self, key):
        if key not in self.values:
            generator = random.Random(f"{self.seed}:{key}")
            value = 0
            for block in range(BLOCKS):
                bits = generator.getrandbits(BLOCK_BITS)
                shape = generator.randrange(7) if block else 0
                for _ in range([0, 1, 1, 2, 2, 4, 4][shape]):
                    other = generator.getrandbits(BLOCK_BITS)
                    bits = bits & other if shape % 2 else bits | other
                value |= bits << (block * BLOCK_BITS)
            self.values[key] = value
        return self.values[key]


def simulate(netlist, leaves):
    """Signature of every net driven by a port, a register, a macro or logic."""
    values = {"1'b0": 0, "1'b1": MASK}
    clock_nets = set()

    def leaf_value(net):
        instance, pin = netlist.driver[net]
        if instance == "":
            return leaves.value("port:" + pin)
        master, pins = netlist.instances[instance]
        kind = netlist.kind(instance)
        if kind == "register":
            value = leaves.value("register:" + register_name(instance))
            return ~value & MASK if pin == "Q_N" else value
        if kind == "gate":
            clock_nets.add(net)
            return leaves.value("gate:" + instance)
        return leaves.value(f"macro:{instance}/{pin}")

    def evaluate(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            if net not in netlist.driver:
                values[net] = 0
                stack.pop()
                continue
            instance, pin = netlist.driver[net]
            if instance == "" or netlist.kind(instance) != "logic":
                values[net] = leaf_value(net)
                stack.pop()
                continue
            master, pins = netlist.instances[instance]
            cell = netlist.cells[master]
            missing = [pins[name] for name in cell["inputs"] if name in pins and pins[name] not in values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: (values[pins[name]] if name in pins else 0) for name in cell["inputs"]}
            for output in cell["outputs"]:
                if output in pins:
                    values[pins[output]] = cell["functions"][output](inputs, MASK)
            stack.pop()

    for net in list(netlist.driver) + list(netlist.loads):
        evaluate(net)
    return values, clock_nets


def leaf_key(netlist, net):
    instance, pin = netlist.driver[net]
    if instance == "":
        return "port:" + pin
    kind = netlist.kind(instance)
    if kind == "register":
        return "register:" + register_name(instance)
    if kind == "gate":
        return "gate:" + instance
    return f"macro:{instance}/{pin}"


def supports(netlist, index):
    """Leaves that each net's logic reads, as a bit mask over the shared index."""
    masks = {}
    for start in list(netlist.driver):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in masks:
                stack.pop()
                continue
            instance, pin = netlist.driver.get(net, ("", ""))
            if net not in netlist.driver or net.startswith("1'b"):
                masks[net] = 0
                stack.pop()
                continue
            if instance == "" or netlist.kind(instance) != "logic":
                key = leaf_key(netlist, net)
                masks[net] = 1 << index.setdefault(key, len(index))
                stack.pop()
                continue
            master, pins = netlist.instances[instance]
            inputs = [pins[name] for name in netlist.cells[master]["inputs"] if name in pins]
            missing = [name for name in inputs if name not in masks]
            if missing:
                stack.extend(missing)
                continue
            mask = 0
            for name in inputs:
                mask |= masks[name]
            for output in netlist.cells[master]["outputs"]:
                if output in pins:
                    masks[pins[output]] = mask
            stack.pop()
    return masks


def clock_network(netlist, roots):
    """Nets reached from the roots through buffers, inverters and clock gates."""
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance == "":
                continue
            master, pins = netlist.instances[instance]
            kind = netlist.kind(instance)
            if kind == "gate" and pin == "CLK" or kind == "logic" and len(netlist.cells[master]["inputs"]) == 1:
                stack.extend(pins[output] for output in netlist.cells[master]["outputs"] if output in pins)
    return seen


# Sinks

def sinks(netlist, registers):
    """(key, net) of every register data and reset pin, gate enable, macro input and output port."""
    result = {}
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.kind(name)
        if kind == "register":
            for pin in ("D", "RESET_B", "SET_B"):
                if pin in pins:
                    result[f"register:{register_name(name)}:{pin}"] = pins[pin]
        elif kind == "gate":
            for pin in ("GATE", "SCE"):
                if pin in pins:
                    result[f"gate:{name}:{pin}"] = pins[pin]
        elif kind == "macro":
            for pin, net in pins.items():
                if pin in netlist.cells[master]["inputs"] and "CLK" not in pin:
                    result[f"macro:{name}:{pin}"] = net
    for port, direction in netlist.ports.items():
        if direction != "input":
            result[f"port:{port}"] = netlist.resolve(port)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--routed", required=True, help="flat netlist of the routed layout")
    parser.add_argument("--new", required=True, help="flat netlist of the resynthesised RTL")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan", nargs="*", default=["scan_en"], help="ports that scan flops' SCE take")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"], help="output ports that scan rewires")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", default="patch")
    parser.add_argument("--frozen", help="sign-off's [frozen] exceptions of the patch, as TOML")
    parser.add_argument("--target", default="pair-patch", help="make target named in the TOML's first line")
    parser.add_argument("--expect-equal", action="store_true",
                        help="only check: fail unless every sink of the routed netlist equals the new one")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    routed = Netlist(arguments.routed, cells, "routed")
    new = Netlist(arguments.new, cells, "new")
    lines = []

    def note(line):
        lines.append(line)
        print(line)

    routed_registers = routed.registers()
    new_registers = new.registers()
    added_registers = sorted(set(new_registers) - set(routed_registers))
    lost_registers = sorted(set(routed_registers) - set(new_registers))
    note(f"registers: routed {len(routed_registers)}, new {len(new_registers)}, "
         f"added {len(added_registers)}, missing from the new netlist {len(lost_registers)}")
    for register in lost_registers[:20]:
        note(f"  missing: {register}")

    leaves = Leaves(arguments.seed)
    routed_values, _ = simulate(routed, leaves)
    new_values, _ = simulate(new, leaves)
    routed_clock = clock_network(routed, [arguments.clock] + [
        pins["GCLK"] for name, (master, pins) in routed.instances.items()
        if routed.kind(name) == "gate" and "GCLK" in pins])
    new_clock = clock_network(new, [arguments.clock] + [
        pins["GCLK"] for name, (master, pins) in new.instances.items()
        if new.kind(name) == "gate" and "GCLK" in pins])

    # Nets that new registers reach
    # Such a net can't equal a net of the routed netlist unless its new
    # support is redundant, and random values seldom reach the few states
    # that tell them apart, so it is never matched.
    added_outputs = set()
    for key in added_registers:
        master, pins = new.instances[new_registers[key]]
        added_outputs.update(pins[pin] for pin in ("Q", "Q_N") if pin in pins)
    tainted = set()
    stack = list(added_outputs)
    while stack:
        net = stack.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for instance, pin in new.loads.get(net, []):
            if instance and new.kind(instance) == "logic":
                master, pins = new.instances[instance]
                stack.extend(pins[output] for output in cells[master]["outputs"] if output in pins)

    # Changed sinks
    routed_sinks = sinks(routed, routed_registers)
    new_sinks = sinks(new, new_registers)
    for key in list(new_sinks):
        if key.startswith("port:") and any(fnmatch.fnmatchcase(key[5:], pattern) for pattern in arguments.inserted):
            del new_sinks[key]
    changed = []
    for key, net in sorted(new_sinks.items()):
        if key not in routed_sinks:
            changed.append(key)
        elif net in tainted or new_values.get(net, 0) != routed_values.get(routed_sinks[key], 0):
            changed.append(key)
    added_gates = sorted(name for name in new.instances
                         if new.kind(name) == "gate" and name not in routed.instances)
    note(f"sinks: {len(new_sinks)}, changed or new {len(changed)}, new clock gates {len(added_gates)}")
    for key in changed:
        if not key.startswith("register:") or key.split(":")[1] not in added_registers:
            note(f"  changed: {key}")
    if arguments.expect_equal:
        if changed or added_gates:
            note("FAIL: the routed netlist differs from the new one")
            sys.exit(1)
        note(f"PASS: {len(new_sinks)} sinks equal")
        sys.exit(0)

    # Nets of the routed netlist by signature and by the leaves they read
    # Equal signatures with unequal leaves are a false match (a carry that
    # random values seldom propagate, say), so both must agree.
    index = {}
    routed_support = supports(routed, index)
    new_support = supports(new, index)
    by_value = defaultdict(list)
    for net, value in routed_values.items():
        if net in routed_clock or net not in routed.driver or net.startswith("1'b"):
            continue
        by_value[(value, routed_support.get(net, 0))].append(net)

    def fanout(net):
        return sum(1 for instance, pin in routed.loads.get(net, [])
                   if instance == "" or routed.instances[instance][0] not in DIODES)

    # Names of new cells
    # The database keeps the hierarchy of synthesis, and timing looks a name
    # up through its module instances. A new cell named inside a module
    # instance that the routed netlist lacks (u_stats/u_pair_gate/u_cell) is
    # then not found, so the path below the deepest existing one is joined.
    prefixes = set()
    for name in routed.instances:
        parts = name.split("/")
        for index in range(1, len(parts)):
            prefixes.add("/".join(parts[:index]))

    def local_name(name):
        parts = name.split("/")
        depth = 0
        for index in range(1, len(parts)):
            if "/".join(parts[:index]) in prefixes:
                depth = index
        return "/".join(parts[:depth] + ["_".join(parts[depth:])])


    def patched_key(key):
        if key.startswith("gate:"):
            kind, name, pin = key.split(":")
            return f"{kind}:{local_name(name)}:{pin}"
        return key

    def attempt(forbidden):
        # Logic that stays alive without the changed sinks
        changed_pins = set()
        for key in changed:
            if key in routed_sinks:
                changed_pins.add(key)
        alive = set()

        def keep(net):
            stack = [net]
            while stack:
                net = stack.pop()
                if net in alive:
                    continue
                alive.add(net)
                if net not in routed.driver:
                    continue
                instance, pin = routed.driver[net]
                if instance == "" or routed.kind(instance) != "logic":
                    continue
                master, pins = routed.instances[instance]
                stack.extend(pins[name] for name in cells[master]["inputs"] if name in pins)

        routed_sink_nets = {}
        for key, net in routed_sinks.items():
            routed_sink_nets[key] = net
        for key, net in routed_sinks.items():
            if key not in changed_pins:
                keep(net)
        for name, (master, pins) in routed.instances.items():
            kind = routed.kind(name)
            if kind == "register":
                for pin in ("SCD", "SCE", "CLK"):
                    if pin in pins:
                        keep(pins[pin])
            elif kind == "gate":
                keep(pins.get("CLK", ""))
            elif kind == "macro":
                for pin, net in pins.items():
                    if "CLK" in pin:
                        keep(net)

        # Cone copy
        choices = {}
        edits = []
        resolved = {}
        counter = [0]
        created_cells = []
        reused = []

        def fresh(kind):
            counter[0] += 1
            return f"{arguments.prefix}_{kind}_{counter[0]}"

        def best(candidates, name=None):
            inner = [net for net in candidates if routed.driver[net][0]]
            candidates = inner or candidates
            if name in candidates:
                return name
            living = [net for net in candidates if net in alive]
            pool = living or candidates
            return min(pool, key=lambda net: (fanout(net), net))

        def resolve(net):
            if net in resolved:
                return resolved[net]
            if net in added_outputs:
                resolved[net] = net
                return net
            if net.startswith("1'b"):
                resolved[net] = net
                return net
            value = new_values.get(net, 0)
            support = new_support.get(net, 0)
            key = (value, support)
            ties = [candidate for candidate in by_value.get(key, [])
                    if routed.driver[candidate][0] and routed.kind(routed.driver[candidate][0]) == "logic"
                    and not cells[routed.instances[routed.driver[candidate][0]][0]]["inputs"]]
            if net in tainted or net in forbidden:
                choice = None
            elif value in (0, MASK) and ties:
                choice = best(ties)
            elif key in by_value and value not in (0, MASK):
                choice = best(by_value[key], net)
            else:
                choice = None
            if choice is not None:
                resolved[net] = choice
                choices[choice] = key
                if choice not in alive:
                    reused.append(choice)
                    keep(choice)
                return choice
            complement = (~value & MASK, support)
            if net not in tainted and net not in forbidden and complement in by_value and complement[0] not in (0, MASK):
                source = best(by_value[complement])
                if source not in alive:
                    reused.append(source)
                    keep(source)
                output = fresh("net")
                name = fresh("inv")
                edits.append(("net", output))
                edits.append(("cell", name, "sg13g2_inv_1", {"A": source, "Y": output}))
                created_cells.append(name)
                resolved[net] = output
                return output
            if net not in new.driver:
                raise SystemExit(f"eco_patch: net {net} of the new netlist has no driver and no match")
            instance, pin = new.driver[net]
            if instance == "" or new.kind(instance) != "logic":
                raise SystemExit(f"eco_patch: {net} is driven by {instance or 'port'} {pin}, which the routed netlist lacks")
            master, pins = new.instances[instance]
            outputs = {}
            for output in cells[master]["outputs"]:
                if output in pins:
                    outputs[output] = fresh("net")
                    resolved[pins[output]] = outputs[output]
                    edits.append(("net", outputs[output]))
            connections = dict(outputs)
            for name in cells[master]["inputs"]:
                if name in pins:
                    connections[name] = resolve(pins[name])
            cell_name = fresh("cell")
            edits.append(("cell", cell_name, master, connections))
            created_cells.append(cell_name)
            return resolved[net]

        # New registers and clock gates first, so that cones can end on them
        for net in sorted(added_outputs):
            edits.append(("net", net))
        for name in added_gates:
            master, pins = new.instances[name]
            edits.append(("net", pins["GCLK"]))

        reconnect = []
        for key in changed:
            kind = key.split(":")[0]
            if kind == "register" and key.split(":")[1] in added_registers:
                continue
            if kind == "gate" and key.split(":")[1] in added_gates:
                continue
            net = resolve(new_sinks[key])
            if kind == "port":
                raise SystemExit(f"eco_patch: output port {key} changed; not supported")
            if key not in routed_sinks:
                raise SystemExit(f"eco_patch: sink {key} has no counterpart in the routed netlist")
            parts = key.split(":")
            if kind == "register":
                instance = routed_registers[parts[1]]
                pin = parts[2]
            else:
                instance, pin = parts[1], parts[2]
            reconnect.append((instance, pin, net))

        new_flops = []
        for key in added_registers:
            instance = new_registers[key]
            master, pins = new.instances[instance]
            connections = {pin: pins[pin] for pin in ("Q", "Q_N") if pin in pins}
            for pin in ("D", "RESET_B", "SET_B"):
                if pin in pins:
                    connections[pin] = resolve(pins[pin])
            clock = pins.get("CLK")
            if clock is None:
                raise SystemExit(f"eco_patch: new register {instance} has no CLK")
            if clock == arguments.clock:
                clock_class = "root"
            elif clock in new.driver and new.driver[clock][0] and new.kind(new.driver[clock][0]) == "gate":
                clock_class = new.driver[clock][0]
            else:
                raise SystemExit(f"eco_patch: new register {instance} is clocked by {clock}, neither the clock nor a gate")
            new_flops.append((local_name(instance), master, connections,
                          clock_class if clock_class == "root" else local_name(clock_class)))
        new_gate_edits = []
        for name in added_gates:
            master, pins = new.instances[name]
            connections = {"GCLK": pins["GCLK"]}
            for pin in ("GATE", "SCE"):
                connections[pin] = resolve(pins[pin])
            source = pins["CLK"]
            if source != arguments.clock:
                raise SystemExit(f"eco_patch: new clock gate {name} is not on the root clock")
            new_gate_edits.append((local_name(name), master, connections))

        # Routed logic that feeds nothing once the sinks are moved
        cone = set()
        stack = [routed_sinks[key] for key in changed_pins]
        while stack:
            net = stack.pop()
            if net in cone or net not in routed.driver:
                continue
            cone.add(net)
            instance, pin = routed.driver[net]
            if instance and routed.kind(instance) == "logic":
                master, pins = routed.instances[instance]
                stack.extend(pins[name] for name in cells[master]["inputs"] if name in pins)
        dead = []
        for name, (master, pins) in routed.instances.items():
            if routed.kind(name) != "logic":
                continue
            if not any(pins.get(pin) in cone for pin in cells[master]["outputs"]):
                continue
            outputs = [pins[pin] for pin in cells[master]["outputs"] if pin in pins]
            if outputs and not any(net in alive for net in outputs):
                dead.append(name)
        dead_set = set(dead)
        diodes = []
        for name, (master, pins) in routed.instances.items():
            if master in DIODES:
                net = pins.get("A") or next(iter(pins.values()), None)
                if net is not None and net not in alive and net in routed.driver and routed.driver[net][0] in dead_set:
                    diodes.append(name)

        note(f"patch: {len(created_cells)} logic cells added, {len(new_flops)} registers added, "
             f"{len(new_gate_edits)} clock gates added, {len(reconnect)} pins moved, "
             f"{len(dead)} logic cells and {len(diodes)} diodes left without load, {len(reused)} unused nets taken again")

        # Check: the patched netlist against the new one, with another seed
        patched_instances = {name: (master, dict(pins)) for name, (master, pins) in routed.instances.items()
                             if name not in dead_set and name not in diodes}
        for edit in edits:
            if edit[0] == "cell":
                patched_instances[edit[1]] = (edit[2], dict(edit[3]))
        for instance, pin, net in reconnect:
            patched_instances[instance][1][pin] = net
        for instance, master, connections, clock_class in new_flops:
            patched_instances[instance] = (master, dict(connections, CLK=arguments.clock))
        for name, master, connections in new_gate_edits:
            patched_instances[name] = (master, dict(connections, CLK=arguments.clock))
        patched = Netlist.__new__(Netlist)
        patched.label = "patched"
        patched.ports = routed.ports
        patched.instances = patched_instances
        patched.cells = cells
        patched.alias = routed.alias
        patched.driver = {}
        patched.loads = defaultdict(list)
        for name, (master, pins) in patched_instances.items():
            for pin, net in pins.items():
                if pin in cells[master]["outputs"]:
                    patched.driver[net] = (name, pin)
                elif pin in cells[master]["inputs"]:
                    patched.loads[net].append((name, pin))
        for port, direction in routed.ports.items():
            if direction == "input":
                patched.driver[port] = ("", port)
            else:
                patched.loads[routed.resolve(port)].append(("", port))
        # Where a difference starts: a net of the new netlist whose patched net
        # differs while the nets it is made of agree
        def origin(net, seen, check_values, patched_values):
            stack = [net]
            while stack:
                net = stack.pop()
                if net in seen or net not in resolved:
                    continue
                seen.add(net)
                if check_values.get(net, 0) == patched_values.get(resolved[net], 0):
                    continue
                instance, pin = new.driver.get(net, ("", ""))
                inputs = []
                if instance and new.kind(instance) == "logic":
                    master, pins = new.instances[instance]
                    inputs = [pins[name] for name in cells[master]["inputs"] if name in pins]
                bad = [name for name in inputs if name in resolved
                       and check_values.get(name, 0) != patched_values.get(resolved[name], 0)]
                if not bad:
                    return net
                stack.extend(bad)
            return None

        patched_sinks = sinks(patched, patched.registers())
        mismatches = []
        origins = set()
        for check_seed in (":check", ":again", ":third", ":fourth"):
            check = Leaves(arguments.seed + check_seed)
            patched_values, _ = simulate(patched, check)
            check_values, _ = simulate(new, check)
            failing = [key for key, net in new_sinks.items()
                       if patched_key(key) not in patched_sinks
                       or patched_values.get(patched_sinks[patched_key(key)], 0) != check_values.get(net, 0)]
            note(f"check with seed {arguments.seed}{check_seed}: {len(new_sinks) - len(failing)} of {len(new_sinks)} sinks equal")
            for key in failing[:10]:
                note(f"  differs: {key}")
            seen = set()
            for key in failing:
                start = origin(new_sinks[key], seen, check_values, patched_values)
                if start is not None:
                    origins.add(start)
            mismatches.extend(key for key in failing if key not in mismatches)


        # Nets equal to each chosen one, which the patch stage may take instead
        # where it finds one nearer with room for another load
        equivalents = {}
        for choice, key in choices.items():
            others = sorted(candidate for candidate in by_value.get(key, [])
                            if candidate in alive and routed.driver[candidate][0])
            if len(others) > 1 and choice in others:
                equivalents[choice] = others
        return {"equivalents": equivalents, "edits": edits, "reconnect": reconnect, "new_gate_edits": new_gate_edits,
                "new_flops": new_flops, "dead": dead, "diodes": diodes, "mismatches": mismatches,
                "origins": origins, "lines": list(lines)}

    forbidden = set()
    for round_index in range(12):
        lines_before = len(lines)
        result = attempt(forbidden)
        if not result["mismatches"]:
            break
        missed = [key for key in result["mismatches"] if key not in changed]
        if not result["origins"] - forbidden and not missed:
            break
        forbidden |= result["origins"]
        changed.extend(missed)
        note(f"round {round_index + 1}: {len(result['origins'])} false matches, copied instead: "
             + " ".join(sorted(result["origins"])[:6]))
    edits, reconnect = result["edits"], result["reconnect"]
    new_gate_edits, new_flops = result["new_gate_edits"], result["new_flops"]
    dead, diodes, mismatches = result["dead"], result["diodes"], result["mismatches"]
    equivalents = result["equivalents"]

    with open(arguments.tcl, "w") as stream:
        stream.write("# Generated by scripts/eco_patch.py; applied by flow/scripts/patch.tcl. Do not edit.\n")
        for edit in edits:
            if edit[0] == "net":
                stream.write(f"patch_net {{{edit[1]}}}\n")
            else:
                pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(edit[3].items()))
                stream.write(f"patch_cell {{{edit[1]}}} {edit[2]} {{{pins}}}\n")
        for instance, pin, net in reconnect:
            stream.write(f"patch_connect {{{instance}}} {pin} {{{net}}}\n")
        for name, master, connections in new_gate_edits:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            stream.write(f"patch_gate {{{name}}} {master} {{{pins}}}\n")
        for instance, master, connections, clock_class in new_flops:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            stream.write(f"patch_register {{{instance}}} {master} {{{pins}}} {{{clock_class}}}\n")
        for net, others in sorted(equivalents.items()):
            stream.write(f"patch_equivalent {{{net}}} {{" + " ".join(f"{{{other}}}" for other in others) + "}\n")
        for name in dead:
            stream.write(f"patch_remove {{{name}}}\n")
        for name in diodes:
            stream.write(f"patch_remove {{{name}}}\n")
    if arguments.frozen:
        with open(arguments.frozen, "w") as stream:
            stream.write(f"# Generated by scripts/eco_patch.py (make {arguments.target}) and compared with the build's copy. Do not edit.\n")
            stream.write("[frozen]\nexcept = [\n")
            stream.write("  # gates that fed only the logic that the patch replaces\n")
            for name in sorted(dead) + sorted(diodes):
                stream.write(f'  "{name}",\n')
            stream.write("  # new registers, on leaves of the existing clock tree\n")
            for instance, master, connections, clock_class in sorted(new_flops):
                stream.write(f'  "{instance}",\n')
            stream.write("  # new clock gates and the clock buffers below them\n")
            for name, master, connections in sorted(new_gate_edits):
                stream.write(f'  "{name}*",\n')
            stream.write("]\n")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if mismatches:
        sys.exit(1)


if __name__ == "__main__":
    main()
