#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

REPEATER = re.compile(r"(BUF|INV|CKINV|HB\d)")
GATE = re.compile(r"ICG")
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)")
MEMORY = re.compile(r"fake")
MEMORY_CLOCKS = ("clk", "rclk", "wclk")
WIRE_STATUS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def statements(stream, section):
    inside = False
    text = []
    for line in stream:
        words = line.split()
        if not words:
            continue
        if not inside:
            if words[0] == section:
                inside = True
            continue
        if words[:2] == ["END", section]:
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def wire_by_layer(tokens, units):
    lengths = defaultdict(float)
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in WIRE_STATUS or token == "NEW":
            layer = tokens[index + 1]
            last = None
            index += 2
            continue
        if token == "+":
            layer = None
        elif layer and token in ("TAPERRULE", "STYLE", "MASK"):
            index += 1
        elif layer and token in ("RECT", "VIRTUAL") or (layer and token == "("):
            skip = token == "RECT"
            virtual = token == "VIRTUAL"
            if token != "(":
                index += 1
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            index = end
            if not skip:
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and not virtual:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
        index += 1
    return lengths


def read_def(path):
    units = None
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found[1])
                break
    if units is None:
        sys.exit(f"{path}: no UNITS line")
    masters = {}
    with open(path) as stream:
        for text in statements(stream, "COMPONENTS"):
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
            if found:
                masters[found[1]] = found[2]
    nets = {}
    with open(path) as stream:
        for text in statements(stream, "NETS"):
            tokens = text.replace(";", " ; ").split()
            if len(tokens) < 2 or tokens[0] != "-":
                continue
            name = tokens[1]
            head = text.split("+", 1)[0]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            nets[name] = (pins, tokens)
    return units, masters, nets


def trace(ports, masters, nets, blocks):
    net_of = {}
    for name, (pins, _) in nets.items():
        for pin in pins:
            net_of[pin] = name
    kinds = {}
    unexpected = []
    pending = [net_of[("PIN", port)] for port in ports if ("PIN", port) in net_of]
    missing = [port for port in ports if ("PIN", port) not in net_of]
    while pending:
        name = pending.pop()
        if name in kinds:
            continue
        sinks = 0
        for inst, pin in nets[name][0]:
            if inst == "PIN":
                continue
            master = masters.get(inst, "")
            following = None
            if REPEATER.match(master):
                following = "Y" if pin == "A" else None
            elif GATE.match(master):
                following = "GCLK" if pin == "CLK" else None
            if following:
                if (inst, following) in net_of:
                    pending.append(net_of[(inst, following)])
                continue
            if REPEATER.match(master) and pin == "Y" or GATE.match(master) and pin == "GCLK":
                continue
            if REGISTER.match(master) and pin == "CLK" or MEMORY.match(master) and pin in MEMORY_CLOCKS:
                sinks += 1
            elif (master, pin) in blocks:
                continue
            else:
                unexpected.append(f"{name}: {inst} ({master}) pin {pin}")
        kinds[name] = "leaf" if sinks else "trunk"
    return kinds, unexpected, missing


def main():
    parser = argparse.ArgumentParser(description="Clock wire by layer above the leaf buffers of a routed DEF.")
    parser.add_argument("--name", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clock-ports", nargs="+", required=True)
    parser.add_argument("--trunk-layers", nargs="+", required=True)
    parser.add_argument("--block-clock", nargs="*", default=[], help="MASTER:PIN of a hardened block's clock input")
    parser.add_argument("--limit", type=float, required=True, help="least share in percent")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    units, masters, nets = read_def(options.def_file)
    blocks = {tuple(item.split(":")) for item in options.block_clock}
    totals = {"trunk": defaultdict(float), "leaf": defaultdict(float)}
    counts = {"trunk": 0, "leaf": 0}
    unrouted, unexpected, missing, by_clock = [], [], [], []
    for port in options.clock_ports:
        kinds, port_unexpected, port_missing = trace([port], masters, nets, blocks)
        unexpected += port_unexpected
        missing += port_missing
        upper = defaultdict(float)
        for name, kind in kinds.items():
            lengths = wire_by_layer(nets[name][1], units)
            counts[kind] += 1
            if not lengths:
                unrouted.append(name)
            for layer, length in lengths.items():
                totals[kind][layer] += length
                if kind == "trunk":
                    upper[layer] += length
        wire = sum(upper.values())
        part = 100.0 * sum(upper[layer] for layer in options.trunk_layers) / wire if wire else 0.0
        by_clock.append(f"{port}: {part:.1f}% of {wire:.1f} um above the leaf buffers on "
                        f"{' and '.join(options.trunk_layers)}")

    layers = sorted(set(totals["trunk"]) | set(totals["leaf"]), key=lambda name: int(re.sub(r"\D", "", name) or 0))
    trunk = sum(totals["trunk"].values())
    leaf = sum(totals["leaf"].values())
    on_trunk_layers = sum(totals["trunk"][layer] for layer in options.trunk_layers)
    share = 100.0 * on_trunk_layers / trunk if trunk else 0.0
    lines = [f"Clock wire by layer of {options.def_file}",
             f"clocks {' '.join(options.clock_ports)}: {counts['trunk']} nets above the leaf buffers, "
             f"{counts['leaf']} leaf nets", "",
             f"{'layer':<8}{'above leaves um':>16}{'share':>8}{'leaf nets um':>14}"]
    for layer in layers:
        part = 100.0 * totals["trunk"][layer] / trunk if trunk else 0.0
        lines.append(f"{layer:<8}{totals['trunk'][layer]:>16.1f}{part:>7.1f}%{totals['leaf'][layer]:>14.1f}")
    lines += [f"{'total':<8}{trunk:>16.1f}{100.0 if trunk else 0.0:>7.1f}%{leaf:>14.1f}", "",
              f"above the leaf buffers on {' and '.join(options.trunk_layers)}: {share:.1f}% "
              f"(limit at least {options.limit:g}%)"]
    if len(by_clock) > 1:
        lines += by_clock
    if unrouted:
        lines.append(f"clock nets without wire: {len(unrouted)}, first {unrouted[:3]}")

    failures = []
    if missing:
        failures.append(f"no net on clock port {' '.join(missing)}")
    if unexpected:
        failures.append(f"{len(unexpected)} clock loads that are neither repeater, clock gate, register, memory nor block, "
                        f"first {unexpected[:3]}")
    if not trunk:
        failures.append("no clock wire above the leaf buffers")
    if share < options.limit:
        failures.append(f"{share:.1f}% on {' and '.join(options.trunk_layers)}, under {options.limit:g}%")
    lines += [f"FAIL {failure}" for failure in failures]
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"CHECK {options.name} {verdict} {share:.1f}% of {trunk:.0f} um above the leaf buffers on "
                 f"{' and '.join(options.trunk_layers)}")
    with open(options.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
