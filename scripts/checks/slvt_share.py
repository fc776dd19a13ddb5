#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from netlist import NetlistError, read_netlist

CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>\w+)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(modules, name, blocks, counts, excluded, times=1, depth=0):
    if depth > 32:
        raise NetlistError(f"module {name} nests deeper than 32 levels")
    for master, _, _ in modules[name].instances:
        if master in modules and master not in blocks:
            count(modules, master, blocks, counts, excluded, times, depth + 1)
            continue
        found = CELL.match(master)
        if not found:
            excluded[master] += times
            continue
        vt = found.group("vt")
        if vt not in FLAVOURS:
            raise NetlistError(f"cell {master} has no known threshold flavour")
        kind = "physical" if PHYSICAL.match(found.group("base")) else "logic"
        counts[kind, FLAVOURS[vt]] += times


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of one level.")
    parser.add_argument("--level", required=True, help="top module of the level")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--block", nargs="*", default=[], help="hardened blocks, left out even where defined")
    parser.add_argument("--limit", type=float, default=25.0, help="the specification's limit, percent of cells")
    parser.add_argument("--name", help="check name, slvt_LEVEL by default")
    args = parser.parse_args()
    name = args.name or f"slvt_{args.level}"

    counts = Counter()
    excluded = Counter()
    try:
        modules = read_netlist(args.netlist)
        if args.level not in modules:
            raise NetlistError(f"no module {args.level} in {' '.join(args.netlist)}")
        count(modules, args.level, set(args.block), counts, excluded)
    except (OSError, NetlistError) as error:
        print(f"CHECK {name} FAIL cannot count: {error}")
        return 1

    logic = sum(n for (kind, _), n in counts.items() if kind == "logic")
    physical = sum(n for (kind, _), n in counts.items() if kind == "physical")
    if logic == 0:
        print(f"CHECK {name} FAIL no standard cells in {args.level}")
        return 1

    share = 100.0 * counts["logic", "SLVT"] / logic
    with_physical = 100.0 * (counts["logic", "SLVT"] + counts["physical", "SLVT"]) / (logic + physical)
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"CHECK {name} {verdict} {share:.1f}% SLVT ({counts['logic', 'SLVT']:,} of {logic:,} cells, "
          f"limit {args.limit:g}%)")
    for flavour in ("LVT", "RVT", "SLVT"):
        n = counts["logic", flavour]
        print(f"  {flavour:<5} {n:>8,}  {100.0 * n / logic:5.1f}%")
    print(f"  tap, fill and decap cells: {physical:,}, not in the share "
          f"({with_physical:.1f}% SLVT if they were counted)")
    for master, n in sorted(excluded.items()):
        print(f"  excluded macro or block: {master} x{n:,}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
