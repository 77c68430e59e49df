#!/usr/bin/env python3
# ---------------------------------------------------------------------
# size_by_unit.py
# Cells and registers of a kept netlist by unit
# ---------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fake")
INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\($")
RTL_INSTANCE = re.compile(r"^\s*(mqm_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(", re.M)
SUMMARY = re.compile(r"\[FLOW-040\] (\d+) cells, (\d+) of them registers")


def base_module(name):
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", name)


def read_netlist(path):
    modules = {}
    body = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                body = modules.setdefault(line.split()[1].split("(")[0], [])
            elif line.startswith("endmodule"):
                body = None
            elif body is not None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                    body.append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    return modules


def read_units(files):
    units = set()
    instances = {}
    for path in files:
        text = open(path).read()
        units.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        for module, instance in RTL_INSTANCE.findall(text):
            instances[instance] = module
    return units, instances


def flattened_unit(name, unit, units, instances):
    # A unit flattened into its parent leaves its instance name in
    # the names of its cells.
    for part in re.split(r"[./]", name)[:-1]:
        module = instances.get(re.sub(r"\[\d+\]$", "", part))
        if module in units:
            return module
    return unit


# =====================================================================
# Arguments and inputs
# =====================================================================

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--log", required=True, help="synthesis log with the FLOW-040 summary")
parser.add_argument("units", nargs="+", help="RTL files whose modules are units")
args = parser.parse_args()

modules = read_netlist(args.netlist)
units, instances = read_units(args.units)

# =====================================================================
# Walk from the top
# =====================================================================

cells = Counter()
registers = Counter()
gates = Counter()
macros = Counter()
boxes = Counter()


def walk(module, unit):
    for cell, name in modules[module]:
        if cell in modules:
            child = base_module(cell)
            walk(cell, child if child in units else unit)
            continue
        owner = flattened_unit(name, unit, units, instances)
        if MACRO.match(cell):
            macros[cell] += 1
        elif "_ASAP7_" not in cell:
            boxes[cell] += 1
        else:
            cells[owner] += 1
            registers[owner] += bool(REGISTER.match(cell))
            gates[owner] += bool(CLOCK_GATE.match(cell))


walk(args.top, args.top)

# =====================================================================
# Table and sum
# =====================================================================

row = "{:<24} {:>8} {:>10} {:>12}"
print(row.format("unit", "cells", "registers", "clock gates"))
for unit in sorted(cells, key=lambda name: -cells[name]):
    print(row.format(unit, cells[unit], registers[unit], gates[unit]))
print(row.format("standard cells", sum(cells.values()), sum(registers.values()), sum(gates.values())))
for cell, count in sorted(macros.items()) + sorted(boxes.items()):
    print(row.format(cell, count, "-", "-"))

total = sum(cells.values()) + sum(macros.values()) + sum(boxes.values())
summary = SUMMARY.search(open(args.log).read())
if not summary:
    sys.exit(f"no FLOW-040 summary in {args.log}")
log_cells, log_registers = int(summary.group(1)), int(summary.group(2))
print(f"total {total} cells and {sum(registers.values())} registers, "
      f"synthesis reports {log_cells} and {log_registers}")
if (total, sum(registers.values())) != (log_cells, log_registers):
    sys.exit("the units do not add up to the synthesized total")
