#!/usr/bin/env python3
"""Order the flops of each scan chain along the clock tree.

Reads the table that scan_order.tcl writes, one line a flop (chain, name, place in um, leaf clock
net, clock arrival at FF in ps, whether its data comes from another clock domain, and the clock nets
from the root down to its leaf), and writes the new order, one line a flop (chain and name) from the
scan input on.

The chain's flops are hung on the clock tree by their clock nets and taken depth first, so that the
flops of one leaf net follow each other and neighbouring leaves share most of their clock path. At
each net the branches are taken latest clock first: of those within the stated skew of the latest
left, the one nearest the current place, unless that is beyond the hop bound and a branch within it
is left. Inside a leaf the flops are walked from the one nearest the previous flop. No chain starts
or ends on a flop whose data comes from another clock domain, since that may be a synchronizer's
first stage.
"""
import argparse
import collections
import math
import sys


def read_table(path):
    chains = collections.OrderedDict()
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["chain", "flop", "x", "y", "net", "arrival", "crossing", "path"]:
            sys.exit(f"scan_order: unexpected header in {path}: {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                sys.exit(f"scan_order: {path}:{number}: {len(fields)} fields")
            chain, name, x, y, net, arrival, crossing, clock_path = fields
            nets = clock_path.split()
            if not nets or nets[-1] != net:
                sys.exit(f"scan_order: {path}:{number}: the clock path does not end on the leaf net {net}")
            chains.setdefault(int(chain), []).append(
                dict(name=name, x=float(x), y=float(y), net=net, arrival=float(arrival),
                     crossing=crossing == "1", path=nets))
    if not chains:
        sys.exit(f"scan_order: no flops in {path}")
    return chains


def distance(a, b):
    return abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])


def hop_figures(order, skew, bound):
    """hops, their length, those over the hop bound, and those whose capture clock is over the skew"""
    figures = dict(hops=len(order) - 1, length=0.0, longest=0.0, far=0, over=0, worst=-math.inf)
    for launch, capture in zip(order, order[1:]):
        gap = capture["arrival"] - launch["arrival"]
        hop = distance(launch, capture)
        figures["worst"] = max(figures["worst"], gap)
        figures["length"] += hop
        figures["longest"] = max(figures["longest"], hop)
        figures["far"] += hop > bound
        figures["over"] += gap > skew
    return figures


class Node:
    """a clock net of the tree, with the nets that its buffers and clock gates drive, and the chain's
    flops on it"""
    def __init__(self, name):
        self.name = name
        self.children = collections.OrderedDict()
        self.flops = []

    def all_flops(self):
        found = list(self.flops)
        for child in self.children.values():
            found.extend(child.all_flops())
        return found


class Branch:
    def __init__(self, kind, item):
        self.kind = kind
        self.item = item
        flops = item if kind == "flops" else item.all_flops()
        self.arrival = sum(f["arrival"] for f in flops) / len(flops)
        self.x = sum(f["x"] for f in flops) / len(flops)
        self.y = sum(f["y"] for f in flops) / len(flops)
        self.name = flops[0]["name"] if kind == "flops" else item.name


def tree_order(root, skew, hop, point, groups):
    branches = []
    if root.flops:
        branches.append(Branch("flops", root.flops))
    for child in root.children.values():
        branches.append(Branch("node", child))
    while branches:
        latest = max(b.arrival for b in branches)
        near = [b for b in branches if b.arrival >= latest - skew]
        def away(b):
            return abs(b.x - point["x"]) + abs(b.y - point["y"])
        pick = min(near, key=lambda b: (away(b), -b.arrival, b.name))
        if away(pick) > hop:
            within = [b for b in branches if away(b) <= hop]
            if within:
                pick = min(within, key=lambda b: (-b.arrival, away(b), b.name))
        branches.remove(pick)
        if pick.kind == "flops":
            members = order_group(pick.item, point)
            groups.append(members)
            point = members[-1]
        else:
            point = tree_order(pick.item, skew, hop, point, groups)
    return point


def order_group(flops, entry):
    left = list(flops)
    order = []
    point = entry
    while left:
        index = min(range(len(left)), key=lambda i: (distance(point, left[i]), left[i]["name"]))
        point = left.pop(index)
        order.append(point)
    return order


def order_chain(flops, args):
    root = Node("")
    for flop in flops:
        node = root
        for net in flop["path"]:
            node = node.children.setdefault(net, Node(net))
        node.flops.append(flop)
    groups = []
    everything = root.all_flops()
    start = dict(x=min(f["x"] for f in everything), y=min(f["y"] for f in everything))
    tree_order(root, args.skew, args.hop, start, groups)
    result = [flop for group in groups for flop in group]

    # chain ends clear of the flops whose data comes from another clock domain
    for end in (0, -1):
        if result[end]["crossing"]:
            group_net = result[end]["net"]
            candidates = [i for i, f in enumerate(result) if f["net"] == group_net and not f["crossing"]]
            if not candidates:
                candidates = [i for i, f in enumerate(result) if not f["crossing"]]
            if not candidates:
                sys.exit("scan_order: every flop of a chain takes data from another clock domain")
            pick = candidates[0] if end == 0 else candidates[-1]
            flop = result.pop(pick)
            if end == 0:
                result.insert(0, flop)
            else:
                result.append(flop)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--out", help="order file to write")
    parser.add_argument("--skew", type=float, required=True, help="stated skew, ps")
    parser.add_argument("--hop", type=float, required=True, help="hop bound, um")
    parser.add_argument("--evaluate", action="store_true", help="report the table's own order")
    args = parser.parse_args()

    chains = read_table(args.table)
    lines = []
    for chain, flops in chains.items():
        order = flops if args.evaluate else order_chain(flops, args)
        if sorted(f["name"] for f in order) != sorted(f["name"] for f in flops):
            sys.exit(f"scan_order: chain {chain} lost or repeated a flop")
        figures = hop_figures(order, args.skew, args.hop)
        nets = len({f["net"] for f in flops})
        print(f"scan order: chain {chain}: {len(order)} flops on {nets} leaf nets, {figures['hops']} hops "
              f"over {figures['length']:.0f} um, longest {figures['longest']:.1f} um, {figures['far']} over "
              f"{args.hop:g} um, {figures['over']} with the capture clock over {args.skew:g} ps after the launch "
              f"(worst {figures['worst']:.1f} ps)")
        lines.extend(f"{chain}\t{f['name']}" for f in order)
    if args.out:
        with open(args.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
