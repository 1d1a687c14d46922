#!/usr/bin/env python3
"""Scan shift simulation of a routed netlist: every chain is traced in the netlist, flushed in Icarus and compared."""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")
EXTRA_CYCLES = 128


class Failure(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


def tokens_of(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def bit_name(name, index=None):
    return name if index is None else f"{name}[{index}]"


def parse_netlist(path, modules):
    tokens = tokens_of(path)
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise Failure(f"{path}: expected '{value}' near token {position} ({' '.join(tokens[position:position + 8])})")
        position += 1

    def parse_range():
        nonlocal position
        expect("[")
        high = int(tokens[position])
        expect(tokens[position])
        expect(":")
        low = int(tokens[position])
        position += 1
        expect("]")
        return high, low

    def parse_expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            parts = []
            while tokens[position] != "}":
                parts.append(parse_expression())
                if tokens[position] == ",":
                    position += 1
            position += 1
            return ("concat", parts)
        if token == ")":
            return ("none",)
        if "'" in token:
            position += 1
            return ("constant", token)
        position += 1
        if tokens[position] == "[":
            position += 1
            high = int(tokens[position])
            position += 1
            if tokens[position] == ":":
                low = int(tokens[position + 1])
                position += 3
                return ("slice", token, high, low)
            position += 1
            return ("bit", token, high)
        return ("name", token)

    while position < len(tokens):
        expect("module")
        module = Module(tokens[position])
        modules[module.name] = module
        position += 1
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    module.ports.append(tokens[position])
                position += 1
            position += 1
        expect(";")
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                span = parse_range() if tokens[position] == "[" else None
                while True:
                    name = tokens[position]
                    position += 1
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                position += 1
                left = parse_expression()
                expect("=")
                right = parse_expression()
                expect(";")
                module.assigns.append((left, right))
            else:
                cell = keyword
                name = tokens[position + 1]
                position += 2
                expect("(")
                connections = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    connections[pin] = parse_expression()
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                position += 1
                expect(";")
                module.instances.append((cell, name, connections))
        position += 1


def expand(module, expression):
    """Bits of an expression, most significant first."""
    kind = expression[0]
    if kind == "none":
        return []
    if kind == "constant":
        value = expression[1]
        width, digits = value.split("'")
        base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
        number = int(digits[1:].replace("_", ""), base)
        width = int(width) if width else 32
        return [f"const{(number >> bit) & 1}" for bit in reversed(range(width))]
    if kind == "concat":
        return [bit for part in expression[1] for bit in expand(module, part)]
    if kind == "bit":
        return [bit_name(expression[1], expression[2])]
    if kind == "slice":
        step = -1 if expression[2] >= expression[3] else 1
        return [bit_name(expression[1], index) for index in range(expression[2], expression[3] + step, step)]
    name = expression[1]
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [bit_name(name, index) for index in range(high, low + step, step)]
    return [name]


def port_bits(module, port):
    return expand(module, ("name", port))


def read_cells(path):
    """Pin directions and buffer or inverter function of every model."""
    cells = {}
    for match in re.finditer(r"module\s+(\S+)\s*\((.*?)\);(.*?)endmodule", Path(path).read_text(), re.S):
        body = match.group(3)
        inputs = re.findall(r"^\s*input\s+(\w+);", body, re.M)
        outputs = re.findall(r"^\s*output\s+(\w+);", body, re.M)
        kind = None
        assigns = re.findall(r"assign\s+(\w+)\s*=\s*(.*?);", body)
        if len(inputs) == 1 and len(outputs) == 1 and len(assigns) == 1:
            function = assigns[0][1].replace("(", "").replace(")", "").replace(" ", "")
            kind = {inputs[0]: "buffer", "~" + inputs[0]: "inverter"}.get(function)
        cells[match.group(1)] = {"inputs": inputs, "outputs": outputs, "kind": kind}
    if not cells:
        raise Failure(f"{path}: no cell model")
    return cells


class Level:
    """Connectivity of one module of the netlist, bit by bit."""

    def __init__(self, module, modules, cells):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.instance_pins = {}
        self.flops = []
        for cell, name, connections in module.instances:
            pins = {}
            for pin, expression in connections.items():
                if cell in modules:
                    bits = expand(module, expression)
                    targets = port_bits(modules[cell], pin)
                    if len(bits) != len(targets):
                        raise Failure(f"{module.name}: {name}.{pin} has {len(bits)} bits for {len(targets)}")
                    for bit, target in zip(bits, targets):
                        pins[target] = bit
                        if modules[cell].directions.get(pin) == "input":
                            self.loads.setdefault(bit, []).append((name, target))
                        else:
                            self.drivers.setdefault(bit, []).append(f"{name}.{target}")
                else:
                    bits = expand(module, expression)
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                        model = cells.get(cell)
                        if model and pin in model["inputs"]:
                            self.loads.setdefault(bits[0], []).append((name, pin))
                        elif model and pin in model["outputs"]:
                            self.drivers.setdefault(bits[0], []).append(f"{name}.{pin}")
            self.instance_pins[name] = (cell, pins)
            model = cells.get(cell)
            if model and "SI" in model["inputs"] and "SE" in model["inputs"]:
                self.flops.append(name)
        self.flop_set = set(self.flops)
        for left, right in module.assigns:
            for target, source in zip(expand(module, left), expand(module, right)):
                self.loads.setdefault(source, []).append(("assign", target))
                self.drivers.setdefault(target, []).append(f"assign from {source}")


def trace_chain(level, start, modules, cells, summaries, netlist_name):
    """Follows one chain from an input bit to an output port: flops, inversions, flops met."""
    module = level.module
    outputs = set(port_bits(module, "scan_out"))
    net = start
    length = 0
    parity = 0
    members = []
    limit = len(level.flops) + sum(summary[1] for summaries_of in summaries.values() for summary in summaries_of.values())
    while True:
        terminals = []
        pending = [(net, parity)]
        seen = set()
        while pending:
            current, current_parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(level.drivers.get(current, [])) > 1:
                raise Failure(f"{netlist_name}: chain from {start} runs on {current}, which has "
                              f"{len(level.drivers[current])} drivers ({', '.join(level.drivers[current][:3])})")
            if current in outputs:
                terminals.append(("port", current, current_parity))
            for instance, pin in level.loads.get(current, []):
                if instance == "assign":
                    pending.append((pin, current_parity))
                    continue
                cell, pins = level.instance_pins[instance]
                if cell in summaries and pin in summaries[cell]:
                    terminals.append(("block", instance, pin, current_parity))
                elif cell in cells:
                    model = cells[cell]
                    if pin == "SI" and instance in level.flop_set:
                        terminals.append(("flop", instance, current_parity))
                    elif model["kind"] in ("buffer", "inverter") and model["outputs"][0] in pins:
                        flip = 1 if model["kind"] == "inverter" else 0
                        pending.append((pins[model["outputs"][0]], current_parity ^ flip))
        if len(terminals) != 1:
            found = ", ".join(str(terminal[:2]) for terminal in terminals) or "nothing"
            raise Failure(f"{netlist_name}: chain from {start} reaches {found} after {length} flops")
        terminal = terminals[0]
        if terminal[0] == "port":
            return terminal[1], length, terminal[2], members
        if terminal[0] == "flop":
            # The kit's scan flops have QN only, so every flop inverts the chain
            instance = terminal[1]
            pins = level.instance_pins[instance][1]
            output = "QN" if "QN" in pins else "Q"
            length += 1
            parity = terminal[2] ^ (1 if output == "QN" else 0)
            members.append(instance)
            net = pins[output]
        else:
            instance, pin = terminal[1], terminal[2]
            cell, pins = level.instance_pins[instance]
            end, block_length, block_parity = summaries[cell][pin]
            length += block_length
            parity = terminal[3] ^ block_parity
            members.append((instance, pin))
            net = pins[end]
        if length > limit:
            raise Failure(f"{netlist_name}: chain from {start} loops")


def chain_pairs(module):
    if "scan_in" not in module.directions or "scan_out" not in module.directions:
        raise Failure(f"{module.name}: no scan_in and scan_out ports")
    inputs = port_bits(module, "scan_in")
    outputs = port_bits(module, "scan_out")
    return list(zip(inputs, outputs))


def trace_module(name, modules, cells, summaries, netlist_name):
    level = Level(modules[name], modules, cells)
    chains = {}
    on_chain = set()
    for start, expected_end in chain_pairs(modules[name]):
        end, length, parity, members = trace_chain(level, start, modules, cells, summaries, netlist_name)
        if end != expected_end:
            raise Failure(f"{netlist_name}: chain from {start} ends on {end}, not {expected_end}")
        chains[start] = (end, length, parity, members)
        on_chain.update(member for member in members if isinstance(member, str))
    return level, chains, on_chain


def break_chain(source, target, level, chains, netlist_name):
    """Copy of a netlist in which one flop of a chain takes the scan input of the flop before it."""
    ordered = sorted(chains, key=lambda bit: int(re.search(r"\[(\d+)\]", bit).group(1)))
    for start in ordered[len(ordered) // 2:] + ordered:
        members = chains[start][3]
        if len(members) >= 4 and all(isinstance(member, str) for member in members[2:4]):
            break
    else:
        raise Failure(f"{netlist_name}: no chain with four flops of its own for the planted fault")
    previous, victim = members[2], members[3]
    previous_input = level.instance_pins[previous][1]["SI"]
    text = Path(source).read_text()
    name = victim + " " if victim.startswith("\\") else victim
    at = text.find(f" {name} (")
    if at < 0:
        raise Failure(f"{netlist_name}: instance {victim} not found for the planted fault")
    close = text.find(";", at)
    block = text[at:close]
    wire = previous_input + " " if previous_input.startswith("\\") else previous_input
    changed = re.sub(r"\.SI\([^()]*\)", lambda match: f".SI({wire})", block)
    if changed == block:
        raise Failure(f"{netlist_name}: no SI pin on {victim}")
    Path(target).write_text(text[:at] + changed + text[close:])
    return start, victim


def write_bench(path, module, clocks_of, pattern_file, count, samples_file):
    lines = ["`timescale 1ps/1ps", "module scan_shift_tb;"]
    connections = []
    for port in module.ports:
        span = module.ranges.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        if module.directions[port] == "input":
            lines.append(f"  reg {width}{port};")
        else:
            lines.append(f"  wire {width}{port};")
        connections.append(f".{port}({port})")
    span = module.ranges["scan_in"]
    lines.append(f"  reg [{span[0]}:{span[1]}] pattern [0:{count - 1}];")
    lines.append("  integer cycle, samples;")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines.append("  initial begin")
    for port in module.ports:
        if module.directions[port] != "input" or port == "scan_in":
            continue
        value = 1 if port in ("scan_en", "test_mode") or port.endswith("_rst_n") else 0
        lines.append(f"    {port} = {value};")
    lines.append(f"    $readmemb(\"{pattern_file}\", pattern);")
    lines.append(f"    samples = $fopen(\"{samples_file}\", \"w\");")
    lines.append(f"    for (cycle = 0; cycle < {count}; cycle = cycle + 1) begin")
    lines.append("      scan_in = pattern[cycle];")
    lines.append("      #4000 $fdisplay(samples, \"%b\", scan_out);")
    lines.append(f"      {' '.join(f'{clock} = 1;' for clock in clocks_of)}")
    lines.append(f"      #5000 {' '.join(f'{clock} = 0;' for clock in clocks_of)}")
    lines.append("      #1000;")
    lines.append("    end")
    lines.append("    $fclose(samples);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlist of a level, the lowest first")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", action="store_true", help="simulate a copy with one chain broken")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        cells = read_cells(arguments.cells)
        modules = {}
        owner = {}
        for netlist in arguments.netlist:
            before = set(modules)
            parse_netlist(netlist, modules)
            for name in set(modules) - before:
                owner[name] = netlist
        if arguments.top not in modules:
            raise Failure(f"module {arguments.top} is in none of the netlists")

        # Chains of each level, the lowest first
        summaries = {}
        levels = {}
        for netlist in arguments.netlist:
            for name in [name for name in modules if owner[name] == netlist]:
                if "scan_in" not in modules[name].directions:
                    continue
                level, chains, on_chain = trace_module(name, modules, cells, summaries, netlist)
                levels[name] = (level, chains)
                summaries[name] = {start: chains[start][:3] for start in chains}
                lengths = [chain[1] for chain in chains.values()]
                print(f"{name}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
                      f"{len(on_chain)} of {len(level.flops)} own scan flops on them")
                if len(on_chain) != len(level.flops):
                    missing = sorted(set(level.flops) - on_chain)[:3]
                    raise Failure(f"{name}: {len(level.flops) - len(on_chain)} scan flops on no chain, e.g. {missing}")
                blocks = [instance for cell, instance, _ in modules[name].instances if cell in summaries and cell != name]
                if blocks:
                    print(f"{name}: chains pass through {len(blocks)} blocks ({', '.join(sorted(blocks))})")
        if arguments.top not in levels:
            raise Failure(f"{arguments.top} has no scan chains")
        top_level, chains = levels[arguments.top]

        # Netlists to simulate, one chain broken in a copy for the planted fault
        simulated = list(arguments.netlist)
        if arguments.fault:
            source = owner[arguments.top]
            copy = out / "fault.v"
            start, victim = break_chain(source, copy, top_level, chains, source)
            simulated[simulated.index(source)] = str(copy)
            print(f"fault planted: on the chain from {start}, {victim} takes the scan input of the flop before it")

        # Patterns: a fixed head, then random bits, different on every chain
        module = modules[arguments.top]
        inputs = port_bits(module, "scan_in")
        longest = max(chain[1] for chain in chains.values())
        count = longest + EXTRA_CYCLES
        generator = random.Random(2026)
        patterns = {start: [0, 0, 1, 1, 0, 1] + [generator.randint(0, 1) for _ in range(count - 6)] for start in inputs}
        (out / "pattern.mem").write_text(
            "\n".join("".join(str(patterns[bit][cycle]) for bit in inputs) for cycle in range(count)) + "\n")
        clocks = [port for port in module.ports if port.endswith("clk") and module.directions[port] == "input"]
        write_bench(out / "scan_shift_tb.v", module, clocks, "pattern.mem", count, "samples.txt")

        # Icarus
        command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(out / "scan_shift.vvp"),
                   str(out / "scan_shift_tb.v"), arguments.cells] + arguments.model + simulated
        extra = out / "physical_cells.v"
        compiled = subprocess.run(command, capture_output=True, text=True)
        if compiled.returncode != 0:
            unknown = sorted(set(re.findall(r"Unknown module type: (\S+)", compiled.stderr)))
            empty = [cell for cell in unknown if not any(
                connections for m in modules.values() for c, _, connections in m.instances if c == cell)]
            if unknown and empty == unknown:
                extra.write_text("".join(f"module {cell} ();\nendmodule\n" for cell in empty))
                print(f"physical cells without pins, simulated as empty: {' '.join(empty)}")
                compiled = subprocess.run(command + [str(extra)], capture_output=True, text=True)
        if compiled.returncode != 0:
            raise Failure("iverilog failed: " + compiled.stderr.strip()[-2000:])
        simulation = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=out, capture_output=True, text=True)
        if simulation.returncode != 0:
            raise Failure("vvp failed: " + simulation.stderr.strip()[-2000:])
        samples = (out / "samples.txt").read_text().split()
        if len(samples) != count or any(len(sample) != len(inputs) for sample in samples):
            raise Failure(f"samples.txt has {len(samples)} lines, expected {count} of {len(inputs)} bits")
    except (Failure, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL scan_shift: {error}")
        return 1

    # Every scan_out against its scan_in, delayed by the chain's length and inverted by its parity
    failed = 0
    for position, start in enumerate(inputs):
        end, length, parity, _ = chains[start]
        compared = 0
        wrong = []
        for cycle in range(length, count):
            expected = str(patterns[start][cycle - length] ^ parity)
            seen = samples[cycle][position]
            compared += 1
            if seen != expected:
                wrong.append(cycle)
        status = "PASS" if not wrong and compared > 0 else "FAIL"
        failed += status == "FAIL"
        polarity = "inverted" if parity else "true"
        print(f"{status} chain {start} -> {end}: {length} flops, {polarity}, {compared - len(wrong)} of {compared} bits"
              + (f", first miss at cycle {wrong[0]}" if wrong else ""))
    print(f"{len(inputs) - failed} chains passed, {failed} failed, {count} shift cycles")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
