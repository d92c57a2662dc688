#!/usr/bin/env python3
# Broken copies of a partition netlist
import json
import re
import sys


def statement(text, name):
    for written in ("\\" + name + " ", name + " "):
        match = re.search(r"(?m)^\s*\S+\s+" + re.escape(written) + r"\s*\(", text)
        if match:
            end = text.index(";", match.end())
            return match.start(), end + 1
    sys.exit(f"instance {name} not found")


def pin_net(text, name, pin):
    start, end = statement(text, name)
    match = re.search(r"\." + pin + r"\(\s*([^()]*?)\s*\)", text[start:end])
    if not match:
        sys.exit(f"{name} has no {pin} pin")
    return match.group(1)


def connect(text, name, pin, net):
    start, end = statement(text, name)
    changed, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda match: f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"{name} has no {pin} pin")
    return text[:start] + changed + text[end:]


def main():
    kind, source, target, result = sys.argv[1:5]
    text = open(source).read()
    chains = {chain["index"]: chain for chain in json.load(open(result))["chains"]}

    # Tie the scan input of a flop in the middle of chain 0 low
    if kind == "cut":
        names = chains[0]["names"]
        flop = names[len(names) // 2]
        text = connect(text, flop, "SI", "1'b0")
        print(f"{flop}/SI tied low, after {names[len(names) // 2 - 1]}")

    # Tie the scan enable of a flop in the middle of chain 0 low
    elif kind == "scan_enable":
        names = chains[0]["names"]
        flop = names[len(names) // 2]
        text = connect(text, flop, "SE", "1'b0")
        print(f"{flop}/SE tied low")

    # Swap the last falling-edge flop of chain 1 with the rising-edge flop behind it
    elif kind == "swap":
        names = chains[1]["names"]
        edges = chains[1]["edges"]
        if 1 not in edges or edges.index(0) == 0 or len(names) < edges.index(0) + 2:
            sys.exit("chain 1 does not start with falling-edge flops")
        first_rising = edges.index(0)
        falling, rising, after = names[first_rising - 1], names[first_rising], names[first_rising + 1]
        into_falling = pin_net(text, falling, "SI")
        into_rising = pin_net(text, rising, "SI")
        into_after = pin_net(text, after, "SI")
        text = connect(text, rising, "SI", into_falling)
        text = connect(text, falling, "SI", into_after)
        text = connect(text, after, "SI", into_rising)
        print(f"{rising} moved ahead of {falling}")
    else:
        sys.exit(f"unknown case {kind}")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
