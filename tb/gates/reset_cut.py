#!/usr/bin/env python3
"""Netlist copy with one flop reset cut"""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: reset_cut.py NETLIST.v CUT.v PORT")
    source, target, port = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    # Index every cell output by the net that it drives
    drivers = {}
    for match in INSTANCE.finditer(text):
        kind = match.group(1)
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(match.group(3)))
        for output in ("Y", "QN"):
            if output in pins:
                drivers[pins[output]] = (kind, match, pins)

    # Search back from the port for the nearest flop
    queue = [port]
    seen = set(queue)
    found = None
    while queue:
        net = queue.pop(0)
        if net not in drivers:
            continue
        kind, match, pins = drivers[net]
        if kind.startswith("SDFH"):
            found = (match, pins)
            break
        for pin, input_net in pins.items():
            if pin not in ("Y", "QN") and input_net not in seen:
                seen.add(input_net)
                queue.append(input_net)
    if found is None:
        sys.exit(f"reset_cut: no flop found behind {port}")
    match, pins = found

    # Feed the flop from its own output so that it never loads its reset value
    body = match.group(3)
    data = re.search(r"\.D\(([^()]*)\)", body)
    cut = body.replace(data.group(0), f".D({pins['QN']} )")
    text = text[:match.start(3)] + cut + text[match.end(3):]
    print(f"reset_cut: {match.group(2).strip()} drives {port}, D {data.group(1).strip()} replaced by its own QN")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
