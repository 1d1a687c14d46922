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
        raise Failure(f"{level}: cannot read {path}: {error}")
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
    parser.add_argument("--fault", action="store_true", help="raise the slice's worst rail to 2%")
    arguments = parser.parse_args()

    try:
        slice_drops = drops(arguments.slice, "cce_slice")
        top_drops = drops(arguments.top, "pukeko_cce")
        if set(slice_drops) != set(top_drops):
            raise Failure(f"rails differ: slice {sorted(slice_drops)}, top {sorted(top_drops)}")
    except Failure as error:
        print(f"FAIL ir_drop: {error}")
        return 1

    if arguments.fault:
        rail = max(slice_drops, key=lambda name: slice_drops[name][0])
        slice_drops[rail] = (2.0, "planted")
        print(f"fault planted: slice drop on {rail} read as 2%")

    failed = 0
    for rail in sorted(slice_drops):
        slice_share, slice_text = slice_drops[rail]
        top_share, top_text = top_drops[rail]
        print(f"{rail}: slice {slice_text}; top {top_text}")
        total = slice_share + top_share
        passed = slice_share <= LEVEL_LIMIT and top_share <= LEVEL_LIMIT and total <= TOTAL_LIMIT
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} ir_drop {rail}: slice {slice_share:.3f}% + top {top_share:.3f}% = "
              f"{total:.3f}%, limit {TOTAL_LIMIT:g}% ({LEVEL_LIMIT:g}% each level)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
