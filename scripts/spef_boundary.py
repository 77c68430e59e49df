#!/usr/bin/env python3
# ---------------------------------------------------------------------
# spef_boundary.py
# Parasitics of the nets that cross a slice's edge, joined across it
# ---------------------------------------------------------------------
#
# Flat timing reads each slice's parasitics under the slice's instance
# path and the top's as they are. A net that crosses a slice's edge is
# then two nets to the timer, each with half of the wire: the driver's
# half is used and the other half is lost. A slice output into a top
# register was timed with the slice's output buffer driving 1 fF and no
# top wire (11.9 ps, where the top's own timing gives 8.7 ps of wire
# behind a 15 fF load), which read hold some 30 ps worse than it is.
#
# This script writes, for every such net, one network that holds both
# halves: the top's net and, for each slice pin on it, the slice's port
# net, with the slice's port node and the top's pin node made one node.
# The network is named after the top's net, the highest of the net's
# names, which is the one the timer asks for whichever level drives it. Coupling to other nets
# is taken as capacitance to ground, as the timer does without crosstalk
# analysis. The file is read after the others and replaces both halves.
#
# A slice port that no cell of the slice reads may have no net in the
# slice's parasitics; the slice's netlist (--slice-netlist) shows which.
#
# usage: spef_boundary.py [--slice-netlist V] SLICE_SPEF TOP_SPEF OUTPUT [SLICE_INSTANCE ...]

import re
import sys
from pathlib import Path

SLICE_INSTANCE = re.compile(r"^(u_slice\d+)$")


class Spef:
    """The header, the name map and selected nets of a SPEF file."""

    def __init__(self, path, keep):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = {}
        self.nets = {}
        self.units = {}
        self._read(keep)

    def resolve(self, token):
        """A node or name with its mapped prefix written out"""
        if token.startswith("*"):
            head, sep, tail = token.partition(":")
            name = self.names.get(head)
            if name is None:
                raise ValueError(f"{self.path}: unmapped name {head}")
            return name + sep + tail
        return token

    def _read(self, keep):
        section = "header"
        net = None
        with open(self.path, errors="replace") as handle:
            for raw in handle:
                line = raw.strip()
                if not line:
                    continue
                if section == "header":
                    if line.startswith("*NAME_MAP"):
                        section = "names"
                        continue
                    if line.startswith(("*PORTS", "*D_NET")):
                        section = "body"
                    else:
                        self.header.append(line)
                        for unit in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER",
                                     "*BUS_DELIMITER"):
                            if line.startswith(unit + " "):
                                self.units[unit] = line[len(unit):].strip()
                        continue
                if section == "names":
                    if line.startswith(("*PORTS", "*D_NET")):
                        section = "body"
                    else:
                        key, _, name = line.partition(" ")
                        self.names[key] = name.strip()
                        continue
                # body
                if line.startswith("*D_NET"):
                    parts = line.split()
                    net = {"name": self.resolve(parts[1]), "conn": [], "cap": [], "res": [],
                           "section": None}
                    continue
                if net is None:
                    continue
                if line.startswith("*END"):
                    if keep(net):
                        self.nets[net["name"]] = net
                    net = None
                    continue
                if line in ("*CONN", "*CAP", "*RES"):
                    net["section"] = line[1:].lower()
                    continue
                if line.startswith("*") and net["section"] == "conn" and line[:3] in ("*P ", "*I "):
                    fields = line.split()
                    net["conn"].append((fields[0], self.resolve(fields[1]), fields[2:]))
                    continue
                if net["section"] in ("cap", "res") and line[0].isdigit():
                    fields = line.split()
                    nodes = [self.resolve(field) for field in fields[1:-1]]
                    net[net["section"]].append((nodes, float(fields[-1])))


def slice_pin(node):
    """(instance, pin) where node is a slice instance's pin at the top"""
    instance, sep, pin = node.rpartition(":")
    if sep and SLICE_INSTANCE.match(instance):
        return instance, pin
    return None


def own_nodes(net, prefix=""):
    """Every node of a net's resistors and grounded capacitors"""
    nodes = set()
    for entry, _ in net["res"]:
        nodes.update(entry)
    for entry, _ in net["cap"]:
        if len(entry) == 1:
            nodes.update(entry)
    for kind, name, _ in net["conn"]:
        nodes.add(name)
    return nodes


def join(top_net, slice_nets, instances, unread=frozenset()):
    """One network of the top's net and the slice port nets on it"""
    parts = []          # (net, node renaming function, nodes of the net)
    driver_name = top_net["name"]
    conn = []
    junctions = {}

    for kind, name, rest in top_net["conn"]:
        pin = slice_pin(name)
        if pin is None:
            conn.append((kind, name, rest))
            continue
        instance, port = pin
        if instance not in instances:
            raise ValueError(f"top net {top_net['name']} reaches unknown instance {instance}")
        inner = slice_nets.get(port)
        if inner is None:
            if port not in unread:
                raise ValueError(f"slice parasitics have no net on port {port}")
            # A port that no cell of the slice reads has no wire inside:
            # the top's half is the whole net
            inner = {"name": port, "conn": [("*P", port, ["I"])], "cap": [], "res": []}
        junctions[name] = (instance, port, inner)

    merged = driver_name
    counter = [0]
    mapping = {}

    def internal(key):
        if key not in mapping:
            counter[0] += 1
            mapping[key] = f"{merged}:{counter[0]}"
        return mapping[key]

    def top_node(node):
        if node in junctions:
            return internal(("junction", node))
        if node.startswith(top_net["name"] + ":"):
            return internal(("top", node))
        return node

    def slice_node(instance, inner, node, junction):
        ports = {name for kind, name, _ in inner["conn"] if kind == "*P"}
        if node in ports:
            return internal(("junction", junction))
        if node.startswith(inner["name"] + ":") and ":" not in node[len(inner["name"]) + 1:]:
            return internal((instance, node))
        return f"{instance}/{node}"

    parts.append((top_net, top_node, own_nodes(top_net)))
    for junction, (instance, port, inner) in junctions.items():
        for kind, name, rest in inner["conn"]:
            if kind == "*I":
                conn.append(("*I", f"{instance}/{name}", rest))
        parts.append((inner, lambda node, i=instance, n=inner, j=junction: slice_node(i, n, node, j),
                      own_nodes(inner)))

    caps, resistors = [], []
    for net, rename, nodes in parts:
        for entry, value in net["cap"]:
            mine = [node for node in entry if node in nodes]
            if not mine:
                continue
            caps.append((rename(mine[0]), value))
        for (a, b), value in net["res"]:
            resistors.append((rename(a), rename(b), value))
    return merged, conn, caps, resistors


def unread_ports(netlist, ports):
    """The ports that no cell or assignment of the slice's netlist names"""
    text = Path(netlist).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    unread = set()
    for port in ports:
        pattern = r"(?<![\w$\\])\\?" + re.escape(port) + r"(?![\w\[])"
        if not re.search(pattern, text):
            unread.add(port)
    return unread


def main(argv):
    netlist = None
    if len(argv) > 2 and argv[1] == "--slice-netlist":
        netlist = argv[2]
        argv = argv[:1] + argv[3:]
    if len(argv) < 4:
        print("usage: spef_boundary.py [--slice-netlist V] SLICE_SPEF TOP_SPEF OUTPUT [SLICE_INSTANCE ...]")
        return 2
    slice_path, top_path, output = Path(argv[1]), Path(argv[2]), Path(argv[3])
    instances = set(argv[4:]) or {f"u_slice{index}" for index in range(8)}

    def top_keep(net):
        return any(slice_pin(name) for kind, name, _ in net["conn"] if kind == "*I")

    def slice_keep(net):
        return any(kind == "*P" for kind, _, _ in net["conn"])

    try:
        slice_spef = Spef(slice_path, slice_keep)
        top_spef = Spef(top_path, top_keep)
    except (OSError, ValueError) as error:
        print(f"FAIL  spef_boundary  {error}")
        return 1
    for unit in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
        if slice_spef.units.get(unit) != top_spef.units.get(unit):
            print(f"FAIL  spef_boundary  {unit} differs: slice {slice_spef.units.get(unit)}, "
                  f"top {top_spef.units.get(unit)}")
            return 1

    slice_nets = {}
    for net in slice_spef.nets.values():
        for kind, name, _ in net["conn"]:
            if kind == "*P":
                slice_nets[name] = net

    # Slice ports without parasitics are allowed only where the slice's
    # netlist shows that nothing inside reads them
    pins = set()
    for net in top_spef.nets.values():
        for kind, name, _ in net["conn"]:
            pin = slice_pin(name) if kind == "*I" else None
            if pin:
                pins.add(pin[1])
    missing = sorted(port for port in pins if port not in slice_nets)
    unread = set()
    if missing and netlist:
        try:
            unread = unread_ports(netlist, missing)
        except OSError as error:
            print(f"FAIL  spef_boundary  {error}")
            return 1

    lines = [line for line in top_spef.header]
    lines.append("")
    count = 0
    seen = set()
    for name in sorted(top_spef.nets):
        try:
            merged, conn, caps, resistors = join(top_spef.nets[name], slice_nets, instances, unread)
        except ValueError as error:
            print(f"FAIL  spef_boundary  {error}")
            return 1
        if merged in seen:
            print(f"FAIL  spef_boundary  two networks named {merged}")
            return 1
        seen.add(merged)
        total = sum(value for _, value in caps)
        lines.append(f"*D_NET {merged} {total:.6g}")
        lines.append("*CONN")
        for kind, node, rest in conn:
            lines.append(" ".join([kind, node] + list(rest)))
        lines.append("*CAP")
        for index, (node, value) in enumerate(caps, 1):
            lines.append(f"{index} {node} {value:.6g}")
        lines.append("*RES")
        for index, (a, b, value) in enumerate(resistors, 1):
            lines.append(f"{index} {a} {b} {value:.6g}")
        lines.append("*END")
        lines.append("")
        count += 1

    if count == 0:
        print(f"FAIL  spef_boundary  no net of {top_path} reaches a slice pin")
        return 1
    output.write_text("\n".join(lines) + "\n")
    print(f"spef_boundary: {count} nets joined across the slices' edges into {output}")
    if unread:
        print(f"spef_boundary: {len(unread)} slice ports read by no cell of the slice, so with no "
              f"wire inside: {', '.join(sorted(unread))}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
