#!/usr/bin/env python3
"""SDC of each sign-off mode of one level, with every file that it sources, copied into the hand-off."""

import pathlib
import re
import shutil
import sys
import tomllib


def sourced(path):
    names = []
    for line in path.read_text().splitlines():
        match = re.match(r"\s*source\s+(\S+)", line)
        if match:
            names.append(match.group(1))
    return names


def main():
    level, config, out = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    with open(config, "rb") as stream:
        modes = tomllib.load(stream).get("mode", [])
    if not modes:
        sys.exit(f"FAIL handoff: {config} lists no [[mode]]")

    # Modes of each file, in the order first read
    files = {}
    for mode in modes:
        pending = list(mode["sdc"])
        while pending:
            name = pending.pop(0)
            path = pathlib.Path(name)
            if not path.is_file() or path.stat().st_size == 0:
                sys.exit(f"FAIL handoff: {name}, an SDC of mode {mode['name']} of {level}, is missing or empty")
            if mode["name"] not in files.setdefault(name, []):
                files[name].append(mode["name"])
                pending.extend(sourced(path))

    # Paths inside the repository keep their place under sdc/, and an absolute one keeps its whole path there
    for name, names in files.items():
        target = pathlib.Path(level, "sdc", name.lstrip("/"))
        (out / target).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(name, out / target)
        print("\t".join([level, "sdc", "-", " ".join(names), str(target), name, "-"]))


if __name__ == "__main__":
    main()
