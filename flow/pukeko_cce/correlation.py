#!/usr/bin/env python3
"""Correlation of the top's global-route estimates with its extracted routed parasitics.

Reads the files that correlation.tcl writes for both stages and prints, for the same nets,
endpoints and pins: wire capacitance and resistance by the layer that carries most of a net's
routed length, setup and hold slack, and slew.
"""
import argparse
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path


def read_spef(path):
    names = {}
    nets = {}
    current = None
    section = None
    scale = {"C": None, "R": None}
    units = {"PF": 1e3, "FF": 1.0, "OHM": 1e-3, "KOHM": 1.0}
    with open(path) as spef:
        for line in spef:
            match = re.match(r"^\*([CR])_UNIT (\S+) (\S+)", line)
            if match:
                scale[match.group(1)] = float(match.group(2)) * units[match.group(3).upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                match = re.match(r"^\*(\d+) (\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                _, name, cap = line.split()[:3]
                if name.startswith("*"):
                    name = names.get(name[1:], name)
                if None in scale.values():
                    sys.exit(f"FAIL correlation: no C_UNIT or R_UNIT in {path}")
                current = [float(cap) * scale["C"], 0.0]
                nets[name.replace("\\", "")] = current
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "res" and current is not None:
                fields = line.split()
                if len(fields) >= 4:
                    current[1] += float(fields[3]) * scale["R"]
    if not nets:
        sys.exit(f"FAIL correlation: no net read from {path}")
    return nets


def read_def_lengths(path):
    lengths = defaultdict(lambda: defaultdict(float))
    units = None
    in_nets = False
    net = None
    statement = ""
    with open(path) as deffile:
        for line in deffile:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)", statement)
            if match:
                net = match.group(1).replace("\\", "")
                for part in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
                    tokens = part.split()
                    if not tokens:
                        continue
                    layer = tokens[0]
                    points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
                    x = y = None
                    for px, py in points:
                        nx = x if px == "*" else float(px)
                        ny = y if py == "*" else float(py)
                        if x is not None:
                            lengths[net][layer] += abs(nx - x) + abs(ny - y)
                        x, y = nx, ny
            statement = ""
    if units is None or not lengths:
        sys.exit(f"FAIL correlation: no routed net read from {path}")
    return {net: {layer: length / units for layer, length in layers.items()} for net, layers in lengths.items()}


def read_pairs(path):
    values = {}
    with open(path) as table:
        for line in table:
            fields = line.split()
            values[fields[0].replace("\\", "")] = [float(value) for value in fields[1:]]
    if not values:
        sys.exit(f"FAIL correlation: nothing read from {path}")
    return values


def summary(values):
    values = sorted(values)
    return statistics.median(values), values[len(values) // 10], values[(9 * len(values)) // 10]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--route-spef", type=Path, required=True)
    parser.add_argument("--slew-limit", type=float, default=320.0)
    args = parser.parse_args()
    folder = args.folder

    grt = read_spef(folder / "grt_slow.spef")
    route = read_spef(args.route_spef)
    lengths = read_def_lengths(folder / "route.def")

    # Nets by the layer that holds most of their routed length
    by_layer = defaultdict(lambda: {"cap": [], "res": [], "length": 0.0})
    for net, layers in lengths.items():
        if net not in grt or net not in route:
            continue
        total = sum(layers.values())
        layer, length = max(layers.items(), key=lambda item: item[1])
        if total < 10.0 or length < 0.6 * total:
            continue
        grt_cap, grt_res = grt[net]
        route_cap, route_res = route[net]
        if grt_cap <= 0 or grt_res <= 0:
            continue
        by_layer[layer]["cap"].append(route_cap / grt_cap)
        by_layer[layer]["res"].append(route_res / grt_res)
        by_layer[layer]["length"] += total
    print("Wire parasitics, extracted over global-route estimate, nets over 10 um with 60% of their length on one layer")
    print(f"{'layer':6} {'nets':>6} {'length um':>10} {'C median':>9} {'C p10':>7} {'C p90':>7} {'R median':>9} {'R p10':>7} {'R p90':>7}")
    for layer in sorted(by_layer, key=lambda name: int(name[1:]) if name[1:].isdigit() else 99):
        group = by_layer[layer]
        cap = summary(group["cap"])
        res = summary(group["res"])
        print(f"{layer:6} {len(group['cap']):6d} {group['length']:10.0f} {cap[0]:9.3f} {cap[1]:7.3f} {cap[2]:7.3f} {res[0]:9.3f} {res[1]:7.3f} {res[2]:7.3f}")

    # Endpoint slack
    grt_slack = read_pairs(folder / "grt_slack.txt")
    route_slack = read_pairs(folder / "route_slack.txt")
    common = [name for name in route_slack if name in grt_slack]
    for index, kind in ((0, "setup"), (1, "hold")):
        pairs = [(route_slack[name][index], grt_slack[name][index], name) for name in common
                 if abs(route_slack[name][index]) < 1e20 and abs(grt_slack[name][index]) < 1e20]
        near = [pair for pair in pairs if pair[0] < 50.0]
        deltas = [route - estimate for route, estimate, _ in near]
        print(f"\n{kind} slack: {len(pairs)} endpoints on both; {len(near)} under 50 ps after extraction")
        if deltas:
            median, p10, p90 = summary(deltas)
            print(f"  extracted minus estimate on those: median {median:+.1f} ps, p10 {p10:+.1f}, p90 {p90:+.1f}")
        print(f"  {'extracted':>10} {'estimate':>9}  endpoint")
        for route, estimate, name in sorted(pairs)[:12]:
            print(f"  {route:10.1f} {estimate:9.1f}  {name}")

    # Slew
    grt_slew = read_pairs(folder / "grt_slew.txt")
    route_slew = read_pairs(folder / "route_slew.txt")
    pins = [(route_slew[name][0], grt_slew[name][0], name) for name in route_slew if name in grt_slew]
    high = [pin for pin in pins if pin[0] > 0.75 * args.slew_limit]
    print(f"\nslew: {len(pins)} pins on both; {len(high)} over {0.75 * args.slew_limit:.0f} ps after extraction,"
          f" {sum(1 for pin in pins if pin[0] > args.slew_limit)} over {args.slew_limit:.0f}")
    if high:
        median, p10, p90 = summary([route / estimate for route, estimate, _ in high if estimate > 0])
        print(f"  extracted over estimate on those: median {median:.3f}, p10 {p10:.3f}, p90 {p90:.3f}")
    print(f"  {'extracted':>10} {'estimate':>9}  pin")
    for route, estimate, name in sorted(pins, reverse=True)[:12]:
        print(f"  {route:10.1f} {estimate:9.1f}  {name}")


if __name__ == "__main__":
    main()
