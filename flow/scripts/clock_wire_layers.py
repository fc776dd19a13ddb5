#!/usr/bin/env python3
"""Clock wire by layer of a routed DEF, above the leaf buffers and on the leaf nets.

Each clock is followed from its port through buffers, inverters and clock gates. A net driven by
the port, or one that drives a further buffer, inverter or clock gate, lies above the leaf
buffers. A net from the last buffer or gate to register, memory or block clock pins is a leaf net.
The report gives both by layer and the share of the wire above the leaves on the trunk layers.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

REPEATER = re.compile(r"(BUF|INV|HB\d)")
GATE = re.compile(r"ICG")
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)")
MEMORY = re.compile(r"fake")
CELL = re.compile(r"_ASAP7_")
MEMORY_CLOCKS = ("clk", "rclk", "wclk")
WIRE_START = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW")


def statements(path, sections):
    """(section, statement) for each statement of the named DEF sections."""
    section = None
    text = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in sections:
                    section = words[0]
                elif words[0] == "UNITS":
                    yield "UNITS", line
                elif words[0] == "DESIGN":
                    yield "DESIGN", line
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            text.append(line)
            if line.rstrip().endswith(";"):
                yield section, " ".join(text)
                text = []


def read_def(path):
    units = None
    design = None
    masters = {}
    nets = {}
    for section, text in statements(path, ("COMPONENTS", "NETS")):
        words = text.split()
        if section == "UNITS":
            units = int(words[3])
        elif section == "DESIGN":
            design = words[1]
        elif section == "COMPONENTS" and words[0] == "-":
            masters[words[1]] = words[2]
        elif section == "NETS" and words[0] == "-":
            head, _, rest = text.partition("+")
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            clock = re.search(r"\+\s*USE\s+CLOCK\b", text) is not None
            nets[words[1]] = (pins, clock, "+" + rest if rest else "")
    if units is None:
        sys.exit(f"{path}: no UNITS line")
    return design, units, masters, nets


def wire_by_layer(routing, units):
    """Length of each layer's routed segments; vias, patches and virtual jumps count none."""
    lengths = defaultdict(float)
    tokens = routing.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in WIRE_START and index + 1 < len(tokens):
            layer = tokens[index + 1]
            last = None
            index += 2
            continue
        if token == "+":
            layer = None
        elif layer and token in ("RECT", "VIRTUAL"):
            end = tokens.index(")", index)
            if token == "VIRTUAL":
                values = tokens[index + 2:end]
                last = (int(values[0]) if values[0] != "*" else last[0], int(values[1]) if values[1] != "*" else last[1])
            index = end
        elif layer and token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
            index = end
        index += 1
    return lengths


def load_kind(master, pin):
    """What a clock net's load is: its next net's driver pin, or the kind of sink."""
    if REPEATER.match(master):
        return ("through", "Y") if pin == "A" else ("other", None)
    if GATE.match(master):
        return ("through", "GCLK") if pin == "CLK" else ("other", None)
    if REGISTER.match(master):
        return ("register", None) if pin == "CLK" else ("other", None)
    if MEMORY.match(master):
        return ("memory", None) if pin in MEMORY_CLOCKS else ("other", None)
    if not CELL.search(master):
        return ("block", None)
    return ("other", None)


def trace(ports, masters, nets):
    """{net: (clock, 'above' or 'leaf', sink counts)} and the loads that fit no kind."""
    net_of = {}
    for name, (pins, _, _) in nets.items():
        for pin in pins:
            net_of.setdefault(pin, name)
    found = {}
    others = []
    for port in ports:
        if ("PIN", port) not in net_of:
            continue
        pending = [(net_of[("PIN", port)], True)]
        while pending:
            name, from_root = pending.pop()
            if name in found:
                continue
            sinks = defaultdict(int)
            drives_tree = False
            for inst, pin in nets[name][0]:
                if inst == "PIN":
                    continue
                master = masters.get(inst, "")
                kind, following = load_kind(master, pin)
                if kind == "through":
                    if (inst, following) in net_of:
                        drives_tree = True
                        pending.append((net_of[(inst, following)], False))
                elif kind == "other":
                    if not (REPEATER.match(master) and pin == "Y" or GATE.match(master) and pin == "GCLK"):
                        others.append(f"{name}: {inst} ({master}) pin {pin}")
                else:
                    sinks[kind] += 1
            found[name] = (port, "above" if from_root or drives_tree else "leaf", sinks)
    return found, others


def layer_order(name):
    digits = re.sub(r"\D", "", name)
    return (int(digits) if digits else 0, name)


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--trunk-layers", nargs="+", required=True)
    parser.add_argument("--clock-ports", nargs="+", help="default: every port on a net marked as a clock")
    parser.add_argument("--limit", type=float, default=90.0, help="least share on the trunk layers, in percent")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    design, units, masters, nets = read_def(options.def_file)
    ports = options.clock_ports or sorted(
        {name for pins, clock, _ in nets.values() if clock for inst, name in pins if inst == "PIN"})
    found, others = trace(ports, masters, nets)
    if not found:
        sys.exit(f"{options.def_file}: no clock nets")

    wire = {"above": defaultdict(float), "leaf": defaultdict(float), "block": defaultdict(float)}
    per_clock = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    sinks = defaultdict(int)
    unrouted = []
    for name, (port, kind, net_sinks) in found.items():
        lengths = wire_by_layer(nets[name][2], units)
        if not lengths:
            unrouted.append(name)
        counts[kind] += 1
        for sink, count in net_sinks.items():
            sinks[sink] += count
        for layer, length in lengths.items():
            wire[kind][layer] += length
            if kind == "above":
                per_clock[port][layer] += length
            elif net_sinks.get("block"):
                wire["block"][layer] += length
    untraced = [name for name, (_, clock, _) in nets.items() if clock and name not in found]

    trunk_layers = " and ".join(options.trunk_layers)
    layers = sorted(set(wire["above"]) | set(wire["leaf"]), key=layer_order)
    above = sum(wire["above"].values())
    leaf = sum(wire["leaf"].values())
    lines = [f"Clock wire by layer of {design} ({Path(options.def_file).name}), clocks {' '.join(ports)}",
             f"{counts['above']} nets above the leaf buffers, {counts['leaf']} leaf nets to {sinks['register']} register, "
             f"{sinks['memory']} memory and {sinks['block']} block clock pins", "",
             f"{'layer':<8}{'above leaves um':>16}{'share':>8}{'leaf nets um':>14}{'share':>8}"]
    for layer in layers:
        lines.append(f"{layer:<8}{wire['above'][layer]:>16.1f}{share(wire['above'][layer], above):>7.1f}%"
                     f"{wire['leaf'][layer]:>14.1f}{share(wire['leaf'][layer], leaf):>7.1f}%")
    lines.append(f"{'total':<8}{above:>16.1f}{share(above, above):>7.1f}%{leaf:>14.1f}{share(leaf, leaf):>7.1f}%")

    on_trunk = sum(wire["above"][layer] for layer in options.trunk_layers)
    trunk_share = share(on_trunk, above)
    verdict = "met" if above and trunk_share >= options.limit else "missed"
    lines += ["", f"above the leaf buffers on {trunk_layers}: {trunk_share:.1f}% of {above:.1f} um "
              f"(at least {options.limit:g}%, {verdict})"]
    if len(per_clock) > 1:
        for port in ports:
            wire_of = per_clock.get(port, {})
            total = sum(wire_of.values())
            part = share(sum(wire_of.get(layer, 0.0) for layer in options.trunk_layers), total)
            lines.append(f"  {port}: {part:.1f}% of {total:.1f} um")
    block = sum(wire["block"].values())
    if block:
        # the clock layer check counts the nets into a block's clock pins above the leaf buffers
        with_blocks = share(on_trunk + sum(wire["block"][layer] for layer in options.trunk_layers), above + block)
        lines.append(f"with the {block:.1f} um of leaf nets into block clock pins counted above the leaves: "
                     f"{with_blocks:.1f}%")
    if unrouted:
        lines.append(f"clock nets without wire: {len(unrouted)}, first {' '.join(sorted(unrouted)[:3])}")
    if untraced:
        lines.append(f"nets marked as clock but not reached from {' '.join(ports)}: {len(untraced)}, "
                     f"first {' '.join(sorted(untraced)[:3])}")
    if others:
        lines.append(f"clock loads that are no buffer, gate, register, memory or block: {len(others)}, "
                     f"first {others[0]}")

    with open(options.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
