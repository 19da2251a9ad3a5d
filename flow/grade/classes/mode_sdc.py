#!/usr/bin/env python3
"""The constraint files of one mode, in the order that a sign-off configuration lists them.

Usage: mode_sdc.py CONFIG MODE

Prints one absolute path a line. The configuration's paths count from its
project root, the folder above signoff/. Its included files add their modes
to its own, and the mode must be named exactly once among them.
"""

import sys
import tomllib
from pathlib import Path


def modes(root, path, seen):
    if path in seen:
        raise ValueError(f"{path} is included twice")
    seen.add(path)
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    found = list(config.get("mode", []))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        found += modes(root, root / name, seen)
    return found


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    config, mode = Path(sys.argv[1]).resolve(), sys.argv[2]
    root = config.parent.parent
    try:
        named = [entry for entry in modes(root, config, set()) if entry.get("name") == mode]
        if len(named) != 1:
            raise ValueError(f"{config} names mode {mode} {len(named)} times, not once")
        files = named[0].get("sdc", [])
        files = [files] if isinstance(files, str) else files
        if not files:
            raise ValueError(f"{config}: mode {mode} lists no constraints")
        paths = []
        for name in files:
            # Variables and wildcards would need sign-off's own expansion.
            if "$" in name or "*" in name:
                raise ValueError(f"{config}: mode {mode} lists {name}, which this script cannot expand")
            path = root / name
            if not path.is_file():
                raise ValueError(f"{config}: mode {mode} lists {name}, which does not exist")
            paths.append(path)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"mode_sdc: FAIL {error}", file=sys.stderr)
        return 1
    print("\n".join(str(path) for path in paths))
    return 0


if __name__ == "__main__":
    sys.exit(main())
