#!/usr/bin/env python3
"""Clock wire by layer of a routed DEF, split into trunks and leaf nets.

A leaf net reaches the clock pin of a flip-flop or of a memory; every other clock
net, clock gates' inputs included, is a trunk. The report gives each kind's wire
by layer and the trunks' share on the trunk layers.
"""

import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
LAYER = re.compile(r"(?:ROUTED|NEW)\s+(\S+)")


def read_def(path, sink_pins):
    masters = {}
    units = 1000
    nets = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                if found:
                    masters[found[1]] = found[2]
            elif "+ USE CLOCK" in text:
                name = text.split()[1]
                head = text.split("+")[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                nets[name] = (pins, text)
    clock_nets = {}
    for name, (pins, text) in nets.items():
        leaf = any(inst != "PIN" and pin in sink_pins.get(kind(masters.get(inst, "")), ()) for inst, pin in pins)
        clock_nets[name] = ("leaf" if leaf else "trunk", wire_by_layer(text, units))
    return clock_nets


def kind(master):
    if master.startswith(("DFF", "SDF")):
        return "flop"
    if master.startswith("fake"):
        return "memory"
    return "other"


def wire_by_layer(text, units):
    lengths = defaultdict(float)
    routing = text.split("+ ROUTED", 1)
    if len(routing) < 2:
        return lengths
    for piece in re.split(r"(?=\bNEW\b)", "ROUTED" + routing[1]):
        layer = LAYER.match(piece.strip())
        if not layer:
            continue
        points = []
        for x, y in POINT.findall(piece):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            lengths[layer[1]] += (abs(x2 - x1) + abs(y2 - y1)) / units
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--trunk-layers", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    sink_pins = {"flop": ("CLK",), "memory": ("clk", "rclk", "wclk")}
    clock_nets = read_def(options.def_file, sink_pins)
    if not clock_nets:
        sys.exit(f"{options.def_file}: no clock nets")
    totals = {"trunk": defaultdict(float), "leaf": defaultdict(float)}
    counts = {"trunk": 0, "leaf": 0}
    for net_kind, lengths in clock_nets.values():
        counts[net_kind] += 1
        for layer, length in lengths.items():
            totals[net_kind][layer] += length
    layers = sorted(set(totals["trunk"]) | set(totals["leaf"]), key=lambda name: int(re.sub(r"\D", "", name) or 0))
    lines = [f"clock wire by layer (um), {counts['trunk']} trunk nets, {counts['leaf']} leaf nets", "",
             f"{'layer':<8}{'trunks':>12}{'leaves':>12}"]
    for layer in layers:
        lines.append(f"{layer:<8}{totals['trunk'][layer]:>12.1f}{totals['leaf'][layer]:>12.1f}")
    trunk = sum(totals["trunk"].values())
    on_trunk_layers = sum(totals["trunk"][layer] for layer in options.trunk_layers)
    share = 100.0 * on_trunk_layers / trunk if trunk else 0.0
    lines += [f"{'total':<8}{trunk:>12.1f}{sum(totals['leaf'].values()):>12.1f}", "",
              f"trunks on {' and '.join(options.trunk_layers)}: {share:.1f}% of their wire"]
    with open(options.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
