#!/usr/bin/env python3
# ---------------------------------------------------------------------
# check_slvt.py
# SLVT share of a level's standard cells
# ---------------------------------------------------------------------

import re
import sys
from pathlib import Path

LIMIT_PCT = 28.0

# ASAP7 names every standard cell NAME_ASAP7_75t_R, _L or _SL. Taps,
# fill and decap carry no logic and are left out of both counts.
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def masters_from_verilog(text):
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise ValueError(f"expected one module, found {len(modules)}")
    masters = []
    for line in text.splitlines():
        match = VERILOG_INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            masters.append(match.group(1))
    return masters


def masters_from_def(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    masters = [m.group(2) for m in map(DEF_COMPONENT.match, section.group(2).splitlines()) if m]
    if len(masters) != int(section.group(1)):
        raise ValueError(f"COMPONENTS declares {section.group(1)} and lists {len(masters)}")
    return masters


def main():
    if len(sys.argv) != 3:
        print("usage: check_slvt.py LEVEL NETLIST.v|LAYOUT.def")
        return 2
    level, path = sys.argv[1], Path(sys.argv[2])
    label = f"FAIL  slvt  {level:<9}"

    if not path.is_file():
        print(f"{label}  no file {path}")
        return 1
    text = path.read_text(errors="replace")
    try:
        masters = masters_from_def(text) if path.suffix == ".def" else masters_from_verilog(text)
    except ValueError as error:
        print(f"{label}  {path} can't be read: {error}")
        return 1

    cells = [m for m in masters if CELL.search(m) and not PHYSICAL.match(m)]
    slvt = sum(1 for m in cells if m.endswith("_ASAP7_75t_SL"))
    if not cells:
        print(f"{label}  no standard cells in {path}")
        return 1

    share = 100.0 * slvt / len(cells)
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict}  slvt  {level:<9}  {slvt} of {len(cells)} cells SLVT, {share:.1f}% "
          f"(at most {LIMIT_PCT:.0f}%) in {path}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
