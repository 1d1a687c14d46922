#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file with its size, sha256 and the run that made it."""

import csv
import datetime
import hashlib
import json
import pathlib
import subprocess
import sys

WRITTEN = {"sdf", "timing"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def made_on(path):
    return datetime.datetime.fromtimestamp(path.stat().st_mtime).strftime("%Y-%m-%d %H:%M")


def main():
    out, signoff, levels = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), sys.argv[3:]
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    tree = "dirty" if status.strip() else "clean"

    # Rows that the make target wrote as it collected each level. A source that the level's sign-off
    # run read is marked as the same file or as changed since, by the checksums in its report. A copy
    # is judged by its own checksum, and a file written from its source by the source's.
    failures, rows, listed = [], [], set()
    for level in levels:
        report = signoff / level / "report.json"
        inputs = json.loads(report.read_text()).get("inputs", {}) if report.is_file() else {}
        listing = out / "logs" / level / "files.tsv"
        entries = [line.rstrip("\n").split("\t") for line in open(listing)] if listing.is_file() else []
        if not entries:
            failures.append(f"level {level} has no collected files")
        for level_name, kind, corner, mode, name, source, log in entries:
            path = out / name
            listed.add(path)
            if not path.is_file() or path.stat().st_size == 0:
                failures.append(f"{name} is missing or empty")
                continue
            log_path = pathlib.Path(log)
            if log == "-" or not log_path.is_file():
                log, log_path = "-", pathlib.Path(source)
            checksum = sha256(path)
            signed_off = "-"
            if source in inputs:
                read = sha256(source) if kind in WRITTEN else checksum
                signed_off = "same" if inputs[source] == read else "changed"
            rows.append([level_name, kind, corner, mode, name, path.stat().st_size, checksum, source,
                         commit, tree, log, made_on(log_path), signed_off])

    # Nothing in a level's folder goes unlisted
    for level in levels:
        for path in sorted((out / level).rglob("*")):
            if path.is_file() and path not in listed:
                failures.append(f"{path.relative_to(out)} is in the hand-off but not in the manifest")

    if failures:
        for failure in failures:
            print(f"FAIL handoff: {failure}")
        sys.exit(1)

    manifest = out / "MANIFEST.csv"
    with open(manifest, "w", newline="") as stream:
        table = csv.writer(stream)
        table.writerow(["level", "kind", "corner", "mode", "file", "bytes", "sha256", "source",
                        "commit", "tree", "made_by", "made_on", "signoff_input"])
        table.writerows(rows)
    size = sum(row[5] for row in rows) / 1e9
    print(f"PASS handoff: {len(rows)} files of {len(levels)} levels, {size:.2f} GB, listed in {manifest}")


if __name__ == "__main__":
    main()
