#!/usr/bin/env python3
# H-tree wire length per layer

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

# the nets of the scripted H-tree, from the clk port to the tile columns
HTREE_NETS = ("clk", "htree_entry_net", "htree_channel_net", "htree_centre_net", "htree_west_net", "htree_east_net")


def parse_routes(path, pattern):
    """Sum the routed length of each matching net per layer, in um, from a DEF file."""
    lengths = defaultdict(Counter)
    units = None
    in_nets = False
    net = None
    routing = False
    layer = None
    last = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS"):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            tokens = line.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            if tokens[0] == "-":
                net = tokens[1]
                routing = False
            if net is None or not pattern.fullmatch(net):
                continue
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "FIXED", "COVER", "NEW"):
                    routing = True
                    layer = tokens[index + 1]
                    last = None
                    index += 2
                    continue
                if routing and token == "RECT":
                    # a patch: its box is no wire
                    index = tokens.index(")", index) + 1
                    continue
                if routing and token == "VIRTUAL":
                    # a virtual connection: the next point starts a new wire
                    last = None
                    index += 1
                    continue
                if routing and token == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    if last is None:
                        last = (int(x), int(y))
                    else:
                        point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                        lengths[net][layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                        last = point
                    index = tokens.index(")", index) + 1
                    continue
                index += 1
    if units is None:
        raise ValueError(f"{path} gives no distance units")
    if not in_nets:
        raise ValueError(f"{path} has no NETS section")
    return {name: {layer: value / units for layer, value in layers.items()} for name, layers in lengths.items()}


def htree_lengths(path, nets=HTREE_NETS):
    """Return the routed length per layer of each H-tree net, refusing a missing DEF or net."""
    if not os.path.isfile(path):
        raise ValueError(f"{path} is missing")
    lengths = parse_routes(path, re.compile("|".join(re.escape(net) for net in nets)))
    missing = [net for net in nets if not sum(lengths.get(net, {}).values())]
    if missing:
        raise ValueError(f"{path} has no routed wire on the H-tree nets {', '.join(missing)}")
    return {net: lengths[net] for net in nets}


def layer_order(layer):
    match = re.fullmatch(r"([A-Za-z]+)(\d+)", layer)
    return (match.group(1), int(match.group(2))) if match else (layer, 0)


def write_sample(path):
    """Write a small routed DEF with every H-tree net, for the self-test."""
    lines = ["VERSION 5.8 ;", "DESIGN jfp_top ;", "UNITS DISTANCE MICRONS 1000 ;",
             "SPECIALNETS 1 ;", "- VDD ( * VDD ) + ROUTED M6 2000 + SHAPE STRIPE ( 0 0 ) ( 9000 0 ) ;",
             "END SPECIALNETS", f"NETS {len(HTREE_NETS) + 1} ;"]
    for index, net in enumerate(HTREE_NETS):
        y = 10000 * (index + 1)
        lines += [f"- {net} ( PIN {net} ) + USE CLOCK",
                  f"  + ROUTED M4 ( 1000 {y} ) ( 1500 * ) M4_M5 M5_M6",
                  f"    NEW M6 ( 1500 {y} ) ( 41500 * ) M6_M7",
                  f"    NEW M7 ( 41500 {y} ) ( * {y + 20000} ) RECT ( -10 -10 10 10 ) ;"]
    lines += ["- other ( u1 A ) + ROUTED M2 ( 0 0 ) ( 5000 * ) ;", "END NETS", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Report the H-tree's routed wire length per layer.")
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--nets", default=r"clk|htree_.*", help="regular expression of the H-tree's net names")
    parser.add_argument("--out")
    parser.add_argument("--sample", metavar="FILE", help="write a small routed DEF with the H-tree nets and stop")
    args = parser.parse_args()
    if args.sample:
        write_sample(args.sample)
        print(f"htree-layers: sample DEF in {args.sample}")
        return 0
    if not args.def_file or not args.out:
        parser.error("a DEF file and --out are needed")
    print(f"htree-layers: reading {args.def_file}")
    try:
        lengths = parse_routes(args.def_file, re.compile(args.nets))
    except (OSError, ValueError) as error:
        print(f"htree-layers: {error}", file=sys.stderr)
        return 1
    if not lengths:
        print(f"htree-layers: no routed net of {args.def_file} matches {args.nets}", file=sys.stderr)
        return 1
    with open(args.out, "w") as out:
        for name in sorted(lengths):
            for layer in sorted(lengths[name]):
                out.write(f"{name} {layer} {lengths[name][layer]:.2f}\n")
    total = Counter()
    for layers in lengths.values():
        total.update(layers)
    print("htree-layers: " + ", ".join(f"{layer} {value:.1f} um" for layer, value in sorted(total.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
