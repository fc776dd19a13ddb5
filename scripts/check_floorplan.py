#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270", "FE": "MY90", "FW": "MX90"}


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        x1, y1, x2, y2 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
        self.die = (x1, y1, x2, y2)
        self.rows = []
        for found in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = map(int, found.groups())
            self.rows.append((x, y, x + count * step))
        parts = sections(text)
        self.components = {}
        for item in parts["COMPONENTS"].split(";"):
            found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
            if found:
                name, master, status, x, y, orient = found.groups()
                self.components[name] = (master, status, int(x), int(y), ORIENT[orient])
            elif re.search(r"-\s+\S+\s+\S+", item):
                name, master = re.search(r"-\s+(\S+)\s+(\S+)", item).groups()
                self.components[name] = (master, "UNPLACED", 0, 0, "R0")
        self.pins = {}
        for item in parts["PINS"].split(";"):
            name = re.search(r"-\s+(\S+)", item)
            if not name:
                continue
            layer = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
            use = re.search(r"USE (\S+)", item)
            self.pins[name.group(1)] = {
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(2)), int(place.group(3))) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        self.blockages = []
        for item in parts["BLOCKAGES"].split(";"):
            if "PLACEMENT" in item:
                rect = list(map(int, re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item).groups()))
                partial = re.search(r"PARTIAL (\S+)", item)
                share = 0.0 if "SOFT" in item else float(partial.group(1)) if partial else 100.0
                self.blockages.append((rect, share))
        self.nets = {}
        for item in parts["NETS"].split(";"):
            name = re.search(r"-\s+(\S+)", item)
            if name:
                self.nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)

    def um(self, value):
        return value / self.dbu

    def box(self, name, sizes):
        master, _, x, y, orient = self.components[name]
        width, height = sizes[master]
        if orient in ("R90", "R270", "MY90", "MX90"):
            width, height = height, width
        return (x, y, x + round(width * self.dbu), y + round(height * self.dbu))


class Checker:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def utilization(check, floorplan, sizes, target):
    core = floorplan.rows
    check.expect(core, "floorplan: no rows")
    if not core:
        return
    left = min(r[0] for r in core)
    right = max(r[2] for r in core)
    bottom = min(r[1] for r in core)
    top = max(r[1] for r in core) + round(0.27 * floorplan.dbu)
    area = 0.0
    for name, (master, *_rest) in floorplan.components.items():
        if not check.expect(master in sizes, f"utilization: no size for {master}"):
            return
        area += sizes[master][0] * sizes[master][1]
    core_area = floorplan.um(right - left) * floorplan.um(top - bottom)
    share = 100.0 * area / core_area
    print(f"starting utilization {share:.2f}% ({area:.0f} um2 of {core_area:.0f} um2)")
    check.expect(abs(share - target) <= 0.5, f"utilization: {share:.2f}% against {target}%")


def keepouts(check, placed, sizes, halo_x, halo_y, macros):
    for name in macros:
        x1, y1, x2, y2 = placed.box(name, sizes)
        keep = (x1 - round(halo_x * placed.dbu) + 1, y1 - round(halo_y * placed.dbu) + 1,
                x2 + round(halo_x * placed.dbu) - 1, y2 + round(halo_y * placed.dbu) - 1)
        height = round(0.27 * placed.dbu)
        for row in placed.rows:
            check.expect(not overlaps(keep, (row[0], row[1], row[2], row[1] + height)),
                         f"keep-out: a row lies within the halo of {name}")


def scan_chains(check, placed, chains, first_chain=0):
    lengths = []
    scan_flops = {n for n, c in placed.components.items() if c[0].startswith("SDFH")}
    plain = [n for n, c in placed.components.items() if re.match(r"DFFHQN|DFFHQx", c[0])]
    check.expect(not plain, f"scan: {len(plain)} flops were not swapped, first {plain[:3]}")
    net_of = {}
    for net, pins in placed.nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    loads = {}
    for net, pins in placed.nets.items():
        loads[net] = pins
    masters = {n: c[0] for n, c in placed.components.items()}

    def reached(net):
        # repair buffers, port buffers and the chain's own end cell may stand between two links
        found, ports, frontier = [], [], [net]
        for _ in range(32):
            following = []
            for current in frontier:
                for inst, pin in loads.get(current, []):
                    if pin == "SI" and inst in scan_flops:
                        found.append(inst)
                    elif inst == "PIN":
                        ports.append(pin)
                    elif pin == "A" and re.match(r"(BUF|INV|HB|AND2)", masters.get(inst, "")):
                        following.append(net_of.get((inst, "Y")))
            frontier = [n for n in following if n]
        return found, ports

    seen = set()
    for chain in range(first_chain, first_chain + chains):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        count = 0
        ended = False
        while net is not None and count <= len(scan_flops):
            nexts, ports = reached(net)
            if len(nexts) != 1:
                ended = not nexts and f"scan_out[{chain}]" in ports
                break
            flop = nexts[0]
            check.expect(flop not in seen, f"scan: {flop} lies on two chains")
            seen.add(flop)
            count += 1
            net = net_of.get((flop, "QN"))
        check.expect(count > 0 and ended, f"scan: chain {chain} is not stitched from scan_in to scan_out")
        lengths.append(count)
    widest = max((sum(1 for _, pin in pins if pin == "SE") for pins in loads.values()), default=0)
    print(f"scan enable: at most {widest} scan-enable pins on one net")
    check.expect(widest <= 32, f"scan: a net drives {widest} scan-enable pins, so scan_en has no buffer tree")
    print("scan chains: " + ", ".join(str(n) for n in lengths) + f" flops of {len(scan_flops)} scan flops")
    check.expect(len(seen) == len(scan_flops), f"scan: {len(scan_flops) - len(seen)} scan flops on no chain")


def pin_side(placed, name):
    x, y = placed.pins[name]["at"]
    x1, y1, x2, y2 = placed.die
    tolerance = round(0.2 * placed.dbu)
    if abs(y - y1) <= tolerance:
        return "south"
    if abs(y - y2) <= tolerance:
        return "north"
    if abs(x - x1) <= tolerance:
        return "west"
    if abs(x - x2) <= tolerance:
        return "east"
    return "inside"


def check_bank(check, placed, floorplan, settings, sizes):
    utilization(check, floorplan, sizes, float(settings["FLOOR_UTILIZATION"]))

    # one pin edge, its group toward the east end
    signal = [n for n, p in placed.pins.items() if p["use"] not in ("POWER", "GROUND")]
    sides = {n: pin_side(placed, n) for n in signal}
    wrong = [n for n, s in sides.items() if s != "south"]
    check.expect(not wrong, f"pin side: {len(wrong)} bank pins off the south edge, first {wrong[:3]}")
    xs = [placed.pins[n]["at"][0] for n in signal]
    width = placed.die[2] - placed.die[0]
    check.expect(max(xs) > placed.die[0] + 0.9 * width and sum(xs) / len(xs) > placed.die[0] + 0.5 * width,
                 "pin side: the bank's pins are not grouped toward the east end")

    # data pairs face a channel of their own and stand back to back
    data = sorted((n for n, c in placed.components.items() if c[0] == "fakeram_256x128"),
                  key=lambda n: placed.components[n][2])
    if check.expect(len(data) == 4, f"macros: {len(data)} data macros"):
        boxes = [placed.box(n, sizes) for n in data]
        orients = [placed.components[n][4] for n in data]
        check.expect(orients == ["MY", "R0", "MY", "R0"], f"orientation: data macros {orients}, want MY R0 MY R0")
        check.expect(boxes[0][2] < boxes[1][0] and boxes[2][2] < boxes[3][0],
                     "orientation: the data pairs do not face a channel")
        check.expect(boxes[1][2] == boxes[2][0], "orientation: the data pairs do not stand back to back")
        channels = [placed.um(boxes[1][0] - boxes[0][2]), placed.um(boxes[3][0] - boxes[2][2])]
        print("data channels: " + ", ".join(f"{c:.1f} um" for c in channels))
        check.expect(min(channels) >= 20.0, f"keep-out: data channels {channels} under 20 um")
    tags = [n for n, c in placed.components.items() if c[0] == "fakeram7_64x28"]
    replay = [n for n, c in placed.components.items() if c[0] == "fakeregfile_32x46"]
    others = tags + replay
    check.expect(len(tags) == 4 and len(replay) == 1, f"macros: {len(tags)} tag and {len(replay)} replay macros")
    check.expect(all(placed.components[n][4] == "R0" for n in tags), "orientation: a tag macro is not R0")
    check.expect(all(placed.components[n][4] == "MY" for n in replay), "orientation: the replay macro is not MY")
    memories = data + others
    keepouts(check, placed, sizes, float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]), memories)
    partial = [b for b, share in placed.blockages if share < 100.0]
    check.expect(len(partial) >= len(memories), "keep-out: pin edges of the memories lack their soft blockages")

    check_layers(check, placed, settings, "M6", "M6")
    scan_chains(check, placed, int(settings["SCAN_CHAINS"]))


def check_top(check, placed, settings, sizes):
    # the notch: the full placement blockage at the die's northeast corner
    x1, y1, x2, y2 = placed.die
    notch = [b for b, share in placed.blockages if share >= 100.0 and b[2] == x2 and b[3] == y2]
    if not check.expect(len(notch) == 1, "notch: no placement blockage at the northeast corner"):
        return
    inner_x, inner_y = notch[0][0], notch[0][1]
    width, height = placed.um(x2 - x1), placed.um(y2 - y1)
    print(f"box {width:.2f} x {height:.2f} um, inner corner ({placed.um(inner_x):.2f}, {placed.um(inner_y):.2f})")
    check.expect(abs(width / height - float(settings["TOP_ASPECT"])) < 0.01, f"notch: box of {width:.1f} x {height:.1f} um")
    check.expect(abs(placed.um(inner_x) - width / 2) < 1.0 and abs(placed.um(inner_y) - height / 2) < 1.0,
                 "notch: the inner corner is not at the box's centre")
    for row in placed.rows:
        check.expect(not overlaps((row[0], row[1], row[2], row[1] + 1), notch[0]), "notch: a row reaches into the notch")

    # banks: R0 at the north edge, R180 at the south edge, channels of at most 12 um
    banks = {n: placed.box(n, sizes) for n in ("u_bank0", "u_bank1", "u_bank2", "u_bank3") if n in placed.components}
    if check.expect(len(banks) == 4, f"macros: banks found {sorted(banks)}"):
        orients = {n: placed.components[n][4] for n in banks}
        check.expect(orients == {"u_bank0": "R0", "u_bank1": "R0", "u_bank2": "R180", "u_bank3": "R180"},
                     f"orientation: banks {orients}")
        b0, b1, b2, b3 = (banks[n] for n in ("u_bank0", "u_bank1", "u_bank2", "u_bank3"))
        check.expect(b0[2] < b1[0] and b1[2] <= inner_x and b0[1] > inner_y and b1[1] > inner_y,
                     "macros: u_bank0 and u_bank1 are not west and east in the north arm")
        check.expect(b2[0] >= inner_x and b2[2] < b3[0] and b2[3] < inner_y and b3[3] < inner_y,
                     "macros: u_bank2 and u_bank3 are not west and east in the east arm")
        channels = [placed.um(b1[0] - b0[2]), placed.um(b3[0] - b2[2])]
        bands = [placed.um(min(b0[1], b1[1]) - inner_y), placed.um(inner_y - max(b2[3], b3[3]))]
        print("arm channels: " + ", ".join(f"{c:.2f} um" for c in channels)
              + "; north strip and east band: " + ", ".join(f"{b:.2f} um" for b in bands))
        check.expect(max(channels) <= 12.0, f"macros: arm channels {channels} over 12 um")
        check.expect(min(bands) >= float(settings["BAND_HEIGHT"]) - 1.0, f"notch: bands of {bands} um")
    queues = [n for n, c in placed.components.items() if c[0].startswith("fakeregfile_")]
    check.expect(len(queues) == 8, f"macros: {len(queues)} queue macros")
    for name in queues:
        box = placed.box(name, sizes)
        check.expect(box[2] <= inner_x and box[3] <= inner_y, f"macros: {name} is outside the corner quadrant")
    keepouts(check, placed, sizes, float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]),
             list(banks) + queues)

    # pins: lanes on the notch's inner edges, AXI south, command, APB, clocks, resets and test west
    tolerance = round(0.2 * placed.dbu)
    for name, pin in placed.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            check.expect(False, f"pin side: {name} is not placed")
            continue
        x, y = pin["at"]
        if name.startswith("lane_"):
            on_west = abs(x - inner_x) <= tolerance and inner_y <= y <= y2
            on_south = abs(y - inner_y) <= tolerance and inner_x <= x <= x2
            check.expect(on_west or on_south, f"pin side: {name} is not on the notch's inner edges")
        elif name.startswith("axi_"):
            check.expect(pin_side(placed, name) == "south" and x <= inner_x, f"pin side: {name} is not on the south edge")
        else:
            check.expect(pin_side(placed, name) == "west" and y <= inner_y, f"pin side: {name} is not on the west edge")

    check_layers(check, placed, settings, "M7", "M9")
    scan_chains(check, placed, int(settings["SCAN_CHAINS"]))


def check_layers(check, placed, settings, signal_top, supply_layer):
    check.expect(settings.get("MAX_ROUTING_LAYER") == signal_top,
                 f"layers: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, want {signal_top}")
    order = [f"M{i}" for i in range(1, 10)]
    for name, pin in placed.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            check.expect(pin["layer"] == supply_layer, f"layers: supply pin {name} on {pin['layer']}")
        elif pin["layer"] in order:
            check.expect(order.index(pin["layer"]) <= order.index(signal_top), f"layers: pin {name} on {pin['layer']}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=("vmu_bank", "vmu_top"))
    parser.add_argument("--placed", required=True, help="DEF after global placement")
    parser.add_argument("--floorplan", help="DEF after the floorplan, for the starting utilization")
    parser.add_argument("--config", nargs="+", required=True, help="the flow's settings, common ones first")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    check = Checker()
    settings = read_settings(args.config)
    sizes = read_lef_sizes(args.lef)
    placed = Def(args.placed)
    if args.level == "vmu_bank":
        if not args.floorplan:
            parser.error("the bank needs --floorplan")
        check_bank(check, placed, Def(args.floorplan), settings, sizes)
    else:
        check_top(check, placed, settings, sizes)

    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"{args.level}: {'FAIL' if check.failures else 'PASS'} ({len(check.failures)} failures)")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
