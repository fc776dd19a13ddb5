#!/usr/bin/env python3
"""Hold the grade set-up's Liberty copies to the transition limits and to the platform's own files.

Fails when a copy is missing, when a pin's limit is above the grade's limit, or
when a copy allows more than the platform's file that it was made from.
"""

import argparse
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

from grade import CELL_PARTS, CLOCK_TRANSITION_PS, CORNERS, DATA_TRANSITION_PS, GROUP, MACROS, THRESHOLDS, open_text, time_unit_ps


def limits(path):
    """The file's time unit in ps, its default limit, and {(cell, pin): (is clock, limit or None)} in ps."""
    text = open_text(path).read()
    unit = time_unit_ps(text)
    default = re.search(r"default_max_transition\s*:\s*([-\d.eE]+)", text)
    pins = {}
    stack = []
    for line in text.split("\n"):
        opened = GROUP.match(line)
        bare = re.sub(r'"[^"]*"', '""', line)
        if opened:
            stack.append([opened[1], opened[2].strip(' "'), False, None])
            if "}" in bare[opened.end():]:
                stack.pop()
            continue
        if "}" in bare:
            kind, name, clock, limit = stack.pop()
            if kind in ("pin", "bus"):
                cell = next((entry[1] for entry in reversed(stack) if entry[0] == "cell"), "")
                pins[cell, name] = (clock, limit)
            continue
        if stack and stack[-1][0] in ("pin", "bus"):
            stripped = line.strip()
            if re.match(r"clock\s*:\s*true", stripped):
                stack[-1][2] = True
            elif match := re.match(r"max_transition\s*:\s*([-\d.eE]+)", stripped):
                stack[-1][3] = float(match[1]) * unit
    return (float(default[1]) * unit if default else None), pins


def compare(copy, original, corner):
    """Faults of one copy against the grade's limits and its original."""
    faults = []
    default, pins = limits(copy)
    kit_default, kit_pins = limits(original)
    if default is None or default > DATA_TRANSITION_PS or (kit_default is not None and default > kit_default):
        faults.append(f"{copy.name}: default_max_transition {default} ps (kit {kit_default}, limit {DATA_TRANSITION_PS:g})")
    if kit_pins.keys() - pins.keys():
        faults.append(f"{copy.name}: pins missing from the copy: {sorted(kit_pins.keys() - pins.keys())[:3]}")
    for key, (clock, limit) in pins.items():
        bar = CLOCK_TRANSITION_PS[corner] if clock else DATA_TRANSITION_PS
        kit_limit = kit_pins.get(key, (clock, None))[1]
        allowed = default if limit is None else limit
        if clock and limit is None:
            faults.append(f"{copy.name}: clock pin {key[0]}/{key[1]} has no limit of its own")
        elif allowed is not None and (allowed > bar + 1e-6 or (kit_limit is not None and allowed > kit_limit + 1e-6)):
            faults.append(f"{copy.name}: {key[0]}/{key[1]} allows {allowed:g} ps (kit {kit_limit}, limit {bar:g})")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lib", default="build/grade/lib")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()
    kit, copies = Path(options.platform) / "lib" / "NLDM", Path(options.lib)

    pairs = []
    for corner in CORNERS:
        pairs += [(copies / name, kit / name, corner) for threshold in THRESHOLDS for part, ending in CELL_PARTS
                  for name in [f"asap7sc7p5t_{part}_{threshold}_{corner}_nldm_{ending}"]]
        pairs += [(copies / f"{name}_{corner}.lib", kit / f"{name}.lib", corner) for name in MACROS]

    faults = [f"{copy}: missing" for copy, _, _ in pairs if not copy.exists()]
    present = [pair for pair in pairs if pair[0].exists()]
    with ProcessPoolExecutor(max_workers=options.jobs) as pool:
        for found in pool.map(compare, *zip(*present)):
            faults += found
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{len(pairs)} Liberty copies checked, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
