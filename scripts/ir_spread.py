#!/usr/bin/env python3
# Top drop with each partition's current spread over its pins

import argparse
import csv
import math
import os
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

import numpy as np

# Layouts of the per-instance power file that can be read, by header, with
# the columns of the instance and of its power in watts
POWER_LAYOUTS = {
    ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"): ("instance", "total_w"),
}

# How close the solution of psm's own network must come to psm's result
CROSS_CHECK_UV = 5.0
CROSS_CHECK_SHARE = 0.005

# Share of the given current that may be missing from a network
CURRENT_SHARE = 0.001


class CheckError(Exception):
    pass


def read_power(path):
    if not path.is_file():
        raise CheckError(f"no power file {path}")
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if not rows:
        raise CheckError(f"{path} is empty")
    header = tuple(rows[0])
    if header not in POWER_LAYOUTS:
        raise CheckError(f"{path} has an unknown header: {' '.join(header)}")
    name_column, power_column = (header.index(column) for column in POWER_LAYOUTS[header])
    powers = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(header):
            raise CheckError(f"{path} line {number} has {len(row)} fields, not {len(header)}")
        name = row[name_column].replace("\\", "")
        try:
            watts = float(row[power_column])
        except ValueError:
            raise CheckError(f"{path} line {number}: power {row[power_column]!r} is not a number")
        if not math.isfinite(watts) or watts < 0:
            raise CheckError(f"{path} line {number}: power {watts} is not a power")
        if name in powers:
            raise CheckError(f"{path} line {number}: {name} is listed twice")
        powers[name] = watts
    if not powers:
        raise CheckError(f"{path} lists no instance")
    return powers


def read_sources(path, nets):
    if not path.is_file():
        raise CheckError(f"no bump file {path}")
    with open(path, "rb") as stream:
        table = tomllib.load(stream).get("power", {}).get("sources", {})
    sources = {}
    for net in nets:
        points = table.get(net)
        if not points:
            raise CheckError(f"{path} has no [power.sources] {net}")
        for point in points:
            if not (len(point) == 3 and isinstance(point[0], str) and all(isinstance(value, (int, float)) for value in point[1:])):
                raise CheckError(f"{path}: {net} point {point} is not [layer, x, y]")
        layers = {point[0] for point in points}
        if len(layers) != 1:
            raise CheckError(f"{path}: {net} has points on several layers ({', '.join(sorted(layers))})")
        sources[net] = points
    return sources


def read_table(path):
    if not path.is_file():
        raise CheckError(f"the grid session wrote no {path}")
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def read_session_log(path, nets):
    """psm's worst drop on each net, and the net's top layer."""
    found = {net: {} for net in nets}
    net = None
    for line in path.read_text().splitlines():
        words = line.split()
        if line.startswith("ir-spread: dbu "):
            found["dbu"] = int(words[2])
        elif line.startswith("ir-spread: analyzing "):
            net = words[2]
        elif line.startswith("ir-spread:") and words[2:4] == ["top", "layer"]:
            found[words[1]]["top"] = words[4]
        elif net and line.startswith("Worstcase IR drop:"):
            found[net]["worst"] = float(words[3])
    if "dbu" not in found:
        raise CheckError(f"{path} gives no database units")
    for net in nets:
        figures = found[net]
        missing = {"top", "worst"} - figures.keys()
        if missing:
            raise CheckError(f"{path} gives no {', '.join(sorted(missing))} for {net}")
    return found


def read_lef_pins(path, masters, dbu):
    """The supply pin rectangles of each named macro in a LEF, in database units."""
    if not path.is_file():
        raise CheckError(f"no LEF {path}")
    words = path.read_text().replace(";", " ; ").split()
    shapes, found = {}, set()
    macro = pin = use = layer = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "MACRO":
            macro = words[index + 1] if words[index + 1] in masters else None
            found.add(words[index + 1])
        elif macro and word == "PIN":
            pin, use, rects = words[index + 1], None, []
        elif macro and pin and word == "USE":
            use = words[index + 1]
        elif macro and pin and word == "LAYER":
            layer = words[index + 1]
        elif macro and pin and word == "RECT":
            end = words.index(";", index)
            values = [value for value in words[index + 1:end] if value != "MASK"]
            x0, y0, x1, y1 = (round(float(value) * dbu) for value in values[-4:])
            rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif macro and pin and word == "POLYGON" and use in ("POWER", "GROUND"):
            raise CheckError(f"{path}: {macro} pin {pin} has a polygon, which this check does not read")
        elif macro and pin and word == "END" and words[index + 1] == pin:
            if use in ("POWER", "GROUND"):
                shapes[(macro, pin)] = set(rects)
            pin = None
        elif macro and word == "END" and words[index + 1] == macro:
            macro = None
        index += 1
    missing = set(masters) - found
    if missing:
        raise CheckError(f"{path} has no MACRO {', '.join(sorted(missing))}")
    return shapes


def split_node(name):
    """Kind, layer and point in database units of one of psm's node names."""
    head, x, y = name.rsplit("_", 2)
    kind, layer = head.split("_", 1)
    return kind, layer, int(x), int(y)


def read_netlist(path):
    if not path.is_file():
        raise CheckError(f"psm wrote no {path}")
    netlist = {"resistors": [], "sinks": [], "sources": []}
    sink_of = None
    with open(path) as stream:
        netlist["title"] = stream.readline().rstrip("\n")
        for number, line in enumerate(stream, start=2):
            words = line.split()
            if not words or words[0] in ("*", ".OPTION", ".OP", ".SAVE", ".END"):
                if words[:3] == ["*", "Sink", "for"]:
                    sink_of = words[3]
                continue
            kind = words[0][0]
            if kind == "R" and len(words) == 4 and words[3].startswith("R="):
                netlist["resistors"].append((words[1], words[2], float(words[3][2:])))
            elif kind == "I" and len(words) == 5 and words[2] == "0" and words[3] == "DC" and sink_of:
                netlist["sinks"].append((sink_of, words[1], float(words[4])))
                sink_of = None
            elif kind == "V" and len(words) == 5 and words[2] == "0" and words[3] == "DC":
                netlist["sources"].append((words[1], float(words[4])))
            else:
                raise CheckError(f"{path} line {number} is not understood: {line.strip()}")
    if not netlist["resistors"] or not netlist["sources"]:
        raise CheckError(f"{path} holds no network or no source")
    return netlist


def solve(deck, netlist, resistors, sinks, timeout):
    """Node voltages of a network from ngspice's operating point."""
    raw = deck.with_suffix(".raw")
    with open(deck, "w") as stream:
        stream.write(netlist["title"] + "\n")
        for number, (node0, node1, ohms) in enumerate(resistors):
            stream.write(f"R{number} {node0} {node1} {ohms:.6e}\n")
        for number, (node, amps) in enumerate(sinks):
            stream.write(f"I{number} {node} 0 DC {amps:.9e}\n")
        for number, (node, volts) in enumerate(netlist["sources"]):
            stream.write(f"V{number} {node} 0 DC {volts:.6f}\n")
        stream.write(f".options klu\n.control\nset filetype=binary\nop\nwrite {raw}\n.endc\n.end\n")
    raw.unlink(missing_ok=True)
    started = time.time()
    with open(deck.with_suffix(".log"), "w") as log:
        try:
            done = subprocess.run(["ngspice", "-b", str(deck)], stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError("ngspice is not on the PATH")
        except subprocess.TimeoutExpired:
            raise CheckError(f"ngspice took over {timeout} s on {deck}")
    if done.returncode != 0 or not raw.is_file():
        raise CheckError(f"ngspice failed on {deck}; see {deck.with_suffix('.log')}")

    # Read the binary raw file: a text header, then one double per variable
    data = raw.read_bytes()
    split = data.find(b"Binary:\n")
    if split < 0:
        raise CheckError(f"{raw} is not a binary raw file")
    header = data[:split].decode().splitlines()
    count = int(next(line.split(":")[1] for line in header if line.startswith("No. Variables:")))
    points = int(next(line.split(":")[1] for line in header if line.startswith("No. Points:")))
    start = header.index("Variables:") + 1
    variables = [line.split("\t") for line in header[start:start + count]]
    values = np.frombuffer(data[split + 8:], dtype="<f8")
    if points != 1 or len(values) != count:
        raise CheckError(f"{raw} holds {len(values)} values for {count} variables")
    names = {node.lower(): node for resistor in resistors for node in resistor[:2]}
    voltages = {names.get(fields[2][2:-1], fields[2][2:-1]): value for fields, value in zip(variables, values) if fields[3] == "voltage"}
    if not all(math.isfinite(value) for value in voltages.values()):
        raise CheckError(f"ngspice gave non-finite voltages on {deck}")
    print(f"ir-spread: {deck.name}: {len(resistors)} resistors, {len(voltages)} nodes, solved in {time.time() - started:.0f} s")
    return voltages


def worst_of(voltages, source_volts):
    name, volts = max(voltages.items(), key=lambda item: abs(item[1] - source_volts))
    return name, abs(volts - source_volts)


def place_of(node, boxes, pin_of, dbu):
    kind, layer, x, y = split_node(node)
    inside = [name for name, (x0, y0, x1, y1) in boxes.items() if x0 <= x <= x1 and y0 <= y <= y1]
    where = f"in {inside[0]}" if inside else "outside the spread macros"
    what = f"the pin node of {pin_of.get(node, 'an instance')}" if kind == "ITermNode" else layer
    return f"{what} ({x / dbu:.3f}, {y / dbu:.3f}) um, {where}"


def write_solution(path, voltages, names, worst_node, source_volts, ground, dbu):
    """Solved voltages of the cell pins and named nodes, in the columns of psm's voltage files."""
    rows = []
    for node, volts in voltages.items():
        if node.startswith("ITermNode_") or node in names or node == worst_node:
            _, layer, x, y = split_node(node)
            drop = abs(volts - source_volts)
            rows.append((names.get(node, node), node, layer, x / dbu, y / dbu, source_volts + drop if ground else source_volts - drop))
    if not rows:
        raise CheckError(f"no cell pin or via point to write to {path}")
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(("Instance", "Node", "Layer", "X location", "Y location", "Voltage"))
        writer.writerows((name, node, layer, f"{x:.4f}", f"{y:.4f}", f"{volts:.9f}") for name, node, layer, x, y, volts in rows)
    print(f"ir-spread: {path.name}: {len(rows)} nodes")


def analyse(net, points, args, work, session, supplies, pins):
    """Cross-check against psm with its own current, then spread the macros' current."""
    dbu = session["dbu"]
    netlist = read_netlist(work / f"{net}.sp")
    source_volts = {volts for _, volts in netlist["sources"]}
    expected = 0.0 if net in args.ground else args.supply
    if source_volts != {expected}:
        raise CheckError(f"{net}.sp holds sources at {sorted(source_volts)} V, not {expected} V")
    source_volts = expected
    result = {"net": net, "points": points, "sources": len(netlist["sources"])}

    # Solve psm's own network as written
    print(f"ir-spread: {net}: psm's network with each macro's current at one node")
    voltages = solve(work / f"{net}_lumped.sp", netlist, netlist["resistors"],
                     [(node, amps) for _, node, amps in netlist["sinks"]], args.timeout)
    worst_node, worst = worst_of(voltages, source_volts)
    result["lumped"] = worst
    result["lumped_at"] = worst_node
    result["psm"] = session[net]["worst"]
    lumped = voltages

    # Compare with psm's voltage at every instance's pin
    differences = []
    cell_of = {}
    with open(work / f"{net}.voltage.csv", newline="") as stream:
        for row in csv.DictReader(stream):
            node = f"ITermNode_{row['Layer']}_{round(float(row['X location']) * dbu)}_{round(float(row['Y location']) * dbu)}"
            cell_of.setdefault(node, row["Instance"].replace("\\", ""))
            if node in voltages:
                differences.append(abs(abs(float(row["Voltage"]) - source_volts) - abs(voltages[node] - source_volts)))
    if not differences:
        raise CheckError(f"no pin of {net}.voltage.csv is a node of {net}.sp")
    result["compared"] = len(differences)
    result["pin_difference"] = max(differences)
    tolerance = max(CROSS_CHECK_UV * 1e-6, CROSS_CHECK_SHARE * result["psm"])
    result["cross_check"] = abs(worst - result["psm"]) <= tolerance and result["pin_difference"] <= tolerance

    # Take each spread macro's sink out, with its pin node. psm ties that
    # node to the centre of every pin shape at 1 mohm, which shorts the
    # partition's straps together, so the judged case leaves the ties out
    # and the tied case is only reported.
    rows = [row for row in supplies if row["net"] == net]
    spread = {row["instance"]: float(row["watts"]) for row in rows if row["master"] in args.macros}
    boxes = {row["instance"]: tuple(int(row[key]) for key in ("x0", "y0", "x1", "y1")) for row in rows if row["master"] in args.macros}
    removed = {}
    for iterm, node, amps in netlist["sinks"]:
        instance = iterm.rsplit("/", 1)[0]
        if instance in spread:
            removed.setdefault(instance, []).append((node, amps))
    if removed.keys() != spread.keys():
        raise CheckError(f"psm drew no current on {net} at {', '.join(sorted(spread.keys() - removed.keys()))}")
    pin_of = {node: iterm for iterm, node, _ in netlist["sinks"]}
    cut = {node for nodes in removed.values() for node, _ in nodes}
    one_node = {instance: max(abs(lumped[node] - source_volts) for node, _ in nodes) for instance, nodes in removed.items()}
    del lumped
    sinks = [(node, amps) for iterm, node, amps in netlist["sinks"] if node not in cut]
    resistors = [resistor for resistor in netlist["resistors"] if resistor[0] not in cut and resistor[1] not in cut]

    # Find the via points from the layer above into each macro's pin shapes
    shapes = {}
    for row in pins:
        if row["net"] == net and row["instance"] in spread:
            key = (row["layer"], row["above"])
            shapes.setdefault(key, []).append((row["instance"], *(int(row[corner]) for corner in ("x0", "y0", "x1", "y1"))))
    targets = {instance: set() for instance in spread}
    for (layer, above), boxes_on_layer in shapes.items():
        candidates = set()
        for node0, node1, _ in resistors:
            for node, other in ((node0, node1), (node1, node0)):
                if f"_{layer}_" in node and f"_{above}_" in other:
                    kind, on, x, y = split_node(node)
                    if kind == "Node" and on == layer and split_node(other)[1] == above:
                        candidates.add((node, x, y))
        for instance, x0, y0, x1, y1 in boxes_on_layer:
            for node, x, y in candidates:
                if x0 <= x <= x1 and y0 <= y <= y1:
                    targets[instance].add(node)
    empty = sorted(instance for instance, nodes in targets.items() if not nodes)
    if empty:
        raise CheckError(f"no via point into the {net} pins of {', '.join(empty)}")

    # Spread each macro's current evenly over its via points
    spread_sinks = []
    for instance, nodes in targets.items():
        amps = math.copysign(spread[instance] / args.supply, removed[instance][0][1])
        spread_sinks += [(node, amps / len(nodes)) for node in sorted(nodes)]
    print(f"ir-spread: {net}: {len(spread)} macros' current over {len(spread_sinks)} via points, pin shapes tied as psm ties them")
    voltages = solve(work / f"{net}_tied.sp", netlist, netlist["resistors"], sinks + spread_sinks, args.timeout)
    result["tied"] = worst_of(voltages, source_volts)[1]
    print(f"ir-spread: {net}: {len(spread)} macros' current over {len(spread_sinks)} via points, pin shapes apart")
    voltages = solve(work / f"{net}_spread.sp", netlist, resistors, sinks + spread_sinks, args.timeout)
    worst_node, worst = worst_of(voltages, source_volts)
    result["spread"] = worst
    result["spread_at"] = place_of(worst_node, boxes, pin_of, dbu)
    result["lumped_at"] = place_of(result["lumped_at"], boxes, pin_of, dbu)
    result["instances"] = []
    for instance in sorted(targets):
        own = max(targets[instance], key=lambda node: abs(voltages[node] - source_volts))
        result["instances"].append((instance, len(targets[instance]), 1e3 * spread[instance] / args.supply,
                                    1e3 * one_node[instance],
                                    1e3 * abs(voltages[own] - source_volts), place_of(own, boxes, pin_of, dbu)))
    result["nodes"] = len(spread_sinks)

    # Write the judged solution for the maps. psm draws a ground net's
    # current out of it as it does a supply's, so the solution of VSS lies
    # below 0 V. Each node is written at its judged drop from the source,
    # as a rise for a ground net, as psm's voltage files give it. A pin
    # node shared by two cells is named as in the report, and the worst
    # node is kept even if it is neither a pin nor a via point.
    names = cell_of | {node: iterm.rsplit("/", 1)[0] for node, iterm in pin_of.items()}
    names |= {node: instance for instance, nodes in targets.items() for node in nodes}
    write_solution(args.out / f"{net}.spread_voltage.csv", voltages, names, worst_node, source_volts,
                   net in args.ground, dbu)

    # Count the current drawn against the power given
    result["given_mw"] = 1e3 * sum({row["instance"]: float(row["watts"]) for row in rows}.values())
    result["given_ma"] = result["given_mw"] / args.supply
    result["drawn_ma"] = 1e3 * sum(abs(amps) for _, amps in sinks + spread_sinks)
    result["current_ok"] = abs(result["drawn_ma"] - result["given_ma"]) <= CURRENT_SHARE * result["given_ma"]
    result["share"] = 100 * worst / args.supply
    result["pass"] = result["share"] <= args.limit and result["cross_check"] and result["current_ok"]

    if not args.keep:
        for stem in ("lumped", "tied", "spread"):
            for suffix in (".sp", ".raw"):
                (work / f"{net}_{stem}{suffix}").unlink(missing_ok=True)
    return result


def report(results, args, lines):
    for result in results:
        net = result["net"]
        lines.append("")
        lines.append(f"{net}: {result['points']} source point{'s' * (result['points'] != 1)} on {result['sources']} nodes")
        lines.append(f"  cross-check, each macro's current at one node as psm draws it: psm {1e3 * result['psm']:.3f} mV, "
                     f"this solution {1e3 * result['lumped']:.3f} mV at {result['lumped_at']}; "
                     f"{result['compared']} pins differ by at most {1e6 * result['pin_difference']:.1f} uV: "
                     f"{'agrees' if result['cross_check'] else 'DISAGREES'}")
        lines.append(f"  current: {result['drawn_ma']:.3f} mA drawn against {result['given_mw']:.3f} mW given "
                     f"({result['given_ma']:.3f} mA at {args.supply:g} V): {'agrees' if result['current_ok'] else 'DISAGREES'}")
        lines.append(f"  spread over {result['nodes']} via points into the macros' pins, each pin shape on its own:")
        width = max(len("instance"), *(len(entry[0]) for entry in result["instances"]))
        lines.append(f"    {'instance':<{width}} {'points':>6} {'mA':>8} {'one node mV':>11} {'spread mV':>9}  worst at")
        for instance, count, milliamps, one_node, millivolts, where in result["instances"]:
            lines.append(f"    {instance:<{width}} {count:>6} {milliamps:>8.3f} {one_node:>11.3f} {millivolts:>9.3f}  {where}")
        lines.append(f"  worst drop {1e3 * result['spread']:.3f} mV ({result['share']:.3f}%) at {result['spread_at']}")
        lines.append(f"  with the pin shapes of each macro tied together as psm ties them (not judged): "
                     f"{1e3 * result['tied']:.3f} mV ({100 * result['tied'] / args.supply:.3f}%)")
    lines.append("")
    for result in results:
        lines.append(f"{result['net']}: {'PASS' if result['pass'] else 'FAIL'}, {result['share']:.3f}% against {args.limit:g}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", type=Path, required=True)
    parser.add_argument("--power", type=Path, required=True)
    parser.add_argument("--bumps", type=Path, required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--ground", nargs="+", default=["VSS"])
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--macro-mw", type=float, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--keep", action="store_true")
    args = parser.parse_args()

    work = args.out / "work"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # Remove the solutions of an earlier run
    for net in args.nets:
        (args.out / f"{net}.spread_voltage.csv").unlink(missing_ok=True)

    lines, results = [], []
    try:
        # Check the inputs and write them for the grid session
        for path in (args.db, args.lef):
            if not path.is_file():
                raise CheckError(f"no file {path}")
        powers = read_power(args.power)
        sources = read_sources(args.bumps, args.nets)
        print(f"ir-spread: {len(powers)} instances, {sum(powers.values()) * 1e3:.3f} mW in {args.power}")
        with open(work / "power.tsv", "w") as stream:
            stream.writelines(f"{name}\t{watts!r}\n" for name, watts in powers.items())
        for net, points in sources.items():
            with open(work / f"{net}.points", "w") as stream:
                stream.writelines(f"{layer} {x!r} {y!r}\n" for layer, x, y in points)
            print(f"ir-spread: {net}: {len(points)} source point{'s' * (len(points) != 1)} on {points[0][0]}")

        # Write psm's networks
        script = Path(__file__).with_suffix(".tcl")
        environment = os.environ | {
            "IR_SPREAD_DB": str(args.db), "IR_SPREAD_DIR": str(work), "IR_SPREAD_NETS": " ".join(args.nets),
            "IR_SPREAD_SUPPLY_V": str(args.supply), "IR_SPREAD_MACROS": " ".join(args.macros),
            "IR_SPREAD_MACRO_W": str(args.macro_mw / 1e3),
        }
        log = work / "grid.log"
        print(f"ir-spread: writing the grid's networks with psm, log in {log}")
        with open(log, "w") as stream:
            try:
                done = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", str(args.threads), str(script)],
                                      stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
            except FileNotFoundError:
                raise CheckError("openroad is not on the PATH")
            except subprocess.TimeoutExpired:
                raise CheckError(f"the grid session took over {args.timeout} s; see {log}")
        if done.returncode != 0:
            errors = [line for line in log.read_text().splitlines() if line.startswith(("Error", "[ERROR"))]
            raise CheckError(f"the grid session failed{': ' + errors[-1] if errors else ''}; see {log}")
        session = read_session_log(log, args.nets)
        for net, points in sources.items():
            if session[net]["top"] != points[0][0]:
                raise CheckError(f"{net}'s sources are on {points[0][0]}, but psm takes its top layer, {session[net]['top']}")
        supplies = read_table(work / "supplies.tsv")
        pins = read_table(work / "pins.tsv")
        macros = {row["instance"] for row in supplies if row["master"] in args.macros}

        # Compare the macros' supply pins in the database with their LEF
        held = {}
        for row in read_table(work / "masters.tsv"):
            held.setdefault((row["master"], row["pin"]), set()).add(
                (row["layer"], *(int(row[corner]) for corner in ("x0", "y0", "x1", "y1"))))
        stated = read_lef_pins(args.lef, args.macros, session["dbu"])
        if held != stated:
            differ = sorted(key[0] + "/" + key[1] for key in held.keys() | stated.keys() if held.get(key) != stated.get(key))
            raise CheckError(f"the supply pins of {', '.join(differ)} in {args.db} differ from {args.lef}")
        print(f"ir-spread: {args.lef} holds the database's {sum(map(len, held.values()))} supply pin shapes of {' '.join(args.macros)}")
        lines.append(f"Database: {args.db}")
        lines.append(f"Power: {args.power}, {1e3 * sum(powers.values()):.3f} mW, and {args.macro_mw:g} mW added to each of "
                     f"{len(macros)} {' '.join(args.macros)}")
        lines.append(f"Macro view: {args.lef}")
        lines.append(f"Sources: {args.bumps}")
        lines.append(f"Limit: {args.limit:g}% of {args.supply:g} V")

        for net in args.nets:
            results.append(analyse(net, len(sources[net]), args, work, session, supplies, pins))
        report(results, args, lines)
        passed = all(result["pass"] for result in results)
        lines.append(f"ir-spread: {'PASS' if passed else 'FAIL'}")
    except CheckError as error:
        lines.append(f"ir-spread: FAIL, {error}")
        passed = False
    (args.out / "ir_spread.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
