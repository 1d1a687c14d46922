#!/usr/bin/env python3
"""Zero-delay Verilog models of the kit's cells, written from the functions in their Liberty files."""

import gzip
import re
import sys


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def expression(text):
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def parse_cells(text):
    cells = {}
    cell = None
    group = None
    depth = 0
    group_depth = 0
    for line in text.splitlines():
        line = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", line)
        if match and depth == 1:
            cell = {"inputs": [], "outputs": {}, "ff": None, "latch": None, "icg": False}
            cells[match.group(1)] = cell
        elif cell is not None:
            match = re.match(r"(pin|ff|latch)\s*\(([^)]*)\)\s*\{", line)
            if match and group is None:
                group = {"kind": match.group(1), "name": match.group(2).strip(), "attributes": {}}
                group_depth = depth
            elif group is not None and depth == group_depth + 1:
                attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if attribute:
                    group["attributes"][attribute.group(1)] = attribute.group(2).strip()
            if re.match(r"clock_gating_integrated_cell\s*:", line):
                cell["icg"] = True
        depth += line.count("{") - line.count("}")
        if group is not None and depth == group_depth:
            attributes = group["attributes"]
            if group["kind"] == "pin":
                direction = attributes.get("direction")
                if direction == "input":
                    cell["inputs"].append(group["name"])
                elif direction == "output":
                    cell["outputs"][group["name"]] = attributes.get("function") or attributes.get("state_function")
            else:
                cell[group["kind"]] = (group["name"].split(","), attributes)
            group = None
        if depth <= 1:
            cell = None
    return cells


def write_model(name, cell):
    ports = cell["inputs"] + list(cell["outputs"])
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  input {pin};" for pin in cell["inputs"]]
    lines += [f"  output {pin};" for pin in cell["outputs"]]

    # Integrated clock gate: enable or test enable latched while the clock is low
    if cell["icg"]:
        lines += [
            "  reg enable_latch;",
            "  always @(CLK or ENA or SE)",
            "    if (!CLK)",
            "      enable_latch = ENA | SE;",
            "  assign GCLK = CLK & enable_latch;",
        ]
        return lines + ["endmodule", ""]

    if cell["ff"]:
        (state, state_bar), attributes = cell["ff"]
        if "clear" in attributes or "preset" in attributes:
            return None
        clock = attributes["clocked_on"]
        edge = f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"
        lines += [f"  reg {state};", f"  always @({edge})", f"    {state} <= {expression(attributes['next_state'])};"]
        lines += [f"  wire {state_bar} = ~{state};"]
    if cell["latch"]:
        (state, state_bar), attributes = cell["latch"]
        if "clear" in attributes or "preset" in attributes:
            return None
        lines += [f"  reg {state};", "  always @*", f"    if ({expression(attributes['enable'])})",
                  f"      {state} = {expression(attributes['data_in'])};"]
        lines += [f"  wire {state_bar} = ~{state};"]
    for pin, function in cell["outputs"].items():
        if function is None:
            return None
        lines.append(f"  assign {pin} = {expression(function)};")
    return lines + ["endmodule", ""]


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_models.py OUT.v LIBERTY...")
    models = {}
    skipped = []
    for path in sys.argv[2:]:
        for name, cell in parse_cells(read_liberty(path)).items():
            if name in models:
                continue
            lines = write_model(name, cell)
            if lines is None:
                skipped.append(name)
            else:
                models[name] = lines
    if not models:
        sys.exit("cell_models: no cell read")
    with open(sys.argv[1], "w") as out:
        out.write("// Written by flow/checks/cell_models.py from the kit's Liberty files\n")
        out.write("`timescale 1ps/1ps\n")
        for lines in models.values():
            out.write("\n".join(lines) + "\n")
    print(f"cell_models: {len(models)} cells written, {len(skipped)} without a plain function left out: {' '.join(skipped)}")


if __name__ == "__main__":
    main()
