#!/usr/bin/env python3
# ---------------------------------------------------------------------
# eco_count.py
# Instances added, removed, resized and moved by an ECO
# ---------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# Filler and decap cells fill the gaps of the rows and are placed anew
# after every edit, so they are left out of every count. Taps, tie
# cells and all other cells count.
FILLER = re.compile(r"^(FILLER|DECAP)")

LIMIT_PERCENT = 2.0


class DefError(Exception):
    pass


def read_components(path):
    """Master, place and orientation of every instance of a DEF"""
    text = Path(path).read_text(errors="replace")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise DefError(f"{path}: no COMPONENTS section")
    cells = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise DefError(f"{path}: can't read '{' '.join(words)[:80]}'")
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise DefError(f"{path}: bad place of {name}")
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        cells[name] = (master, place)
    if len(cells) != int(section.group(1)):
        raise DefError(f"{path}: COMPONENTS says {section.group(1)}, found {len(cells)}")
    return {name: cell for name, cell in cells.items() if not FILLER.match(cell[0])}


def main():
    parser = argparse.ArgumentParser(description="Counts the instances that an ECO changed between two DEFs.")
    parser.add_argument("before", help="DEF before the ECO")
    parser.add_argument("after", help="DEF after the ECO")
    parser.add_argument("--base", help="DEF of the base, whose instances set the limit (default: before)")
    parser.add_argument("--label", default="ECO", help="name printed above the table")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT,
                        help="added + moved, in percent of the base's instances")
    args = parser.parse_args()

    try:
        before = read_components(args.before)
        after = read_components(args.after)
        base = read_components(args.base) if args.base else before
    except (OSError, DefError) as error:
        print(f"eco_count: {error}", file=sys.stderr)
        return 2

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    kept = sorted(set(before) & set(after))
    resized = [name for name in kept if before[name][0] != after[name][0]]
    moved = [name for name in kept if before[name][1] != after[name][1]]
    resized_moved = [name for name in resized if name in moved]
    limit = args.limit / 100 * len(base)
    changed = len(added) + len(moved)

    rows = [
        ("instances before", len(before)),
        ("instances after", len(after)),
        ("added", len(added)),
        ("removed", len(removed)),
        ("resized", len(resized)),
        ("resized and moved", len(resized_moved)),
        ("moved", len(moved)),
        ("added + moved", changed),
    ]
    print(f"{args.label}: instances without filler and decap cells")
    for name, value in rows:
        print(f"  {name:<20} {value:>8}")
    print(f"  {'limit':<20} {limit:>8.0f}  ({args.limit:g}% of {len(base)} base instances)")
    for title, names in (("added", added), ("moved", moved)):
        if names:
            shown = ", ".join(names[:5]) + (f" and {len(names) - 5} more" if len(names) > 5 else "")
            print(f"  {title}: {shown}")

    if changed > limit:
        print(f"FAIL  eco_count    {args.label}: {changed} added or moved, over the limit of {limit:.0f}")
        return 1
    print(f"PASS  eco_count    {args.label}: {changed} added or moved, within the limit of {limit:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
