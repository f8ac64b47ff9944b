#!/usr/bin/env python3
"""One SPEF of the whole core from the top's SPEF and a partition's.

Flat timing reads the top's netlist and each copy of the partition's netlist.
Read one SPEF a level (the partition's with read_spef -path), a net that
crosses a partition's edge has two parasitic networks, one on each side of
the partition's pin, and the timer joins neither to the other: the net's
driver sees only its own side, and the loads on the other side have no wire
delay. This script writes one SPEF in which each such net is one network,
joined at the partition's pin, and every other net of each copy carries the
copy's instance path.

Cells that the netlists leave out (physical-only cells with a pin, the
antenna diodes) become internal nodes of their net, with their pin's
capacitance from the Liberty file, so that their wire and load stay in the net.

Usage:
  flat_spef.py --top TOP.spef --partition PART.spef --instances u_port0 ... \
      --liberty CELLS.lib --physical sg13g2_antennanp --out FLAT.spef
  flat_spef.py --top TOP.spef --liberty CELLS.lib --out TOP_NODES.spef
The second form keeps the partitions as the top's cells (for timing with
their models) and only makes the physical-only cells nodes.

Exits 1 on any input that it does not read in full: another divider or unit
in one file, a partition port net with two ports, a section it does not know.
"""

import argparse
import re
import sys

OFFSET = 1_000_000          # name-map index of copy n starts at (n + 1) * OFFSET
NODE_BASE = 1_000_000       # new internal nodes of a merged net count from here


class SpefError(Exception):
    pass


class Spef:
    """A SPEF file as its header, name map, ports and nets, in file order."""

    def __init__(self, path):
        self.path = path
        self.header = []          # lines before *NAME_MAP
        self.units = {}           # keyword -> rest of line
        self.names = {}           # '*12' -> name
        self.ports = []           # lines of *PORTS
        self.nets = []            # [name_token, total, conn, cap, res]
        self._read()

    @classmethod
    def empty(cls, units):
        spef = cls.__new__(cls)
        spef.path, spef.header, spef.units = None, [], dict(units)
        spef.names, spef.ports, spef.nets = {}, [], []
        return spef

    def _read(self):
        section = "header"
        net = None
        part = None
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.rstrip("\n")
                if not text.strip():
                    continue
                word = text.split(None, 1)[0]
                if section == "header":
                    if word == "*NAME_MAP":
                        section = "names"
                        continue
                    if word == "*PORTS":
                        section = "ports"
                        continue
                    if word == "*D_NET":
                        section = "nets"
                    else:
                        self.header.append(text)
                        if word.startswith("*"):
                            self.units[word] = text.split(None, 1)[1] if " " in text else ""
                        continue
                if section == "names":
                    if word == "*PORTS":
                        section = "ports"
                        continue
                    if word == "*D_NET":
                        section = "nets"
                    else:
                        index, name = text.split(None, 1)
                        self.names[index] = name
                        continue
                if section == "ports":
                    if word == "*D_NET":
                        section = "nets"
                    else:
                        self.ports.append(text)
                        continue
                # nets
                if word == "*D_NET":
                    fields = text.split()
                    net = [fields[1], float(fields[2]), [], [], []]
                    self.nets.append(net)
                    part = None
                elif word == "*CONN":
                    part = 2
                elif word == "*CAP":
                    part = 3
                elif word == "*RES":
                    part = 4
                elif word == "*END":
                    net = None
                    part = None
                elif net is not None and part is not None:
                    net[part].append(text.split())
                else:
                    raise SpefError(f"{self.path} line {number}: not read: {text}")

    def resolve(self, token):
        """The name that a token stands for, through the name map."""
        return self.names.get(token, token)


def split_node(token):
    """'inst:pin' or 'net:3' as (head, tail); a port or a net alone as (token, None)."""
    # A backslash escapes a colon inside a name
    for position in range(len(token) - 1, 0, -1):
        if token[position] == ":" and token[position - 1] != "\\":
            return token[:position], token[position + 1:]
    return token, None


def escaped(name):
    """A name with its plain slashes escaped. The levels' files divide with
    '|', so a slash in them is part of a name (the flat netlists escape it);
    the timer finds a name below a copy only under the divider '/', with the
    name's own slashes escaped."""
    return re.sub(r"(?<!\\)/", r"\\/", name)


def pin_capacitance(liberty, cell, pin):
    """The capacitance of a cell's pin in the Liberty file, in pF."""
    text = open(liberty).read()
    match = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text)
    if not match:
        raise SpefError(f"{liberty}: no cell {cell}")
    rest = text[match.end():]
    pin_match = re.search(r"pin\s*\(\s*\"?%s\"?\s*\)\s*\{[^}]*?\bcapacitance\s*:\s*([0-9.eE+-]+)" % re.escape(pin), rest)
    if not pin_match:
        raise SpefError(f"{liberty}: no capacitance for {cell}/{pin}")
    return float(pin_match.group(1))


def unit_scale(units, liberty_unit_pf=1.0):
    """pF a SPEF capacitance unit stands for."""
    value, unit = units["*C_UNIT"].split()
    factor = {"PF": 1.0, "FF": 1e-3}.get(unit.upper())
    if factor is None:
        raise SpefError(f"capacitance unit {unit} not read")
    return float(value) * factor


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", help="left out: the top's file alone, its physical-only cells made nodes")
    parser.add_argument("--instances", nargs="*", default=[])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--physical", nargs="*", default=["sg13g2_antennanp"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = Spef(args.top)
    if args.partition:
        part = Spef(args.partition)
    else:
        if args.instances:
            raise SpefError("--instances without --partition")
        part = Spef.empty(top.units)
    for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT"):
        if top.units.get(key) != part.units.get(key):
            raise SpefError(f"{key} differs: {top.units.get(key)} in {args.top}, {part.units.get(key)} in {args.partition}")
    if top.units["*DIVIDER"] != "|" or top.units["*DELIMITER"] != ":":
        raise SpefError("the script reads a divider | and a delimiter : only")
    scale = unit_scale(top.units)

    # Physical-only cells: their pins become internal nodes with the pin's capacitance
    physical_cap = {}
    for cell in args.physical:
        physical_cap[cell] = pin_capacitance(args.liberty, cell, "A") / scale

    # The partition's ports and the net that carries each
    port_names = set()
    for line in part.ports:
        port_names.add(line.split()[0])
    port_net = {}             # port name -> net record
    for net in part.nets:
        found = [entry[1] for entry in net[2] if entry[0] == "*P"]
        if len(found) > 1:
            raise SpefError(f"{args.partition}: net {part.resolve(net[0])} has the ports {found}")
        if found:
            port_net[part.resolve(found[0])] = net
    port_net_tokens = {net[0]: name for name, net in port_net.items()}

    # Copies of the partition by the top's name-map token
    copy_of = {}
    for index, name in top.names.items():
        if name in args.instances:
            copy_of[index] = args.instances.index(name)
    for name in args.instances:
        if name not in top.names.values():
            raise SpefError(f"{args.top}: no instance {name}")

    # Physical-only instances of each file, by token
    def physical_insts(spef):
        found = {}
        for net in spef.nets:
            for entry in net[2]:
                if entry[0] == "*I" and entry[-1] in physical_cap:
                    found[split_node(entry[1])[0]] = entry[-1]
        return found
    top_physical = physical_insts(top)
    part_physical = physical_insts(part)

    # Merged nets: each top net that reaches a copy's pin takes that copy's
    # port net, joined at the pin. Every node that changes its name is in
    # node_map before anything is written, since a coupling capacitance can
    # name a node of a net that comes later.
    node_map = {}             # ('top', token) or (copy, token) -> new token
    merged = {}               # top net token -> list of (copy, port name)
    counters = {}

    def new_node(net_token):
        counters[net_token] = counters.get(net_token, NODE_BASE) + 1
        return f"{net_token}:{counters[net_token]}"

    def net_nodes(net, spef):
        """Tokens of a net's own internal nodes, in its capacitances and resistances."""
        own = spef.resolve(net[0])
        found = set()
        for row in net[3] + net[4]:
            for token in row[1:-1]:
                head, tail = split_node(token)
                if tail is not None and spef.resolve(head) == own:
                    found.add(token)
        return found

    for net in top.nets:
        for entry in net[2]:
            if entry[0] != "*I":
                continue
            head, pin = split_node(entry[1])
            if head in copy_of:
                copy = copy_of[head]
                node = new_node(net[0])
                node_map[("top", entry[1])] = node
                if pin not in port_net:
                    continue
                merged.setdefault(net[0], []).append((copy, pin))
                inner = port_net[pin]
                node_map[(copy, pin)] = node
                for token in net_nodes(inner, part):
                    node_map[(copy, token)] = new_node(net[0])
                for inner_entry in inner[2]:
                    if inner_entry[0] == "*I" and split_node(inner_entry[1])[0] in part_physical:
                        node_map[(copy, inner_entry[1])] = new_node(net[0])
            elif head in top_physical:
                node_map[("top", entry[1])] = new_node(net[0])

    reached = set((copy, port) for pairs in merged.values() for copy, port in pairs)

    def prefixed(copy, head):
        if head.startswith("*"):
            if head not in part.names:
                raise SpefError(f"{args.partition}: {head} is not in the name map")
            return f"*{(copy + 1) * OFFSET + int(head[1:])}"
        return f"{args.instances[copy]}/{escaped(head)}"

    # A port net of a copy that no top net reaches stays a net of the copy,
    # its port node an internal one
    for copy in range(len(args.instances)):
        for net in part.nets:
            port = port_net_tokens.get(net[0])
            if port is not None and (copy, port) in reached:
                continue
            token = prefixed(copy, net[0])
            if port is not None:
                node_map[(copy, port)] = new_node(token)
            for entry in net[2]:
                if entry[0] == "*I" and split_node(entry[1])[0] in part_physical:
                    node_map[(copy, entry[1])] = new_node(token)

    def copy_token(copy, token):
        if (copy, token) in node_map:
            return node_map[(copy, token)]
        head, tail = split_node(token)
        if tail is None and part.resolve(head) in port_names:
            raise SpefError(f"{args.partition}: port node {token} of {args.instances[copy]} is on no net")
        head = prefixed(copy, head)
        return head if tail is None else f"{head}:{tail}"

    def top_token(token):
        return node_map.get(("top", token), token)

    def write_rows(out, rows, rename, start=1):
        number = start
        for row in rows:
            out.write(" ".join([str(number)] + [rename(t) for t in row[1:-1]] + [row[-1]]) + "\n")
            number += 1
        return number

    with open(args.out, "w") as out:
        for line in top.header:
            if line.startswith("*DIVIDER"):
                line = "*DIVIDER /"
            out.write(line + "\n")
            if line.startswith("*SPEF"):
                out.write("// Generated by scripts/flat_spef.py from the top's and the partition's SPEF: one network a net\n")
        out.write("\n*NAME_MAP\n")
        for index, name in top.names.items():
            out.write(f"{index} {escaped(name)}\n")
        for copy, instance in enumerate(args.instances):
            for index, name in part.names.items():
                out.write(f"*{(copy + 1) * OFFSET + int(index[1:])} {instance}/{escaped(name)}\n")
        out.write("\n*PORTS\n")
        for line in top.ports:
            out.write(line + "\n")
        out.write("\n")

        def conn_line(entry, rename):
            return " ".join([entry[0], rename(entry[1])] + entry[2:])

        # Top nets, with the port nets of the copies that they reach
        for net in top.nets:
            parts = [(None, net)] + [(copy, port_net[port]) for copy, port in merged.get(net[0], [])]
            total = sum(item[1][1] for item in parts)
            out.write(f"*D_NET {net[0]} {total:.6g}\n*CONN\n")
            extra_caps = []
            for copy, item in parts:
                rename = top_token if copy is None else (lambda t, c=copy: copy_token(c, t))
                physical = top_physical if copy is None else part_physical
                for entry in item[2]:
                    if entry[0] == "*P" and copy is not None:
                        continue
                    head = split_node(entry[1])[0]
                    if entry[0] == "*I" and copy is None and head in copy_of:
                        continue
                    if entry[0] == "*I" and head in physical:
                        extra_caps.append((rename(entry[1]), physical_cap[physical[head]]))
                        continue
                    out.write(conn_line(entry, rename) + "\n")
            out.write("*CAP\n")
            number = 1
            for copy, item in parts:
                rename = top_token if copy is None else (lambda t, c=copy: copy_token(c, t))
                number = write_rows(out, item[3], rename, number)
            for node, cap in extra_caps:
                out.write(f"{number} {node} {cap:.6g}\n")
                number += 1
            out.write("*RES\n")
            number = 1
            for copy, item in parts:
                rename = top_token if copy is None else (lambda t, c=copy: copy_token(c, t))
                number = write_rows(out, item[4], rename, number)
            out.write("*END\n\n")

        # Nets of each copy
        for copy in range(len(args.instances)):
            rename = lambda t, c=copy: copy_token(c, t)
            for net in part.nets:
                port = port_net_tokens.get(net[0])
                if port is not None and (copy, port) in reached:
                    continue
                out.write(f"*D_NET {prefixed(copy, net[0])} {net[1]:.6g}\n*CONN\n")
                extra_caps = []
                for entry in net[2]:
                    if entry[0] == "*P":
                        continue
                    head = split_node(entry[1])[0]
                    if entry[0] == "*I" and head in part_physical:
                        extra_caps.append((rename(entry[1]), physical_cap[part_physical[head]]))
                        continue
                    out.write(conn_line(entry, rename) + "\n")
                out.write("*CAP\n")
                number = write_rows(out, net[3], rename)
                for node, cap in extra_caps:
                    out.write(f"{number} {node} {cap:.6g}\n")
                    number += 1
                out.write("*RES\n")
                write_rows(out, net[4], rename)
                out.write("*END\n\n")


if __name__ == "__main__":
    try:
        main()
    except (SpefError, OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
