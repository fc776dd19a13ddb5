#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from netlist import NetlistError, read_netlist

REPORT = re.compile(r"^scan chain (\d+): clock (\S+), (\d+) flops, ends in (\S+)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)\b")
PASS_THROUGH = re.compile(r"^(BUF|HB\d)")
INVERTING = re.compile(r"^INV")
AND_GATE = re.compile(r"^AND2x")

# each chain gets alternating bits, a walking one, a walking zero and then zeros. The walkers stand
# at a different place in every chain, so two crossed chains cannot pass
ALTERNATING = 32
WALKER = 64
STREAM = ALTERNATING + 2 * WALKER
TAIL = 16


def stream_bit(chain, cycle):
    slot = ALTERNATING + 4 * (chain % 16)
    if cycle < ALTERNATING:
        return (cycle + chain) % 2
    if cycle < ALTERNATING + WALKER:
        return int(cycle == slot)
    if cycle < STREAM:
        return int(cycle != slot + WALKER)
    return 0


def read_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        found = REPORT.match(line.strip())
        if found:
            chain, clock, flops, end_cell = found.groups()
            # every scan flop inverts, and the chain's end cell inverts too where it is an inverter
            inverts = (int(flops) + int(end_cell.startswith("INV"))) % 2 == 1
            chains[int(chain)] = {"flops": int(flops), "clock": clock, "inverts": inverts}
    if not chains:
        raise NetlistError(f"{path} holds no scan chain report")
    if sorted(chains) != list(range(len(chains))):
        raise NetlistError(f"{path} reports chains {sorted(chains)}, not 0 to {len(chains) - 1}")
    return chains


def width(module, port):
    span = module.ranges.get(port)
    return 1 if span is None else abs(span[0] - span[1]) + 1


def buffered(loads, start):
    # every net that a net reaches through buffers and inverters
    reached = set()
    nets = [start]
    while nets:
        net = nets.pop()
        if net in reached:
            continue
        reached.add(net)
        for master, _, pin, _, pins in loads.get(net, []):
            if pin == "A" and (PASS_THROUGH.match(master) or INVERTING.match(master)):
                nets += pins.get("Y", [])
    return reached


def block_pin(modules, level, port_bit):
    # from a scan input of the level, through buffers, inverters and ANDs with scan_en, which the
    # level puts ahead of each block's scan input, to one block's scan input
    module = modules[level]
    alias = {}
    for target, source in module.assigns:
        alias[target] = source
    loads = {}
    for master, name, pins in module.instances:
        for pin, bits in pins.items():
            for index, bit in enumerate(bits):
                loads.setdefault(alias.get(bit, bit), []).append((master, name, pin, len(bits) - 1 - index, pins))
    enables = buffered(loads, "scan_en")
    found = []
    nets = [port_bit]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for master, name, pin, bit, pins in loads.get(net, []):
            if pin == "A" and (PASS_THROUGH.match(master) or INVERTING.match(master)):
                nets += pins.get("Y", [])
            elif AND_GATE.match(master) and pin in ("A", "B"):
                other = pins.get("B" if pin == "A" else "A", [])
                if len(other) == 1 and alias.get(other[0], other[0]) in enables:
                    nets += pins.get("Y", [])
            elif master in modules and pin == "scan_in":
                found.append((master, name, bit))
    return found


def prepare(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("expected.json", "sim.log", "status"):
        (out / stale).unlink(missing_ok=True)
    modules = read_netlist(args.netlist)
    if args.level not in modules:
        raise NetlistError(f"no module {args.level} in {' '.join(args.netlist)}")
    level = modules[args.level]
    own = read_report(args.report)
    blocks = {}
    for entry in args.block_report:
        block, _, path = entry.partition("=")
        blocks[block] = read_report(path)

    details = []
    problems = []
    flops = sum(1 for master, _, _ in level.instances if master.startswith("SDFH"))
    stitched = sum(chain["flops"] for chain in own.values())
    details.append(f"{flops} scan flops in {args.level}, {stitched} on its {len(own)} reported chains")
    if flops != stitched:
        problems.append(f"{flops - stitched} scan flops of {args.level} are on no reported chain")

    chains = width(level, "scan_in")
    if width(level, "scan_out") != chains:
        raise NetlistError("scan_in and scan_out differ in width")
    expected = []
    for chain in range(chains):
        if chain in own:
            expected.append({"chain": chain, "flops": own[chain]["flops"], "inverts": own[chain]["inverts"],
                             "through": f"{args.level} chain {chain}, clock {own[chain]['clock']}"})
            continue
        port_bit = f"scan_in[{chain}]" if level.ranges.get("scan_in") else "scan_in"
        reached = block_pin(modules, args.level, port_bit)
        if len(reached) != 1 or reached[0][0] not in blocks:
            problems.append(f"chain {chain}: not reported, and its input reaches {len(reached)} block scan inputs "
                            f"{[f'{n}.scan_in[{b}]' for _, n, b in reached]}")
            expected.append({"chain": chain, "flops": None, "inverts": False, "through": "nothing"})
            continue
        master, name, bit = reached[0]
        report = blocks[master].get(bit)
        if report is None:
            raise NetlistError(f"the report of {master} has no chain {bit}")
        expected.append({"chain": chain, "flops": report["flops"], "inverts": report["inverts"],
                         "through": f"{name} ({master}) chain {bit}, clock {report['clock']}"})

    # the kit's cell models are RVT only, so a copy of the netlist names every flavour's cells by them
    netlists = []
    for index, path in enumerate(args.netlist):
        copy = out / f"netlist_{index}.v"
        copy.write_text(VT_SUFFIX.sub("_ASAP7_75t_R", Path(path).read_text()))
        netlists.append(copy)

    longest = max((e["flops"] or 0) for e in expected)
    cycles = longest + STREAM + TAIL + 1
    with open(out / "stream.mem", "w") as stream:
        for cycle in range(STREAM):
            stream.write("".join(str(stream_bit(c, cycle)) for c in reversed(range(chains))) + "\n")

    connections = []
    for port in level.ports:
        if level.directions.get(port) != "input":
            continue
        if port in args.clock:
            value = "clock"
        elif port in args.high:
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    connections.append("    .scan_out(scan_out)")
    bench = out / "scan_shift_tb.sv"
    bench.write_text(
        "`timescale 1ns/1ps\n"
        "module scan_shift_tb;\n\n"
        "  logic clock = 1'b1;\n"
        f"  logic [{chains - 1}:0] scan_in = '0;\n"
        f"  wire [{chains - 1}:0] scan_out;\n"
        f"  logic [{chains - 1}:0] stream [0:{STREAM - 1}];\n\n"
        f"  {args.level} dut (\n" + ",\n".join(connections) + "\n  );\n\n"
        f"  always #{args.half_period_ns} clock = ~clock;\n\n"
        "  initial begin\n"
        f"    $readmemb(\"{out / 'stream.mem'}\", stream);\n"
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin\n"
        "      @(negedge clock);\n"
        "      $display(\"SHIFT %0d %b\", cycle, scan_out);\n"
        f"      scan_in = cycle < {STREAM} ? stream[cycle] : '0;\n"
        "    end\n"
        "    $display(\"SHIFT done\");\n"
        "    $finish;\n"
        "  end\n\n"
        "endmodule\n")

    models = sorted(Path(args.cell_models).glob("asap7sc7p5t_*_RVT_*.v"))
    if len(models) < 5:
        raise NetlistError(f"{args.cell_models} holds {len(models)} cell model files, not the kit's five")
    # the project's own models come last, so that its clock gate stands in for the kit's
    files = [bench, *netlists, *models, *[Path(m).resolve() for m in args.models]]
    (out / "files.f").write_text("".join(f"{f}\n" for f in files))
    (out / "expected.json").write_text(json.dumps(
        {"level": args.level, "cycles": cycles, "chains": expected, "details": details, "problems": problems},
        indent=1))
    print(f"scan shift of {args.level}: {chains} chains, {cycles} cycles, bench in {bench}")


def latency(observed, chain, inverts, cycles):
    # the shift at which the chain's whole pattern is seen, found from its walking one
    slot = ALTERNATING + 4 * (chain % 16)
    for delay in range(1, cycles - slot):
        if observed[slot + delay] != ("0" if inverts else "1"):
            continue
        window = range(delay, min(cycles, delay + STREAM + TAIL))
        if all(observed[k] == str(stream_bit(chain, k - delay) ^ inverts) for k in window):
            return delay
    return None


def judge(args):
    out = Path(args.out)
    name = args.name
    try:
        expected = json.loads((out / "expected.json").read_text())
    except (OSError, ValueError) as error:
        print(f"CHECK {name} FAIL no prepared run: {error}")
        return 1
    status = (out / "status").read_text().strip() if (out / "status").exists() else "missing"
    samples = {}
    finished = False
    log = out / "sim.log"
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    for line in lines:
        found = re.match(r"^SHIFT (\d+) ([01xzXZ]+)$", line.strip())
        if found:
            samples[int(found.group(1))] = found.group(2).lower()
        elif line.strip() == "SHIFT done":
            finished = True
    chains = expected["chains"]
    cycles = expected["cycles"]
    for line in expected["details"]:
        print(f"  {line}")
    problems = list(expected["problems"])
    if status != "0":
        problems.append(f"the simulator exited with status {status}" + (" (time-out)" if status == "124" else ""))
    if not finished or len(samples) != cycles:
        problems.append(f"{len(samples)} of {cycles} shift cycles were logged")

    passed = 0
    for entry in chains:
        chain = entry["chain"]
        observed = [samples.get(k, "?")[len(chains) - 1 - chain] if k in samples else "?" for k in range(cycles)]
        measured = latency(observed, chain, entry["inverts"], cycles)
        flops = entry["flops"]
        unknown = [k for k in range(flops or 0, cycles) if observed[k] not in "01"]
        state = "inverted" if entry["inverts"] else "not inverted"
        if flops is not None and measured == flops and not unknown:
            passed += 1
            print(f"  chain {chain}: {entry['through']}, {flops} flops, {state}, pattern out after exactly "
                  f"{measured} shifts")
            continue
        seen = f"after {measured} shifts" if measured else "never"
        if not measured:
            opposite = latency(observed, chain, not entry["inverts"], cycles)
            if opposite:
                seen = f"{'not ' if entry['inverts'] else ''}inverted after {opposite} shifts"
        bad = f", {len(unknown)} unknown bits from shift {unknown[0]} on" if unknown else ""
        problems.append(f"chain {chain}: {entry['through']}, {flops} flops expected, {state}; "
                        f"pattern seen {seen}{bad}")

    for problem in problems:
        print(f"  FAIL {problem}")
    lengths = ", ".join(str(e["flops"]) for e in chains)
    verdict = "PASS" if not problems else "FAIL"
    print(f"CHECK {name} {verdict} {passed} of {len(chains)} chains shift at their length ({lengths} flops)")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a placed, stitched level.")
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare", help="write the bench, the pattern and the file list")
    first.add_argument("--level", required=True)
    first.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then its blocks'")
    first.add_argument("--report", required=True, help="log of the chain stitching of the level")
    first.add_argument("--block-report", nargs="*", default=[], help="MODULE=LOG for each hardened block")
    first.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    first.add_argument("--models", nargs="*", default=[], help="memory and clock-gate models")
    first.add_argument("--clock", nargs="*", default=["clk", "pclk"])
    first.add_argument("--high", nargs="*", default=["rst_n", "preset_n", "scan_en", "test_mode"])
    first.add_argument("--half-period-ns", type=float, default=5.0)
    first.add_argument("--out", required=True)
    first.add_argument("--name", required=True)
    second = steps.add_parser("judge", help="compare the simulator's log with the pattern")
    second.add_argument("--out", required=True)
    second.add_argument("--name", required=True)
    args = parser.parse_args()

    if args.step == "judge":
        return judge(args)
    try:
        prepare(args)
    except (OSError, NetlistError) as error:
        print(f"CHECK {args.name} FAIL cannot prepare the run: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
