#!/usr/bin/env python3
# Broken scan chain for the self-test

import argparse
import json
import re
import sys


def statement(text, name):
    """Find the instance statement of one cell by its name, escaped or plain."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        pattern = r"\s" + re.escape(name) + r"\s*\("
    else:
        pattern = r"\\" + re.escape(name) + r" \s*\("
    found = [match.start() for match in re.finditer(pattern, text)]
    if len(found) != 1:
        sys.exit(f"break_chain: found {name} {len(found)} times")
    return found[0], text.index(";", found[0])


def pin(text, span, name):
    match = re.search(r"\." + name + r"\(([^()]*)\)", text[span[0]:span[1]])
    if match is None:
        sys.exit(f"break_chain: no pin {name} at {text[span[0]:span[0] + 60]}")
    return span[0] + match.start(1), span[0] + match.end(1)


def main():
    parser = argparse.ArgumentParser(description="Break one scan chain in a copy of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--map", required=True, help="chain map of the intact netlist")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--fault", choices=["cut", "swap"], required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    with open(arguments.map) as handle:
        flops = json.load(handle)[str(arguments.chain)]["flops"]
    if len(flops) < 4:
        sys.exit(f"break_chain: chain {arguments.chain} is too short to break")
    middle = len(flops) // 2
    edits = {}

    # Tie the middle flop's SI to its own D net, a functional net, so that the chain is cut in two.
    if arguments.fault == "cut":
        span = statement(text, flops[middle])
        data = pin(text, span, "D")
        edits[pin(text, span, "SI")] = text[data[0]:data[1]]
        print(f"break_chain: SI of {flops[middle]} now on {text[data[0]:data[1]].strip()}")

    # Exchange the middle flop with the one after it by permuting three SI connections.
    else:
        first, second, after = (statement(text, name) for name in flops[middle:middle + 3])
        inputs = [pin(text, span, "SI") for span in (first, second, after)]
        nets = [text[start:end] for start, end in inputs]
        edits[inputs[1]] = nets[0]
        edits[inputs[0]] = nets[2]
        edits[inputs[2]] = nets[1]
        print(f"break_chain: {flops[middle]} and {flops[middle + 1]} swapped in chain {arguments.chain}")

    # apply the edits from the end
    for (start, end), net in sorted(edits.items(), reverse=True):
        text = text[:start] + net + text[end:]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
