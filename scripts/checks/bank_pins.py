#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clock_layers import WIRE_STATUS, statements  # noqa: E402


def read_lef(path, macro):
    size = None
    pins = {}
    inside = False
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif not inside:
            continue
        elif words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["RECT"] and pin:
            pins.setdefault(pin, []).append(tuple(float(value) for value in words[1:5]))
        elif words[:2] == ["END", pin]:
            pin = None
        elif words[:2] == ["END", macro]:
            break
    return size, pins


def route_points(tokens):
    points = []
    last = None
    routing = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in WIRE_STATUS or token == "NEW":
            routing = True
            last = None
            index += 1
        elif token == "+":
            routing = False
        elif routing and token == "RECT":
            index = tokens.index(")", index)
        elif routing and token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            points.append(last)
            index = end
        index += 1
    return points


def main():
    parser = argparse.ArgumentParser(description="Whether the top's wires end on the bank's pins as its LEF has them.")
    parser.add_argument("--name", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--lef", required=True, help="the bank's LEF")
    parser.add_argument("--macro", default="vmu_bank")
    options = parser.parse_args()

    size, pins = read_lef(options.lef, options.macro)
    if not size or not pins:
        print(f"CHECK {options.name} FAIL no macro {options.macro} with pins in {options.lef}")
        return 1
    units = None
    with open(options.def_file) as stream:
        for line in stream:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found[1])
                break
    places = {}
    with open(options.def_file) as stream:
        for text in statements(stream, "COMPONENTS"):
            found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            if found and found[2] == options.macro:
                places[found[1]] = (int(found[3]), int(found[4]), found[5])
    if not units or not places:
        print(f"CHECK {options.name} FAIL no placed {options.macro} in {options.def_file}")
        return 1

    def on_pin(instance, pin, points):
        x0, y0, orient = places[instance]
        width, height = round(size[0] * units), round(size[1] * units)
        for rect in pins[pin]:
            left, bottom, right, top = (round(value * units) for value in rect)
            if orient == "S":
                left, bottom, right, top = width - right, height - top, width - left, height - bottom
            elif orient != "N":
                return None
            box = (x0 + left, y0 + bottom, x0 + right, y0 + top)
            if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in points):
                return True
        return False

    checked, missed, unknown = 0, [], []
    with open(options.def_file) as stream:
        for text in statements(stream, "NETS"):
            tokens = text.replace(";", " ; ").split()
            ends = [(inst, pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0])
                    if inst in places]
            if not ends:
                continue
            points = route_points(tokens)
            for inst, pin in ends:
                if pin not in pins:
                    unknown.append(f"{inst}/{pin}")
                    continue
                checked += 1
                met = on_pin(inst, pin, points)
                if met is None:
                    unknown.append(f"{inst} in orientation {places[inst][2]}")
                elif not met:
                    missed.append(f"{inst}/{pin}")
    faults = []
    if unknown:
        faults.append(f"{len(unknown)} bank pins not judged, first {unknown[:3]}")
    if missed:
        faults.append(f"{len(missed)} bank pins without a wire of the top on their shape, first {missed[:3]}; "
                      f"the top was routed against other pins than this bank's")
    if not checked:
        faults.append("no net of the top reaches a bank pin")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"CHECK {options.name} {'FAIL' if faults else 'PASS'} {checked - len(missed)} of {checked} bank pins "
          f"met by the top's wires in {len(places)} instances")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
