#!/usr/bin/env python3
"""Setup and hold of each mode and corner, summarized from one sign-off run's own timing reports."""

import argparse
import csv
import json
import pathlib
import sys


def summary(facts):
    """Worst slack, sum of negative endpoint slacks and worst endpoint of each side, from sta.tsv."""
    worst, total, path = {}, {"max": 0.0, "min": 0.0}, {}
    with open(facts) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "slack":
                side, slack = fields[1], float(fields[4])
                if slack < 0:
                    total[side] += slack
                if side not in path or slack < path[side][0]:
                    path[side] = (slack, fields[6], fields[5])
    if set(worst) != {"max", "min"} or set(path) != {"max", "min"}:
        raise ValueError(f"{facts} has no worst slack or no endpoint of each side")
    return worst, total, path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    try:
        with open(args.signoff / "report.json") as stream:
            verdict = json.load(stream)["verdict"]
        rows = []
        for mode in args.modes:
            for corner in args.corners:
                worst, total, path = summary(args.signoff / "timing" / mode / corner / "sta.tsv")
                rows.append([mode, corner,
                             worst["max"], round(total["max"], 6), path["max"][1], path["max"][2],
                             worst["min"], round(total["min"], 6), path["min"][1], path["min"][2],
                             verdict])
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"FAIL handoff: timing summary of {args.signoff}: {error}")

    with open(args.out, "w", newline="") as stream:
        table = csv.writer(stream)
        table.writerow(["mode", "corner",
                        "setup_wns_ns", "setup_tns_ns", "setup_startpoint", "setup_endpoint",
                        "hold_wns_ns", "hold_tns_ns", "hold_startpoint", "hold_endpoint",
                        "signoff_verdict"])
        table.writerows(rows)


if __name__ == "__main__":
    main()
