#!/usr/bin/env python3
# ---------------------------------------------------------------------
# memory_derate.py
# Memory derates from the kit's corner scaling
# ---------------------------------------------------------------------
#
# The memories have a typical view only. Their derates are the median
# ratio of the slow and fast corners' delays to the typical ones over
# every delay table point of the kit's SRAM-threshold cells, times the
# flat on-chip variation derate that the standard cells take on top of
# their own corner views. The late figure is rounded up and the early
# one down.
#
# Usage: memory_derate.py PLATFORM_DIR > constraints/memory_derate.tcl

import gzip
import math
import re
import statistics
import sys
from pathlib import Path

FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
OCV_LATE = 1.05
OCV_EARLY = 0.95
TABLE = re.compile(r"cell\s*\(\s*\"?(\w+)\"?\s*\)|pin\s*\(\s*\"?(\w+)\"?\s*\)"
                   r"|related_pin\s*:\s*\"?(\w+)\"?"
                   r"|(cell_rise|cell_fall)\s*\(\s*\w+\s*\)\s*\{[^}]*?values\s*\(([^)]*)\)")
CONDITION = re.compile(r"nom_(voltage|temperature)\s*:\s*([-\d.]+)")


def library(platform, family, corner):
    found = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{family}_SRAM_{corner}_nldm_*"))
    if len(found) != 1:
        sys.exit(f"memory_derate: expected one {family} SRAM library at {corner}, found {len(found)}")
    path = found[0]
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return path.name, handle.read()


def delay_tables(text):
    tables = {}
    cell = pin = related = None
    for match in TABLE.finditer(text):
        if match.group(1):
            cell = match.group(1)
        elif match.group(2):
            pin = match.group(2)
        elif match.group(3):
            related = match.group(3)
        else:
            values = [float(value) for value in re.findall(r"[-+\d.eE]+", match.group(5))]
            tables[(cell, pin, related, match.group(4))] = values
    return tables


def conditions(text):
    return {name: float(value) for name, value in CONDITION.findall(text[:20000])}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: memory_derate.py PLATFORM_DIR")
    platform = Path(sys.argv[1])

    ratios = {"SS": [], "FF": []}
    corners = {}
    for family in FAMILIES:
        name, text = library(platform, family, "TT")
        typical = delay_tables(text)
        corners["TT"] = conditions(text)
        for corner in ratios:
            other_name, other_text = library(platform, family, corner)
            other = delay_tables(other_text)
            corners[corner] = conditions(other_text)
            for key, values in typical.items():
                if key not in other or len(other[key]) != len(values):
                    sys.exit(f"memory_derate: {other_name} lacks the table {key}")
                ratios[corner] += [b / a for a, b in zip(values, other[key]) if a > 0]

    for corner, values in ratios.items():
        if len(values) < 1000:
            sys.exit(f"memory_derate: only {len(values)} table points at {corner}")
    slow = statistics.median(ratios["SS"])
    fast = statistics.median(ratios["FF"])
    late = math.ceil(slow * OCV_LATE * 100) / 100
    early = math.floor(fast * OCV_EARLY * 100) / 100

    def corner_text(corner):
        return f"{corners[corner]['voltage']:.2f} V, {corners[corner]['temperature']:.0f} C"

    print("# ---------------------------------------------------------------------")
    print("# memory_derate.tcl")
    print("# Memory derates, written by scripts/memory_derate.py")
    print("# ---------------------------------------------------------------------")
    print()
    print(f"# Median delay ratio of the kit's SRAM-threshold cells over {len(ratios['SS'])}")
    print(f"# table points: {slow:.3f} at SS ({corner_text('SS')}) and {fast:.3f} at FF")
    print(f"# ({corner_text('FF')}) against TT ({corner_text('TT')}), times the")
    print(f"# flat derates of {OCV_LATE:.2f} late and {OCV_EARLY:.2f} early.")
    print(f"set memory_derate_late  {late:.2f}")
    print(f"set memory_derate_early {early:.2f}")


if __name__ == "__main__":
    main()
