#!/usr/bin/env python3
# ============================================================================
# config_files.py : a sign-off configuration and the files it includes
# ============================================================================

import sys
import tomllib
from pathlib import Path


def included(path, seen):
    if path in seen:
        return
    if not Path(path).is_file():
        sys.exit(f"config_files: {path} is missing")
    seen.append(path)
    with open(path, "rb") as text:
        try:
            config = tomllib.load(text)
        except tomllib.TOMLDecodeError as error:
            sys.exit(f"config_files: {path}: {error}")
    names = config.get("include", [])
    for name in [names] if isinstance(names, str) else names:
        included(name, seen)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: config_files.py CONFIG")
    files = []
    included(sys.argv[1], files)
    print("\n".join(files))


if __name__ == "__main__":
    main()
