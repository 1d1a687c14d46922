#!/usr/bin/env python3
"""Print the run record of a hand-off (reStructuredText) from build/handoff/.

Usage: handoff_record.py HANDOFF_FOLDER TITLE_COMMIT [NOTE]

It reads HANDOFF_FOLDER/MANIFEST.csv, as flow/common/handoff_manifest.py writes it, and each
level's timing_summary.csv, as flow/common/handoff_timing.py writes it, and prints the manifest
with the checksums cut to 16 digits and the columns source, commit and tree left out (it states
the commit and tree once, and fails if they differ between rows), then the mode and corner
columns of each timing summary with the worst setup and hold slack and the verdict. NOTE, if
given, is printed as a paragraph after the first one. It fails on a missing or empty file, a
missing column or a level without a timing summary.
"""
import csv
import os
import sys
import textwrap

LEVELS = ("cce_slice", "cce_slice_eco", "pukeko_cce", "pukeko_cce_eco")
MANIFEST_COLUMNS = ("level", "kind", "corner", "mode", "file", "bytes", "sha256", "made_by",
                    "made_on", "signoff_input")
TIMING_COLUMNS = ("mode", "corner", "setup_wns_ns", "hold_wns_ns", "signoff_verdict")


def fail(message):
    sys.stderr.write(f"handoff_record: {message}\n")
    sys.exit(1)


def read_csv(path, columns):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail(f"{path} has no rows")
    missing = [c for c in columns if c not in rows[0]]
    if missing:
        fail(f"{path} lacks the columns {', '.join(missing)}")
    return rows


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"[:-1]


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: handoff_record.py HANDOFF_FOLDER TITLE_COMMIT [NOTE]")
    folder, commit = sys.argv[1], sys.argv[2]
    note = sys.argv[3] if len(sys.argv) == 4 else ""
    rows = read_csv(os.path.join(folder, "MANIFEST.csv"), MANIFEST_COLUMNS + ("commit", "tree"))
    commits = {r["commit"] for r in rows}
    trees = {r["tree"] for r in rows}
    if len(commits) != 1 or len(trees) != 1:
        fail(f"rows from more than one commit or tree: {sorted(commits)} {sorted(trees)}")
    full = commits.pop()
    if not full.startswith(commit):
        fail(f"manifest commit {full} is not {commit}")
    tree = trees.pop()
    levels = sorted({r["level"] for r in rows}, key=lambda lv: LEVELS.index(lv) if lv in LEVELS else 99)
    total = sum(int(r["bytes"]) for r in rows)
    out = [heading(f"Hand-off of the make signoff of commit {commit}", "="), ""]
    out.append(
        f"``make handoff``, at the end of the ``make signoff`` of commit {commit}, collected {len(rows)} files of "
        f"{len(levels)} levels ({total / 1e9:.2f} GB) into ``build/handoff/``. None of them is committed. The "
        "manifest below and the timing summaries are printed by ``flow/common/handoff_record.py`` from the files "
        "that ``flow/common/handoff_manifest.py`` and ``flow/common/handoff_timing.py`` wrote; the checksums are "
        f"cut to 16 digits, and the columns source, commit and tree are left out (commit {full[:12]}, tree "
        f"\"{tree}\" for every file).")
    out[-1] = textwrap.fill(out[-1], 118)
    out.append("")
    if note:
        out += [textwrap.fill(note, 118), ""]
    out += [".. code-block:: text", "", "   " + ",".join(MANIFEST_COLUMNS)]
    for r in rows:
        values = [r[c] if c != "sha256" else r[c][:16] for c in MANIFEST_COLUMNS]
        out.append("   " + ",".join(values))
    out.append("")
    for level in levels:
        timing = read_csv(os.path.join(folder, level, "timing_summary.csv"), TIMING_COLUMNS)
        out += [heading(f"Timing summary of {level}", "-"), "", ".. code-block:: text", "",
                "   " + ",".join(TIMING_COLUMNS)]
        out += ["   " + ",".join(t[c] for c in TIMING_COLUMNS) for t in timing]
        out.append("")
    sys.stdout.write("\n".join(out))


if __name__ == "__main__":
    main()
