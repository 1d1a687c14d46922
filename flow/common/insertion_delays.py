#!/usr/bin/env python3
"""Insertion delays of the hand-off views, as rows of the integration notes' clock table.

Reads the Liberty views of one level at the slow, typical and fast corners from a hand-off
folder and prints, for every clock pin that has them, the rising-edge min_clock_tree_path and
max_clock_tree_path in ps as reStructuredText list-table rows.

    insertion_delays.py build/handoff pukeko_cce LABEL

Exits non-zero when a view is missing or a clock pin carries one of the two paths at one corner
but not at another, so that no row is printed from a partial view.
"""
import pathlib
import re
import sys

CORNERS = ("slow", "typical", "fast")
LEVEL_CELL = {"cce_slice": "cce_slice", "cce_slice_eco": "cce_slice",
              "pukeko_cce": "pukeko_cce", "pukeko_cce_eco": "pukeko_cce"}


def pin_blocks(text):
    """Yield (pin name, body) for each pin group of the cell, to the next pin group."""
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'\n\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        yield name, text[start:end]


def paths(text):
    """Rising-edge min and max clock tree path of every pin that has either, in ps."""
    found = {}
    for name, body in pin_blocks(text):
        row = {}
        for kind in ("min", "max"):
            match = re.search(r'timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)'
                              r'\s*\{\s*values\s*\(\s*"([-\d.eE+]+)"' % kind, body)
            if match:
                row[kind] = float(match.group(1))
        if row:
            if len(row) != 2:
                sys.exit("insertion_delays: pin %s has only the %s clock tree path" % (name, list(row)[0]))
            found[name] = row
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    folder, level, label = pathlib.Path(sys.argv[1]), sys.argv[2], sys.argv[3]
    if level not in LEVEL_CELL:
        sys.exit("insertion_delays: unknown level %s" % level)
    by_corner = {}
    for corner in CORNERS:
        view = folder / level / ("%s_%s.lib" % (LEVEL_CELL[level], corner))
        if not view.is_file() or view.stat().st_size == 0:
            sys.exit("insertion_delays: no view %s" % view)
        by_corner[corner] = paths(view.read_text())
    pins = sorted(by_corner["slow"])
    if not pins:
        sys.exit("insertion_delays: no clock tree path in %s" % level)
    for corner in CORNERS:
        if sorted(by_corner[corner]) != pins:
            sys.exit("insertion_delays: clock pins differ between the slow and %s views" % corner)
    for pin in pins:
        print("   * - ``%s_*.lib`` of %s" % (LEVEL_CELL[level], label))
        print("     - ``%s``" % pin)
        for corner in CORNERS:
            row = by_corner[corner][pin]
            print("     - %.1f, %.1f" % (row["min"], row["max"]))


if __name__ == "__main__":
    main()
