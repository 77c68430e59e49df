#!/usr/bin/env python3
# ---------------------------------------------------------------------
# eco_patch.py
# Logic difference of a layout and a new netlist
# ---------------------------------------------------------------------

import argparse
import gzip
import hashlib
import heapq
import random
import re
import subprocess
import sys
from pathlib import Path

sys.setrecursionlimit(200000)

BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$")
DRIVE = re.compile(r"x(\d+p\d+|\d+|p\d+)_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d)")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d+$")
SCAN_PIN = re.compile(r"^(SE|SI|scan_in|scan_en)(\[|$)")
SCAN_PORT = re.compile(r"^scan_out\[")

# Random patterns per leaf, the time the solver may take on one
# question before its pairs count as different, the endpoints compared
# in one question, and the rewires tried in each round
WIDTH = 4096
SOLVER_TIMEOUT_MS = 20000
GROUP = 256
CHOICES = 80


class PatchError(Exception):
    pass


# =====================================================================
# Liberty
# =====================================================================

def read_liberty(paths, wanted):
    """Pins of the wanted cells: direction, clock flag, bus flag and function"""
    cells = {}
    start = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", re.M)
    pattern = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{|\{|\}|\b(direction|clock|function)\s*:\s*(\"[^\"]*\"|\w+)")
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in start.finditer(text)]
        for number, (begin, name) in enumerate(starts):
            if name in wanted:
                end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
                read_cell(text[begin:end], pattern, cells)
    return cells


def read_cell(text, pattern, cells):
    cell = None
    stack = [("library", "")]
    for match in pattern.finditer(text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip()
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, {})
            elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                cell.setdefault(name, {"direction": None, "clock": False, "bus": kind == "bus",
                                       "function": None})
        elif match.group(0) == "{":
            stack.append(("", ""))
        elif match.group(0) == "}":
            if stack:
                stack.pop()
        elif cell is not None and len(stack) == 3 and stack[2][0] in ("pin", "bus"):
            pin = cell[stack[2][1]]
            value = match.group(4).strip('"')
            if match.group(3) == "direction":
                pin["direction"] = value
            elif match.group(3) == "clock":
                pin["clock"] = value == "true"
            else:
                pin["function"] = value


def pin_info(cells, master, pin):
    return cells.get(master, {}).get(pin.split("[")[0], {})


# Boolean functions of Liberty, as a tree of ("not", x), ("and", xs),
# ("or", xs), ("xor", xs), ("pin", name) and ("const", 0 or 1)
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*&+|^()']|[01]", text)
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
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise PatchError(f"bad function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        nodes = [primary()]
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            nodes.append(primary())
        return nodes[0] if len(nodes) == 1 else ("and", nodes)

    def exclusive():
        nodes = [conjunction()]
        while peek() == "^":
            take()
            nodes.append(conjunction())
        return nodes[0] if len(nodes) == 1 else ("xor", nodes)

    def expression():
        nodes = [exclusive()]
        while peek() in ("+", "|"):
            take()
            nodes.append(exclusive())
        return nodes[0] if len(nodes) == 1 else ("or", nodes)

    tree = expression()
    if position != len(tokens):
        raise PatchError(f"bad function {text}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    parts = [evaluate(node, values, mask) for node in tree[1]]
    result = parts[0]
    for part in parts[1:]:
        if kind == "and":
            result &= part
        elif kind == "or":
            result |= part
        else:
            result ^= part
    return result


def smt(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({kind} " + " ".join(smt(node, names) for node in tree[1]) + ")"


# =====================================================================
# Netlists
# =====================================================================

def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def function_class(master):
    return DRIVE.sub("", master)


def is_boundary(master):
    return bool(BOUNDARY.match(master)) or not STANDARD_CELL.search(master)


class Netlist:
    def __init__(self, path, cells, tag):
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"^\s*module\s+(\S+?)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
        if len(modules) != 1:
            raise PatchError(f"{path}: expected one module, found {len(modules)}")
        body = modules[0][2]
        self.tag = tag
        self.cells = cells
        self.ports = {}
        self.widths = {}
        self.insts = {}
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            declared = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement)
            if declared:
                for name in declared.group(4).split(","):
                    name = clean(name)
                    if declared.group(2) is not None:
                        self.widths[name] = (int(declared.group(2)), int(declared.group(3)))
                    if declared.group(1) != "wire":
                        self.ports[name] = declared.group(1)
                continue
            if statement.startswith("assign"):
                raise PatchError(f"{path}: assign statements are not read ({statement[:60]})")
            cell = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
            if not cell:
                raise PatchError(f"{path}: can't read '{statement[:80]}'")
            master, name = cell.group(1), clean(cell.group(2))
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", cell.group(3)):
                for bit_name, bit_net in self.expand(pin, net.strip(), cells.get(master, {})):
                    pins[bit_name] = bit_net
            if master not in cells:
                if any(net is not None for net in pins.values()):
                    raise PatchError(f"{path}: no Liberty cell {master} for {name}")
                continue
            self.insts[name] = (master, pins)

        self.port_bits = {}
        for name, kind in self.ports.items():
            for bit in self.bits(name):
                self.port_bits[bit] = kind

        self.driver = {}
        self.clock_nets = set()
        for bit, kind in self.port_bits.items():
            if kind == "input":
                self.driver[bit] = ("port", bit)
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = pin_info(cells, master, pin).get("direction")
                if direction == "output":
                    if net in self.driver:
                        raise PatchError(f"{path}: {net} has two drivers")
                    self.driver[net] = ("pin", name, pin)
                elif direction == "input":
                    if pin_info(cells, master, pin).get("clock"):
                        self.clock_nets.add(net)
                elif direction != "internal":
                    raise PatchError(f"{path}: {master}/{pin} has no direction")

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expand(self, pin, net, library):
        if net == "":
            return [(pin, None)]
        if net.startswith("{"):
            parts = []
            for part in net[1:-1].split(","):
                part = clean(part)
                parts.extend(self.bits(part) if part in self.widths else [part])
        else:
            part = clean(net)
            parts = self.bits(part) if part in self.widths else [part]
        if len(parts) == 1 and not library.get(pin, {}).get("bus"):
            return [(pin, parts[0])]
        count = len(parts)
        return [(f"{pin}[{count - 1 - index}]", part) for index, part in enumerate(parts)]

    def leaf(self, net):
        """Name of the leaf that drives a net, or None for logic"""
        driver = self.driver.get(net)
        if driver is None:
            return f"undriven:{self.tag}:{net}"
        if driver[0] == "port":
            return f"port:{driver[1]}"
        master = self.insts[driver[1]][0]
        if is_boundary(master):
            return f"{driver[1]}:{driver[2]}"
        return None

    def endpoints(self):
        """Net at each functional input of a register, clock gate or
        macro, and at each output port; scan and clock pins are left out"""
        result = {}
        for inst, (master, pins) in self.insts.items():
            if not is_boundary(master):
                continue
            for pin, net in pins.items():
                info = pin_info(self.cells, master, pin)
                if info.get("direction") != "input" or info.get("clock") or SCAN_PIN.match(pin):
                    continue
                if BOUNDARY.match(master) and pin not in ("D", "ENA", "SE"):
                    continue
                result[("pin", inst, pin)] = net
        for bit, kind in self.port_bits.items():
            if kind == "output" and not SCAN_PORT.match(bit):
                result[("port", bit)] = bit
        return result


# =====================================================================
# Simulation and proof
# =====================================================================

class Functions:
    def __init__(self, cells):
        self.cells = cells
        self.trees = {}

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            text = pin_info(self.cells, master, pin).get("function")
            if text is None:
                raise PatchError(f"{master}/{pin} has no function")
            self.trees[key] = parse_function(text)
        return self.trees[key]


class Signatures:
    """Values of every net under the same random patterns at the leaves"""

    def __init__(self, netlist, functions, leaves):
        self.netlist = netlist
        self.functions = functions
        self.leaves = leaves
        self.mask = (1 << WIDTH) - 1
        self.values = {}

    def leaf_value(self, name):
        if name not in self.leaves:
            self.leaves[name] = random.getrandbits(WIDTH)
        return self.leaves[name]

    def net(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.netlist.leaf(current)
            if leaf is not None:
                self.values[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            _, inst, pin = self.netlist.driver[current]
            master, pins = self.netlist.insts[inst]
            missing = [n for p, n in pins.items() if n is not None and n not in self.values
                       and pin_info(self.netlist.cells, master, p).get("direction") == "input"]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.values[n] if n is not None else 0 for p, n in pins.items()
                      if pin_info(self.netlist.cells, master, p).get("direction") == "input"}
            self.values[current] = evaluate(self.functions.tree(master, pin), values, self.mask)
            stack.pop()
        return self.values[net]


class Shapes:
    """Hash of each net's cone with drive strength, threshold voltage,
    buffers and the order of equivalent pins taken out, so that a
    repaired copy of a cone hashes as the original"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.netlist.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                stack.pop()
                continue
            _, inst, pin = self.netlist.driver[current]
            master, pins = self.netlist.insts[inst]
            inputs = [(p, n) for p, n in pins.items() if n is not None
                      and pin_info(self.netlist.cells, master, p).get("direction") == "input"]
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            kind = function_class(master)
            if BUFFER.match(kind):
                self.memo[current] = self.memo[inputs[0][1]]
            else:
                groups = {}
                for input_pin, input_net in inputs:
                    group = "" if SYMMETRIC.match(kind) else re.sub(r"\d+$", "", input_pin)
                    groups.setdefault(group, []).append(self.memo[input_net])
                text = kind + ":" + pin + ":" + ";".join(
                    group + "=" + ",".join(sorted(values)) for group, values in sorted(groups.items()))
                self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


class Solver:
    """One solver session; nets are defined as they are first asked for"""

    def __init__(self, functions, overrides=None):
        self.functions = functions
        self.overrides = overrides or {}
        self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.defined = set()
        self.send(f"(set-option :timeout {SOLVER_TIMEOUT_MS})")
        self.queries = 0

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def override(self, netlist, net):
        """Symbol that the loads of a rewired net read"""
        entry = self.overrides[(netlist.tag, net)]
        if entry[0] == "net":
            return self.name(entry[1], entry[2])
        _, op, other_netlist, other = entry
        symbol = f"|m:{netlist.tag}:" + net.replace("|", "_") + "|"
        if symbol not in self.defined:
            old = self.name(netlist, net, raw=True)
            side = self.name(other_netlist, other)
            text = {"and": f"(and {old} {side})", "or": f"(or {old} {side})", "xor": f"(xor {old} {side})",
                    "and_not": f"(and {old} (not {side}))", "or_not": f"(or {old} (not {side}))"}[op]
            self.send(f"(define-fun {symbol} () Bool {text})")
            self.defined.add(symbol)
        return symbol

    def name(self, netlist, net, raw=False):
        if not raw and (netlist.tag, net) in self.overrides:
            return self.override(netlist, net)
        leaf = netlist.leaf(net)
        if leaf is not None:
            symbol = "|l:" + leaf.replace("|", "_") + "|"
            if symbol not in self.defined:
                self.send(f"(declare-const {symbol} Bool)")
                self.defined.add(symbol)
            return symbol
        symbol = f"|{netlist.tag}:" + net.replace("|", "_") + "|"
        if symbol in self.defined:
            return symbol
        stack = [net]
        while stack:
            current = stack[-1]
            symbol = f"|{netlist.tag}:" + current.replace("|", "_") + "|"
            if symbol in self.defined:
                stack.pop()
                continue
            _, inst, pin = netlist.driver[current]
            master, pins = netlist.insts[inst]
            names = {}
            missing = []
            for input_pin, input_net in pins.items():
                if pin_info(netlist.cells, master, input_pin).get("direction") != "input":
                    continue
                if input_net is None:
                    names[input_pin] = "false"
                    continue
                if (netlist.tag, input_net) in self.overrides:
                    names[input_pin] = self.override(netlist, input_net)
                    continue
                leaf = netlist.leaf(input_net)
                if leaf is not None:
                    names[input_pin] = self.name(netlist, input_net)
                    continue
                input_symbol = f"|{netlist.tag}:" + input_net.replace("|", "_") + "|"
                if input_symbol not in self.defined:
                    missing.append(input_net)
                names[input_pin] = input_symbol
            if missing:
                stack.extend(missing)
                continue
            self.send(f"(define-fun {symbol} () Bool {smt(self.functions.tree(master, pin), names)})")
            self.defined.add(symbol)
            stack.pop()
        return f"|{netlist.tag}:" + net.replace("|", "_") + "|"

    def equal(self, left_netlist, left, right_netlist, right):
        return not self.differing([(left, right)], left_netlist, right_netlist)

    def differing(self, pairs, left_netlist, right_netlist):
        """Pairs that may differ. A group is asked as one, and split
        when the solver finds or cannot rule out a difference."""
        if not pairs:
            return []
        terms = []
        for left, right in pairs:
            terms.append(f"(xor {self.name(left_netlist, left)} {self.name(right_netlist, right)})")
        formula = terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"
        self.send(f"(push)\n(assert {formula})\n(check-sat)\n(pop)")
        self.process.stdin.flush()
        self.queries += 1
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            raise PatchError(f"solver answered '{answer}'")
        if answer == "unsat":
            return []
        if len(pairs) == 1:
            return list(pairs)
        half = len(pairs) // 2
        return (self.differing(pairs[:half], left_netlist, right_netlist)
                + self.differing(pairs[half:], left_netlist, right_netlist))

    def close(self):
        self.process.stdin.close()
        self.process.wait()


# =====================================================================
# Rectification
# =====================================================================

def cone_of(netlist, nets):
    """Logic cells in the fan-in of some nets, back to leaves"""
    found = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        driver = netlist.driver.get(net)
        if driver is None or netlist.leaf(net) is not None or driver[1] in found:
            continue
        found.add(driver[1])
        master, pins = netlist.insts[driver[1]]
        stack.extend(n for p, n in pins.items() if n is not None
                     and pin_info(netlist.cells, master, p).get("direction") == "input")
    return found

class Rectifier:
    """Finds layout nets whose loads can take a net of the new netlist
    instead, so that the logic behind them stays as it is"""

    def __init__(self, layout, values, functions):
        self.layout = layout
        self.values = values
        self.functions = functions
        self.level = {}
        self.fanout = {}
        self.points = {}
        for inst, (master, pins) in layout.insts.items():
            if is_boundary(master):
                continue
            outputs = [net for pin, net in pins.items() if net is not None
                       and pin_info(layout.cells, master, pin).get("direction") == "output"]
            for pin, net in pins.items():
                if net is not None and pin_info(layout.cells, master, pin).get("direction") == "input":
                    self.fanout.setdefault(net, []).extend(outputs)
        for net in layout.driver:
            self.depth(net)
        self.seen = {}
        self.current = {}

    def depth(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.level:
                stack.pop()
                continue
            driver = self.layout.driver.get(current)
            if driver is None or self.layout.leaf(current) is not None:
                self.level[current] = 0
                stack.pop()
                continue
            master, pins = self.layout.insts[driver[1]]
            inputs = [n for p, n in pins.items() if n is not None
                      and pin_info(self.layout.cells, master, p).get("direction") == "input"]
            missing = [n for n in inputs if n not in self.level]
            if missing:
                stack.extend(missing)
                continue
            self.level[current] = 1 + max((self.level[n] for n in inputs), default=0)
            stack.pop()
        return self.level[net]

    def value(self, net):
        if net in self.current:
            return self.current[net]
        return self.values.net(net)

    def read(self, net, seen):
        if net in seen:
            return seen[net]
        if net in self.seen:
            return self.seen[net]
        return self.value(net)

    def propagate(self, seen):
        """Values downstream of nets whose loads see other values"""
        changed = {}
        heap = []
        queued = set()
        for net in seen:
            for out in self.fanout.get(net, []):
                if out not in queued:
                    queued.add(out)
                    heapq.heappush(heap, (self.level[out], out))
        while heap:
            _, net = heapq.heappop(heap)
            _, inst, pin = self.layout.driver[net]
            master, pins = self.layout.insts[inst]
            inputs = {}
            for input_pin, input_net in pins.items():
                if pin_info(self.layout.cells, master, input_pin).get("direction") != "input":
                    continue
                if input_net is None:
                    inputs[input_pin] = 0
                elif input_net in seen or input_net in self.seen:
                    inputs[input_pin] = self.read(input_net, seen)
                else:
                    inputs[input_pin] = changed.get(input_net, self.value(input_net))
            result = evaluate(self.functions.tree(master, pin), inputs, self.values.mask)
            if result == self.value(net):
                continue
            changed[net] = result
            for out in self.fanout.get(net, []):
                if out not in queued:
                    queued.add(out)
                    heapq.heappush(heap, (self.level[out], out))
        return changed

    def cone(self, nets):
        """Logic nets in the fan-in of some nets"""
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in found or self.layout.leaf(net) is not None or net not in self.layout.driver:
                continue
            found.add(net)
            master, pins = self.layout.insts[self.layout.driver[net][1]]
            stack.extend(n for p, n in pins.items() if n is not None
                         and pin_info(self.layout.cells, master, p).get("direction") == "input")
        return found

    def downstream(self, nets):
        found = set()
        stack = [out for net in nets for out in self.fanout.get(net, [])]
        while stack:
            net = stack.pop()
            if net not in found:
                found.add(net)
                stack.extend(self.fanout.get(net, []))
        return found

    def mend(self, points, targets, wrong, offers, sides, budget):
        """Single-point rectification on the random patterns. For a
        layout net, the patterns where its loads must see 0 or 1 follow
        from the endpoints behind it with the net held at each value.
        A replacement is a net of the new netlist (offers) or the net
        itself joined with a side signal by one gate (sides), and the
        net that mends most wrong pattern bits is taken, round after
        round. Returns (layout net, replacement) pairs."""
        mask = self.values.mask
        by_net = {}
        for key, net in points.items():
            by_net.setdefault(net, []).append(key)
        wrong = set(wrong)
        done = []
        used = set()
        operations = (("and", lambda x, y: x & y), ("or", lambda x, y: x | y), ("xor", lambda x, y: x ^ y),
                      ("and_not", lambda x, y: x & ~y & mask), ("or_not", lambda x, y: (x | ~y) & mask))
        while wrong:
            count = {}
            for key in wrong:
                for net in self.cone([points[key]]):
                    count[net] = count.get(net, 0) + 1
            order = sorted((net for net in count if net not in used and net not in self.layout.clock_nets),
                           key=lambda net: (-count[net], net))[:budget]
            best = None
            for net in order:
                low = self.propagate({net: 0})
                high = self.propagate({net: mask})
                need_low = 0
                need_high = 0
                before = 0
                sensitive = []
                for touched in set(low) | set(high) | {net}:
                    for key in by_net.get(touched, []):
                        at_low = 0 if touched == net else low.get(touched, self.value(touched))
                        at_high = mask if touched == net else high.get(touched, self.value(touched))
                        good_low = ~(at_low ^ targets[key]) & mask
                        good_high = ~(at_high ^ targets[key]) & mask
                        need_low |= good_low & ~good_high
                        need_high |= good_high & ~good_low
                        sensitive.append((key, at_low, at_high))
                        before += (self.read(touched, {}) ^ targets[key]).bit_count()
                if need_low & need_high or not (need_low | need_high):
                    continue
                old = self.value(net)
                choices = [(1 + cost, ("net", name), value) for cost, name, value in offers]
                for cost, side_kind, side, side_value in sides:
                    for op, function in operations:
                        choices.append((cost + (2 if op.endswith("not") else 1), ("gate", op, side_kind, side),
                                        function(old, side_value)))
                for cost, what, value in choices:
                    if value & need_low or need_high & ~value:
                        continue
                    after = 0
                    for key, at_low, at_high in sensitive:
                        after += (((at_high & value) | (at_low & ~value & mask)) ^ targets[key]).bit_count()
                    gain = before - after
                    if gain > 0 and (best is None or (gain, -cost) > (best[0], -best[1])):
                        best = (gain, cost, net, what, value, low, high)
            if best is None:
                break
            gain, cost, net, what, value, low, high = best
            for touched in set(low) | set(high):
                at_low = low.get(touched, self.value(touched))
                at_high = high.get(touched, self.value(touched))
                self.current[touched] = (at_high & value) | (at_low & ~value & mask)
            self.seen[net] = value
            used.add(net)
            done.append((net, what))
            for touched in set(low) | set(high) | {net}:
                for key in by_net.get(touched, []):
                    now = value if touched == net else self.current[touched]
                    if now == targets[key]:
                        wrong.discard(key)
            print(f"  rewire {net} to {' '.join(what)}: {gain} pattern bits mended, {len(wrong)} endpoints left")
        return done, wrong


# =====================================================================
# Patch
# =====================================================================

def cell_name(prefix, name):
    return prefix + "_" + re.sub(r"[^\w.]", "_", name)


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\"]", text) or text == "" else text


def tcl_list(items):
    return " ".join(tcl_word(item) for item in items)


def main():
    parser = argparse.ArgumentParser(description="Writes the edit that brings a layout to a new netlist")
    parser.add_argument("--new-synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="start of new cell and net names")
    parser.add_argument("--plan", required=True, help="Tcl file of the edit")
    args = parser.parse_args()

    random.seed(1)
    wanted = set()
    for path in (args.new_synth, args.layout):
        wanted.update(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", Path(path).read_text(errors="replace"), re.M))
    cells = read_liberty(args.liberty, wanted)
    functions = Functions(cells)
    new = Netlist(args.new_synth, cells, "n")
    layout = Netlist(args.layout, cells, "d")
    leaves = {}
    new_values = Signatures(new, functions, leaves)
    layout_values = Signatures(layout, functions, leaves)
    solver = Solver(functions)

    # Endpoints whose function differs
    new_points = new.endpoints()
    layout_points = layout.endpoints()
    new_shapes = Shapes(new)
    layout_shapes = Shapes(layout)
    changed = []
    candidates = []
    alike = 0
    for key, net in sorted(new_points.items()):
        other = layout_points.get(key)
        if other is None or new_values.net(net) != layout_values.net(other):
            changed.append(key)
        elif new_shapes.net(net) == layout_shapes.net(other):
            alike += 1
        else:
            candidates.append((key, net, other))
    suspects = []
    for start in range(0, len(candidates), GROUP):
        group = candidates[start:start + GROUP]
        found = solver.differing([(net, other) for _, net, other in group], new, layout)
        suspects.extend(key for key, net, other in group if (net, other) in found)
    solver.close()
    changed = sorted(changed + suspects)
    proved = alike + len(candidates) - len(suspects)

    new_registers = sorted(inst for inst, (master, _) in new.insts.items()
                           if is_boundary(master) and inst not in layout.insts)
    # Only flip-flops come and go. Other cells that the layout holds and
    # the netlist lacks, such as the layout's buffers, stay.
    removed = sorted(inst for inst, (master, _) in layout.insts.items()
                     if master.startswith("SDF") and inst not in new.insts)
    for inst in new_registers:
        if not PLAIN_FLOP.match(new.insts[inst][0]):
            raise PatchError(f"new {new.insts[inst][0]} {inst}: only flip-flops can be added")

    # Layout nets whose loads take a new value, so that the logic after
    # them stays. The values on offer are the nets of new function in
    # the new netlist, alone or joined by one gate to the net itself.
    rectifier = Rectifier(layout, layout_values, functions)
    common = {key: net for key, net in layout_points.items() if key in new_points}
    targets = {key: new_values.net(new_points[key]) for key in common}
    wrong = [key for key in changed if key in common]
    known = {layout_values.net(net) for net in layout.driver}
    new_cone = set()
    stack = [new_points[key] for key in changed]
    while stack:
        net = stack.pop()
        driver = new.driver.get(net)
        if net in new_cone or driver is None or new.leaf(net) is not None:
            continue
        new_cone.add(net)
        master, pins = new.insts[driver[1]]
        stack.extend(n for p, n in pins.items() if n is not None
                     and pin_info(cells, master, p).get("direction") == "input")
    fresh = sorted(net for net in new_cone if new_values.net(net) not in known)
    sizes = {net: len(cone_of(new, [net])) for net in fresh}
    offers = [(sizes[net], net, new_values.net(net)) for net in fresh]
    sides = [(0, "pin", f"{inst}:QN", new_values.leaf_value(f"{inst}:QN")) for inst in new_registers]
    sides += [(sizes[net], "net", net, new_values.net(net)) for net in fresh]
    rewires, unfixed = rectifier.mend(common, targets, wrong, offers, sides, CHOICES)

    # The rewired layout is proved again where it changed
    overrides = {}
    for layout_net, what in rewires:
        if what[0] == "net":
            overrides[("d", layout_net)] = ("net", new, what[1])
        elif what[2] == "pin":
            overrides[("d", layout_net)] = ("gate", what[1], new, new.insts[what[3].rsplit(":", 1)[0]][1]["QN"])
        else:
            overrides[("d", layout_net)] = ("gate", what[1], new, what[3])
    solver = Solver(functions, overrides)
    tainted = rectifier.downstream([layout_net for layout_net, _ in rewires])
    recheck = sorted(key for key, net in common.items()
                     if (key in wrong and key not in unfixed) or net in tainted
                     or any(net == layout_net for layout_net, _ in rewires))
    failed = set()
    for start in range(0, len(recheck), GROUP):
        group = recheck[start:start + GROUP]
        found = solver.differing([(new_points[key], common[key]) for key in group], new, layout)
        failed.update(key for key in group if (new_points[key], common[key]) in found)
    rectified = len(wrong) - len(unfixed) - len([key for key in failed if key in wrong])
    changed = sorted(set(unfixed) | failed | {key for key in changed if key not in common})

    # Layout nets by value, for reuse, apart from those behind a rewire
    by_value = {}
    for net in layout.driver:
        if net in layout.clock_nets or net in tainted:
            continue
        by_value.setdefault(layout_values.net(net), []).append(net)

    dropped = sorted(key for key in layout_points if key not in new_points and key[0] == "pin"
                     and key[1] in new.insts)

    # Cones copied from the new netlist where the layout has no net of
    # the same function
    new_cells = {}
    new_nets = {}
    resolved = {}
    reused = set()

    def layout_reference(net):
        leaf = layout.leaf(net)
        driver = layout.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return ["port", driver[1]]
        if leaf is not None:
            return ["pin", driver[1], driver[2]]
        return ["net", net]

    def resolve(net):
        if net in resolved:
            return resolved[net]
        driver = new.driver.get(net)
        if driver is None:
            raise PatchError(f"{net} in {args.new_synth} has no driver")
        if driver[0] == "port":
            resolved[net] = ["port", driver[1]]
            return resolved[net]
        _, inst, pin = driver
        master, pins = new.insts[inst]
        if is_boundary(master):
            resolved[net] = ["pin", inst, pin]
            return resolved[net]
        for candidate in by_value.get(new_values.net(net), [])[:4]:
            reference = layout_reference(candidate)
            if reference is not None and solver.equal(new, net, layout, candidate):
                reused.add(candidate)
                resolved[net] = reference
                return reference
        name = cell_name(args.prefix, inst)
        reference = ["net", cell_name(args.prefix, net)]
        new_nets[net] = reference[1]
        resolved[net] = reference
        if name not in new_cells:
            connections = {}
            new_cells[name] = (master, connections)
            for input_pin, input_net in pins.items():
                if input_net is not None and pin_info(cells, master, input_pin).get("direction") == "input":
                    connections[input_pin] = resolve(input_net)
        new_cells[name][1][pin] = reference
        return reference

    gate_cells = {"and": "AND2x2_ASAP7_75t_R", "or": "OR2x2_ASAP7_75t_R", "xor": "XOR2x2_ASAP7_75t_R",
                  "and_not": "AND2x2_ASAP7_75t_R", "or_not": "OR2x2_ASAP7_75t_R"}
    rewire_list = []
    for number, (layout_net, what) in enumerate(rewires):
        if what[0] == "net":
            rewire_list.append([layout_net, resolve(what[1])])
            continue
        _, op, side_kind, side = what
        if side_kind == "pin":
            side_ref = ["pin", side.rsplit(":", 1)[0], "QN"]
        else:
            side_ref = resolve(side)
        # Nets take a suffix of their own, since a net and a cell of one
        # name cannot both stand in the written netlist
        output = f"{args.prefix}_mend_{number}_net"
        new_nets[f"mend_{number}"] = output
        if op.endswith("not"):
            inverted = f"{args.prefix}_mend_{number}_n_net"
            new_nets[f"mend_{number}_n"] = inverted
            new_cells[f"{args.prefix}_mend_{number}_n"] = ("INVx1_ASAP7_75t_R", {"A": side_ref, "Y": ["net", inverted]})
            side_ref = ["net", inverted]
        new_cells[f"{args.prefix}_mend_{number}"] = (gate_cells[op], {"A": ["net", layout_net], "B": side_ref,
                                                                      "Y": ["net", output]})
        rewire_list.append([layout_net, ["net", output]])
    endpoints = []
    for key in changed:
        if key[0] == "pin":
            _, inst, pin = key
            endpoints.append([inst, pin, resolve(new.insts[inst][1][pin])])
        else:
            endpoints.append(["", key[1], resolve(key[1])])

    # New flops go onto a leaf of a flop that shares their clock in the
    # new netlist, as do flops whose clock changed.
    def clock_source(inst):
        net = new.insts[inst][1]["CLK"]
        while True:
            driver = new.driver.get(net)
            if driver is None or driver[0] == "port" or is_boundary(new.insts[driver[1]][0]):
                return driver
            net = new.insts[driver[1]][1].get("A", net)
            if net is None:
                return driver

    clock_groups = {}
    for inst, (master, pins) in new.insts.items():
        if PLAIN_FLOP.match(master) and inst in layout.insts:
            clock_groups.setdefault(clock_source(inst), []).append(inst)
    clock_lists = []
    for inst in new_registers:
        siblings = [name for name in clock_groups.get(clock_source(inst), []) if name not in removed]
        if not siblings:
            raise PatchError(f"no placed flop shares the clock of {inst}")
        clock_lists.append([inst, siblings])

    solver.close()

    with open(args.plan, "w") as plan:
        plan.write("set eco_registers {\n")
        for inst in new_registers:
            match = PLAIN_FLOP.match(new.insts[inst][0])
            plan.write(f"    {{{tcl_word(inst)} SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}}}\n")
        plan.write("}\n")
        plan.write(f"set eco_removed {{{tcl_list(removed)}}}\n")
        plan.write(f"set eco_nets {{{tcl_list(sorted(new_nets.values()))}}}\n")
        plan.write("set eco_cells {\n")
        for name, (master, connections) in sorted(new_cells.items()):
            pins = " ".join(f"{pin} {{{tcl_list(ref)}}}" for pin, ref in sorted(connections.items()))
            plan.write(f"    {{{tcl_word(name)} {master} {{{pins}}}}}\n")
        plan.write("}\n")
        plan.write("set eco_rewires {\n")
        for layout_net, ref in rewire_list:
            plan.write(f"    {{{tcl_word(layout_net)} {{{tcl_list(ref)}}}}}\n")
        plan.write("}\n")
        plan.write("set eco_endpoints {\n")
        for inst, pin, ref in endpoints:
            plan.write(f"    {{{tcl_word(inst)} {tcl_word(pin)} {{{tcl_list(ref)}}}}}\n")
        plan.write("}\n")
        groups = {}
        plan.write("set eco_clock_groups {\n")
        for inst, siblings in clock_lists:
            if tuple(siblings) not in groups:
                groups[tuple(siblings)] = len(groups)
                plan.write(f"    {groups[tuple(siblings)]} {{{tcl_list(siblings)}}}\n")
        plan.write("}\n")
        plan.write("set eco_clocks {\n")
        for inst, siblings in clock_lists:
            plan.write(f"    {{{tcl_word(inst)} {groups[tuple(siblings)]}}}\n")
        plan.write("}\n")

    print(f"eco_patch: {len(new_points)} endpoints, {proved} equal ({alike} by structure), {len(wrong)} differ, "
          f"{len(new_points) - len(common)} new")
    print(f"eco_patch: {len(rewires)} layout nets rewired, which mend {rectified} endpoints; "
          f"{len(changed)} endpoints take copied cones")
    print(f"eco_patch: {len(new_registers)} flops added, {len(removed)} removed, {len(dropped)} pins left open, "
          f"{len(new_cells)} cells copied, {len(reused)} layout nets reused")

    for key in changed[:40]:
        print("  changed " + " ".join(key[1:]))


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        sys.exit(1)
