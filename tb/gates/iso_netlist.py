#!/usr/bin/env python3
"""Copy of the top netlist with partitions 4 to 7 unpowered

Usage: iso_netlist.py TOP.v OUTPUT.v [--unclamp PARTITION BIT]
"""

import argparse
import re
import sys

SWITCHED = (4, 5, 6, 7)


def main():
    parser = argparse.ArgumentParser(description="Replace the switched partitions by unpowered models.")
    parser.add_argument("top", help="netlist or RTL of edec_top")
    parser.add_argument("output", help="copy to write")
    parser.add_argument("--unclamp", nargs=2, type=int, metavar=("PARTITION", "BIT"),
                        help="tie the enable of one clamp high, as if the clamp were missing")
    arguments = parser.parse_args()

    with open(arguments.top) as handle:
        text = handle.read()

    # Swap the module of u_part4 to u_part7
    instance = re.compile(r"^(\s*)edec_part(\s+\\?u_part([0-7])\s)", re.M)
    swapped = []

    def swap(match):
        if int(match.group(3)) not in SWITCHED:
            return match.group(0)
        swapped.append(int(match.group(3)))
        return f"{match.group(1)}iso_part_off{match.group(2)}"

    text = instance.sub(swap, text)
    if sorted(swapped) != list(SWITCHED):
        sys.exit(f"iso_netlist: found partitions {sorted(swapped)} among the instances, expected 4 to 7")
    print(f"iso_netlist: partitions {', '.join(map(str, swapped))} replaced by iso_part_off")

    # Open one clamp for the bad run
    if arguments.unclamp:
        partition, bit = arguments.unclamp
        name = re.escape(f"\\u_iso_part{partition}/gen_bit[{bit}].u_and")
        statement = re.compile(r"(\s" + name + r"\s*\([^;]*?\.B\()([^)]*\))", re.S)
        text, count = statement.subn(lambda m: m.group(1) + "1'b1)", text)
        if count != 1:
            sys.exit(f"iso_netlist: clamp {partition}/{bit} found {count} times")
        print(f"iso_netlist: clamp bit {bit} of partition {partition} held open")

    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
