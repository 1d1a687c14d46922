#!/usr/bin/env python3
"""Static IR drop of both levels added per rail, from the sign-off command's own reports."""

import argparse
import json
import re
import sys

LEVEL_LIMIT = 1.5
TOTAL_LIMIT = 3.0


class Failure(Exception):
    pass


def drops(path, level):
    """Worst drop of each rail in percent, from the ir check's drop/NET items."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}")
    if report.get("name") != level:
        raise Failure(f"{path} is the report of {report.get('name')!r}, not {level}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Failure(f"{path} has no ir check (verdict {report.get('verdict')})")
    rails = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"([0-9.eE+-]+) %", item.get("text", ""))
        if not match:
            raise Failure(f"{path}: cannot read the drop of {name}: {item.get('text')!r}")
        rails[name[5:]] = (float(match.group(1)), item["text"])
    if not rails:
        first = (check.get("items") or [{}])[0]
        raise Failure(f"{path}: the ir check ({check.get('status')}) measured no rail: {first.get('text', 'no item')}")
    return rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="report.json of the slice's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--fault", action="store_true", help="raise the slice's worst rail to 2%%")
    arguments = parser.parse_args()

    # Each level on its own
    failed = 0
    levels = {}
    for level, path in (("cce_slice", arguments.slice), ("pukeko_cce", arguments.top)):
        try:
            rails = drops(path, level)
        except Failure as error:
            print(f"FAIL ir_drop {level}: {error}")
            failed += 1
            continue
        if arguments.fault and level == "cce_slice":
            rail = max(rails, key=lambda name: rails[name][0])
            rails[rail] = (2.0, "planted")
            print(f"fault planted: slice drop on {rail} read as 2%")
        for rail, (share, text) in sorted(rails.items()):
            passed = share <= LEVEL_LIMIT
            failed += not passed
            print(f"{'PASS' if passed else 'FAIL'} ir_drop {level} {rail}: {share:.3f}%, limit {LEVEL_LIMIT:g}% ({text})")
        levels[level] = rails

    # Both levels added
    if len(levels) < 2:
        print("FAIL ir_drop total: needs the figures of both levels")
        return 1
    slice_drops, top_drops = levels["cce_slice"], levels["pukeko_cce"]
    if set(slice_drops) != set(top_drops):
        print(f"FAIL ir_drop total: rails differ, slice {sorted(slice_drops)}, top {sorted(top_drops)}")
        return 1
    for rail in sorted(slice_drops):
        total = slice_drops[rail][0] + top_drops[rail][0]
        passed = total <= TOTAL_LIMIT
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} ir_drop total {rail}: {slice_drops[rail][0]:.3f}% + "
              f"{top_drops[rail][0]:.3f}% = {total:.3f}%, limit {TOTAL_LIMIT:g}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
