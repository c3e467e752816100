#!/usr/bin/env python3
"""Netlist copy with one chain link broken"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_break.py NETLIST.v BROKEN.v")
    source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    # Tie SI of the first scan flop whose SI comes from another flop
    flop = re.compile(r"^(\s*SDFHx\w+\s+(\\\S+|\S+)\s*\()(.*?)\);", re.M | re.S)
    for match in flop.finditer(text):
        pins = match.group(3)
        scan_input = re.search(r"\.SI\(([^()]*)\)", pins)
        if not scan_input or "scan_in" in scan_input.group(1):
            continue
        broken = pins.replace(scan_input.group(0), ".SI(1'b0)")
        text = text[:match.start(3)] + broken + text[match.end(3):]
        print(f"scan_break: {match.group(2).strip()} SI {scan_input.group(1).strip()} tied to 1'b0")
        break
    else:
        sys.exit("scan_break: no chain flop found")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
