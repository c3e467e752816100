#!/usr/bin/env python3
"""ASAP7 cell models for gate-level simulation"""

import glob
import gzip
import os
import re
import sys

VT_FLAVOURS = ("LVT", "RVT", "SLVT")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
VERILOG_WORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
    "supply0", "supply1", "tri", "parameter", "localparam", "defparam",
}

BRACE = re.compile(r'[{}"]')
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+')


def library_files():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for vt in VT_FLAVOURS:
        files += sorted(glob.glob(os.path.join(folder, f"*_{vt}_SS_*.lib")))
        files += sorted(glob.glob(os.path.join(folder, f"*_{vt}_SS_*.lib.gz")))
    return files


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def used_cells(netlists):
    defined = set()
    used = set()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for path in netlists:
        with open(path) as handle:
            text = handle.read()
        defined.update(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", text, re.M))
        for kind, _name in instance.findall(text):
            if kind not in VERILOG_WORDS:
                used.add(kind)
    return used - defined


# Liberty reading

def cell_blocks(text, wanted):
    """Yield (name, body tokens) for every wanted cell group in a library text."""
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 1
        position = match.end()
        while depth:
            brace = BRACE.search(text, position)
            if brace.group() == '"':
                position = text.index('"', brace.end()) + 1
                continue
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield name, TOKEN.findall(text[match.end():position - 1].replace("\\\n", " "))


def parse_group(tokens, start=0):
    """Parse statements until a closing brace, returning (group, next index)."""
    group = {"attributes": {}, "groups": []}
    index = start
    while index < len(tokens) and tokens[index] != "}":
        name = tokens[index]
        index += 1
        if name == "\n":
            continue
        if tokens[index] == ":":
            # A simple attribute may end at the line end without a semicolon
            value = []
            index += 1
            while tokens[index] not in (";", "\n"):
                value.append(tokens[index].strip('"'))
                index += 1
            group["attributes"][name] = " ".join(value)
            index += 1
        elif tokens[index] == "(":
            arguments = []
            index += 1
            while tokens[index] != ")":
                if tokens[index] not in (",", "\n"):
                    arguments.append(tokens[index].strip('"'))
                index += 1
            index += 1
            while index < len(tokens) and tokens[index] == "\n":
                index += 1
            if index < len(tokens) and tokens[index] == "{":
                child, index = parse_group(tokens, index + 1)
                child["name"] = name
                child["arguments"] = arguments
                group["groups"].append(child)
                index += 1
            elif index < len(tokens) and tokens[index] == ";":
                index += 1
        else:
            index += 1
    return group, index


# Boolean functions

def to_verilog(function):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[()!'*&+|^]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            result = either()
            take()
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token == "!":
            result = f"(~{primary()})"
        else:
            result = token
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    expression = either()
    if position != len(tokens):
        raise ValueError(f"cannot read function '{function}'")
    return expression


def clock_edge(expression):
    text = expression.replace(" ", "")
    match = re.fullmatch(r"\(?(!?)\(?(\w+)\)?\)?", text)
    if not match:
        raise ValueError(f"unsupported clock '{expression}'")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


# Model writers

def port_lines(pins):
    lines = []
    for name, direction in pins:
        lines.append(f"    {direction} {name};")
    return lines


def combinational(name, pins, functions):
    lines = [f"module {name} ({', '.join(pin for pin, _ in pins)});"]
    lines += port_lines(pins)
    lines.append("")
    for pin, function in functions:
        lines.append(f"    assign {pin} = {to_verilog(function)};")
    lines.append("endmodule")
    return lines


def register_state(kind, state, pair, group):
    """Lines that hold one ff or latch state variable and its complement."""
    attributes = group["attributes"]
    clear = attributes.get("clear")
    preset = attributes.get("preset")
    lines = [f"    reg {state};"]
    if pair:
        lines.append(f"    wire {pair};")
    lines.append("")

    if kind == "ff":
        lines.append(f"    wire {state}_next;")
        lines.append(f"    assign {state}_next = {to_verilog(attributes['next_state'])};")
        edges = [clock_edge(attributes["clocked_on"])]
        if clear:
            lines.append(f"    wire {state}_clear;")
            lines.append(f"    assign {state}_clear = {to_verilog(clear)};")
            edges.append(f"posedge {state}_clear")
        if preset:
            lines.append(f"    wire {state}_preset;")
            lines.append(f"    assign {state}_preset = {to_verilog(preset)};")
            edges.append(f"posedge {state}_preset")
        clock = edges[0].split()[1]
        level = "1'b0" if edges[0].startswith("negedge") else "1'b1"
        lines.append("")
        lines.append("    // Merge to X on a clock edge from or to an unknown level")
        lines.append(f"    always @({' or '.join(edges)}) begin")
        prefix = "if"
        if clear:
            lines.append(f"        {prefix} ({state}_clear === 1'b1)")
            lines.append(f"            {state} <= 1'b0;")
            prefix = "else if"
        if preset:
            lines.append(f"        {prefix} ({state}_preset === 1'b1)")
            lines.append(f"            {state} <= 1'b1;")
            prefix = "else if"
        lines.append(f"        {prefix} ({clock} === {level})")
        lines.append(f"            {state} <= {state}_next;")
        lines.append(f"        else if ({state} !== {state}_next)")
        lines.append(f"            {state} <= 1'bx;")
        lines.append("    end")
    else:
        lines.append(f"    wire {state}_enable;")
        lines.append(f"    wire {state}_data;")
        lines.append(f"    assign {state}_enable = {to_verilog(attributes['enable'])};")
        lines.append(f"    assign {state}_data = {to_verilog(attributes['data_in'])};")
        lines.append("")
        lines.append(f"    always @* begin")
        if clear:
            lines.append(f"        if ({to_verilog(clear)} === 1'b1)")
            lines.append(f"            {state} = 1'b0;")
            lines.append(f"        else if ({state}_enable === 1'b1)")
        else:
            lines.append(f"        if ({state}_enable === 1'b1)")
        lines.append(f"            {state} = {state}_data;")
        lines.append(f"        else if ({state}_enable !== 1'b0 && {state} !== {state}_data)")
        lines.append(f"            {state} = 1'bx;")
        lines.append("    end")

    if pair:
        lines.append(f"    assign {pair} = ~{state};")
    return lines


def sequential(name, pins, functions, registers):
    lines = [f"module {name} ({', '.join(pin for pin, _ in pins)});"]
    lines += port_lines(pins)
    lines.append("")
    for kind, group in registers:
        state = group["arguments"][0]
        pair = group["arguments"][1] if len(group["arguments"]) > 1 else None
        if pair and not any(re.search(rf"\b{pair}\b", function) for _, function in functions):
            pair = None
        lines += register_state(kind, state, pair, group)
        lines.append("")
    for pin, function in functions:
        lines.append(f"    assign {pin} = {to_verilog(function)};")
    lines.append("endmodule")
    return lines


def clock_gate(name, pins):
    # The enable latch is open while CLK is low, as in the kit's
    # statetable, and an unknown CLK makes the latch unknown.
    names = {pin for pin, _ in pins}
    enable = "ENA | SE" if "SE" in names else "ENA"
    return [
        f"module {name} ({', '.join(pin for pin, _ in pins)});",
        *port_lines(pins),
        "",
        "    reg enable_latch;",
        "",
        "    always @* begin",
        "        if (CLK === 1'b0)",
        f"            enable_latch = {enable};",
        f"        else if (CLK !== 1'b1 && enable_latch !== ({enable}))",
        "            enable_latch = 1'bx;",
        "    end",
        "",
        "    assign GCLK = CLK & enable_latch;",
        "endmodule",
    ]


def cell_model(name, body):
    cell, _ = parse_group(body)
    pins = []
    functions = []
    registers = []
    for group in cell["groups"]:
        if group["name"] == "pin":
            direction = group["attributes"].get("direction", "input")
            if direction not in ("input", "output", "inout"):
                continue
            for pin in group["arguments"]:
                pins.append((pin, direction))
                if direction == "output" and "function" in group["attributes"]:
                    functions.append((pin, group["attributes"]["function"]))
        elif group["name"] in ("ff", "latch"):
            registers.append((group["name"], group))
        elif group["name"] == "statetable" and not CLOCK_GATE.match(name):
            raise ValueError(f"{name}: statetable cells are not modelled")
    if CLOCK_GATE.match(name):
        return clock_gate(name, pins)
    outputs = [pin for pin, direction in pins if direction == "output"]
    if not outputs or len(functions) != len(outputs):
        raise ValueError(f"{name}: an output has no function")
    if registers:
        return sequential(name, pins, functions, registers)
    return combinational(name, pins, functions)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_models.py OUTPUT.v NETLIST.v [NETLIST.v ...]")
    output = sys.argv[1]
    netlists = sys.argv[2:]

    # Collect the cells that the netlists instantiate
    wanted = used_cells(netlists)
    print(f"cell_models: {len(wanted)} cell and module types in {len(netlists)} netlist(s)")

    # Build a model for each cell found in the libraries
    models = {}
    for path in library_files():
        missing = wanted - set(models)
        if not missing:
            break
        text = read_text(path)
        for name, body in cell_blocks(text, missing):
            models[name] = cell_model(name, body)

    # Model physical-only cells as empty modules
    for name in sorted(wanted - set(models)):
        if PHYSICAL_ONLY.match(name):
            models[name] = [f"module {name} ();", "endmodule"]

    others = sorted(wanted - set(models))
    kit_cells = [name for name in others if "_ASAP7_75t_" in name]
    if kit_cells:
        sys.exit(f"cell_models: no Liberty model for {' '.join(kit_cells)}")
    if others:
        print(f"cell_models: left to other model files: {' '.join(others)}")

    # Write one module per cell
    with open(output, "w") as handle:
        handle.write("// ASAP7 cell models generated from the kit's SS Liberty files\n\n")
        for name in sorted(models):
            handle.write("\n".join(models[name]) + "\n\n")
    print(f"cell_models: wrote {len(models)} models to {output}")


if __name__ == "__main__":
    main()
