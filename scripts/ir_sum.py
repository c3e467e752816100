#!/usr/bin/env python3
# Static drop of both levels together

import argparse
import sys
from pathlib import Path


def read_worst(path):
    """Worst drop in percent of each rail, as ir_maps.py writes it."""
    if not path.exists():
        raise ValueError(f"{path} does not exist; make ir-maps writes it")
    worst = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        try:
            net, pct = words
            worst[net] = float(pct)
        except ValueError:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
    return worst


def main():
    parser = argparse.ArgumentParser(description="Add the partition's drop to the top's on each rail and compare the sum with the budget.")
    parser.add_argument("--part", required=True, type=Path, help="worst drop per rail of the partition")
    parser.add_argument("--top", required=True, type=Path, help="worst drop per rail of the top")
    parser.add_argument("--nets", required=True, nargs="+", help="top rails, each as TOP or TOP=PARTITION")
    parser.add_argument("--scale", required=True, type=float, help="power factor that the budget holds at")
    parser.add_argument("--budget", required=True, type=float, help="budget of both levels in percent")
    options = parser.parse_args()

    try:
        part = read_worst(options.part)
        top = read_worst(options.top)
    except ValueError as error:
        print(f"ir sum: FAIL {error}")
        return 1

    # Drop is linear in power, so each sum scales to the budget's power
    failed = False
    for rail in options.nets:
        top_net, _, part_net = rail.partition("=")
        part_net = part_net or top_net
        if top_net not in top or part_net not in part:
            print(f"ir sum {top_net}: FAIL no worst drop of {top_net} at the top or {part_net} in the partition")
            failed = True
            continue
        total = top[top_net] + part[part_net]
        scaled = total * options.scale
        verdict = "PASS" if scaled <= options.budget else "FAIL"
        print(f"ir sum {top_net}: top {top[top_net]:.3f} % + partition {part_net} {part[part_net]:.3f} % = {total:.3f} %, "
              f"{scaled:.3f} % at {options.scale:g} times the power against {options.budget:g} %: {verdict}")
        failed |= verdict == "FAIL"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
