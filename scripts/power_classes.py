#!/usr/bin/env python3
"""Split a level's power at TT by the kind of cell, from the per-instance table
that the sign-off's power check writes (power/instances.tsv in its output folder).

Hold buffers are the flow's ``hold<N>`` cells, the clock tree its ``clkbuf_*``
and ``clkload*`` cells and the memory clock taps ``clock_memory_*``. Registers
are the flip-flops, latches and clock gates, memories the kit's memory cells.
Fill, tap and decap cells draw no power in the table and are left out. A hardened
block that the table lists counts nothing here, since the sign-off adds its power
from its own run.

    power_classes.py SIGNOFF_OUT [SIGNOFF_OUT ...]

prints one table a folder, and a difference column when two are given. An
unreadable or empty table, or a line that does not parse, stops with exit 1.
"""
import re
import sys
from pathlib import Path

CLASSES = ["hold buffers", "clock tree", "registers and clock gates", "other logic", "memories"]


def classify(name, cell):
    if cell.startswith(("DECAP", "FILL", "TAP")) or name.startswith(("FILLER", "TAP_", "PHY_")):
        return None
    if cell.startswith("fake"):
        return "memories"
    if re.fullmatch(r"hold[0-9]+", name):
        return "hold buffers"
    if name.startswith(("clkbuf_", "clkload", "clock_memory_")):
        return "clock tree"
    if cell.startswith(("SDF", "DFF", "ICG", "DHL", "DLL", "ASYNC")):
        return "registers and clock gates"
    return "other logic"


def read(folder):
    path = Path(folder) / "power" / "instances.tsv"
    if not path.is_file():
        sys.exit(f"power_classes: no {path}")
    sums = {c: [0, 0.0, 0.0, 0.0] for c in CLASSES}
    lines = path.read_text().splitlines()
    if len(lines) < 2 or lines[0].split("\t")[:6] != [
            "instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        sys.exit(f"power_classes: {path} has no table")
    blocks = 0
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(x) for x in fields[2:6])
        except (IndexError, ValueError):
            sys.exit(f"power_classes: {path}:{number} does not parse")
        if "." not in name and "/" not in name and cell.startswith("vmu_"):
            blocks += 1
            continue
        kind = classify(name, cell)
        if kind is None:
            continue
        entry = sums[kind]
        entry[0] += 1
        entry[1] += internal * 1e3
        entry[2] += switching * 1e3
        entry[3] += leakage * 1e3
    return sums, blocks


def main():
    folders = sys.argv[1:]
    if not folders:
        sys.exit(__doc__)
    tables = [read(f) for f in folders]
    for folder, (sums, blocks) in zip(folders, tables):
        print(f"# {folder}: {blocks} hardened blocks left out")
    header = "class".ljust(28) + "".join(f"{'cells':>9}{'mW':>9}" for _ in folders)
    if len(folders) == 2:
        header += f"{'cells':>9}{'mW':>9}"
    print(header)
    totals = [[0, 0.0] for _ in folders]
    for kind in CLASSES:
        row = kind.ljust(28)
        values = []
        for i, (sums, _) in enumerate(tables):
            count, internal, switching, leakage = sums[kind]
            power = internal + switching + leakage
            totals[i][0] += count
            totals[i][1] += power
            values.append((count, power))
            row += f"{count:9d}{power:9.3f}"
        if len(values) == 2:
            row += f"{values[1][0] - values[0][0]:+9d}{values[1][1] - values[0][1]:+9.3f}"
        print(row)
    row = "total".ljust(28) + "".join(f"{c:9d}{p:9.3f}" for c, p in totals)
    if len(totals) == 2:
        row += f"{totals[1][0] - totals[0][0]:+9d}{totals[1][1] - totals[0][1]:+9.3f}"
    print(row)


if __name__ == "__main__":
    main()
