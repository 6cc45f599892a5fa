#!/usr/bin/env python3
# ==============================================================================
# frozen_sources.py : checksums of the frozen levels' function sources
# ==============================================================================
"""Lists every file that the bench, mutant and coverage checks of a frozen
level read, from its sign-off configuration and design description, with its
SHA-256. --write records them in signoff/frozen_sources.txt; --check exits 1
when a listed file is missing or changed, a pattern matches nothing, or the
configuration now names a file that the list lacks."""

import argparse
import glob
import hashlib
import json
import os
import re
import sys
import tomllib

LIST = "signoff/frozen_sources.txt"

# Frozen levels, with the [vars] values that CI passes to their runs
LEVELS = {
    "ste_tile": {},
    "ste_trk": {},
    "ste_trk_eco": {"removed_cells": "signoff/ste_trk_eco_unbuilt.toml"},
    "ste_tile_lp": {},
    "ste_trk_lp": {},
    "ste_tile_spare": {},
    "ste_trk_spare": {},
    "ste_tile_1100": {},
}

# Files that the configuration reaches only through make: the ECO level's
# tree is the release 1.0 tree with these patches applied, and release 1.2's
# tree, which the low-power and spare levels read, that tree with change 2's;
# the 1.1 GHz tile reads release 1.3's, which adds change 3's
PATCHES = {
    "ste_trk_eco": ["eco/[0-9]_*.patch"],
    "ste_tile_lp": ["eco/[0-9]_*.patch", "eco/lp/*.patch"],
    "ste_trk_lp": ["eco/[0-9]_*.patch", "eco/lp/*.patch"],
    "ste_tile_spare": ["eco/[0-9]_*.patch", "eco/lp/*.patch"],
    "ste_trk_spare": ["eco/[0-9]_*.patch", "eco/lp/*.patch"],
    "ste_tile_1100": ["eco/[0-9]_*.patch", "eco/lp/*.patch", "eco/metal/*.patch"],
}

VARIABLE = re.compile(r"\$(\w+)")


def expand(pattern, variables):
    """A configuration path with its [vars] entries filled in; None for one
    outside the project (the kit or the flow's platform)."""
    def replace(match):
        name = match.group(1)
        if name not in variables:
            raise KeyError(name)
        return variables[name]
    try:
        path = VARIABLE.sub(replace, pattern)
    except KeyError:
        return None
    if os.path.isabs(path):
        return None
    return path


def matches(pattern, problems):
    """Files under a glob pattern or a folder, sorted; a pattern that matches
    nothing is a problem."""
    found = []
    for path in sorted(glob.glob(pattern)):
        if os.path.isdir(path):
            for root, folders, files in os.walk(path):
                folders.sort()
                found.extend(os.path.join(root, name) for name in sorted(files))
        else:
            found.append(path)
    found = [path for path in found if "__pycache__" not in path and not path.endswith(".pyc")]
    if not found:
        problems.append(f"no file for {pattern}")
    return found


def as_list(value):
    if value is None:
        return []
    return value if isinstance(value, list) else [value]


def configuration_files(path, variables, problems, seen):
    """The configuration and every file it includes, and the sources that
    its modes, macro models and extra benches name."""
    if path in seen:
        return []
    seen.add(path)
    if not os.path.isfile(path):
        problems.append(f"no configuration {path}")
        return []
    with open(path, "rb") as handle:
        settings = tomllib.load(handle)
    variables = {**settings.get("vars", {}), **variables}
    files = [path]
    for include in as_list(settings.get("include")):
        name = expand(include, variables)
        if name is not None:
            files += configuration_files(name, variables, problems, seen)
    named = []
    for mode in settings.get("mode", []):
        named += as_list(mode.get("sdc"))
    for macro in settings.get("macro", []):
        named += as_list(macro.get("model"))
    for bench in settings.get("extra_bench", []):
        named += as_list(bench.get("files")) + as_list(bench.get("inc"))
    named += as_list(settings.get("sim", {}).get("models"))
    for pattern in named:
        name = expand(pattern, variables)
        if name is not None:
            files += matches(name, problems)
    design = settings.get("design")
    if design:
        files += design_files(design, problems)
    return files


def design_files(path, problems):
    """The design description, its RTL, bench, vectors and model."""
    if not os.path.isfile(path):
        problems.append(f"no design description {path}")
        return []
    with open(path) as handle:
        design = json.load(handle)
    bench = design.get("bench", {})
    patterns = design.get("files", []) + design.get("inc", [])
    patterns += bench.get("files", []) + bench.get("inc", []) + bench.get("data", [])
    patterns += as_list(design.get("model"))
    files = [path]
    for pattern in patterns:
        files += matches(pattern, problems)
    return files


def level_files(level, problems):
    files = configuration_files(f"signoff/{level}.toml", dict(LEVELS[level]), problems, set())
    for pattern in PATCHES.get(level, []):
        files += matches(pattern, problems)
    return sorted(set(files))


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_list():
    recorded = {}
    with open(LIST) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or fields[0] not in LEVELS or len(fields[1]) != 64:
                raise ValueError(f"{LIST}:{number}: unreadable line: {line.rstrip()}")
            recorded.setdefault(fields[0], {})[fields[2]] = fields[1]
    return recorded


def write(problems):
    lines = [
        "# " + "=" * 78,
        "# frozen_sources.txt : checksums of the frozen levels' function sources",
        "# " + "=" * 78,
        "# Written by scripts/frozen_sources.py --write; CI checks it with --check",
        "# in place of these levels' bench, mutant and coverage runs.",
        "",
    ]
    for level in LEVELS:
        for path in level_files(level, problems):
            lines.append(f"{level:<14} {checksum(path)}  {path}")
    if problems:
        return
    with open(LIST, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{LIST}: {len(lines) - 6} files of {len(LEVELS)} levels")


def check(problems):
    try:
        recorded = read_list()
    except (OSError, ValueError) as error:
        problems.append(str(error))
        return
    for level in LEVELS:
        listed = recorded.get(level, {})
        if not listed:
            problems.append(f"{level}: no file listed")
        current = level_files(level, problems)
        for path in current:
            if path not in listed:
                problems.append(f"{level}: {path} is read but not listed")
        changed = 0
        for path, digest in sorted(listed.items()):
            if not os.path.isfile(path):
                problems.append(f"{level}: {path} is listed but missing")
            elif checksum(path) != digest:
                problems.append(f"{level}: {path} changed")
                changed += 1
            elif path not in current:
                problems.append(f"{level}: {path} is listed but no longer read")
        print(f"{level:<14} {len(listed)} files listed, {len(current)} read, {changed} changed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", action="store_true", help="record the files and checksums")
    action.add_argument("--check", action="store_true", help="compare the files with the record")
    arguments = parser.parse_args()

    problems = []
    if arguments.write:
        write(problems)
    else:
        check(problems)
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1
    if arguments.check:
        print("frozen sources: all listed files unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
