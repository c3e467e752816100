#!/usr/bin/env python3
"""Netlist copies with one corrupted SRAM

The partition copy is renamed mbist_part_stuck and its SRAM instance uses
mbist_ram_stuck; the top copy instantiates it for one partition.

Usage: mbist_netlist.py TOP.v PART.v OUT_DIR [--partition 5] [--sram u_anchor2]
"""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Corrupt one SRAM of one partition in netlist copies.")
    parser.add_argument("top")
    parser.add_argument("part")
    parser.add_argument("out_dir")
    parser.add_argument("--partition", type=int, default=5)
    parser.add_argument("--sram", default="u_anchor2")
    arguments = parser.parse_args()
    os.makedirs(arguments.out_dir, exist_ok=True)

    # Partition copy under its own name, one SRAM swapped
    with open(arguments.part) as handle:
        text = handle.read()
    text, renamed = re.subn(r"^module\s+edec_part\b", "module mbist_part_stuck", text, flags=re.M)
    sram = re.compile(r"^(\s*)fakeram_256x64(\s+\\" + re.escape(arguments.sram) + r"/u_ram\s)", re.M)
    text, swapped = sram.subn(r"\1mbist_ram_stuck\2", text)
    if renamed != 1 or swapped != 1:
        sys.exit(f"mbist_netlist: {renamed} partition modules and {swapped} SRAMs {arguments.sram}/u_ram found")
    with open(os.path.join(arguments.out_dir, "edec_part_stuck.v"), "w") as handle:
        handle.write(text)

    # Top copy with that partition
    with open(arguments.top) as handle:
        text = handle.read()
    instance = re.compile(r"^(\s*)edec_part(\s+\\?u_part" + str(arguments.partition) + r"\s)", re.M)
    text, count = instance.subn(r"\1mbist_part_stuck\2", text)
    if count != 1:
        sys.exit(f"mbist_netlist: u_part{arguments.partition} found {count} times")
    with open(os.path.join(arguments.out_dir, "edec_top_stuck.v"), "w") as handle:
        handle.write(text)
    print(f"mbist_netlist: {arguments.sram} of u_part{arguments.partition} has read bit 13 stuck high")
    return 0


if __name__ == "__main__":
    sys.exit(main())
