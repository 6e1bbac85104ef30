#!/usr/bin/env python3
"""Checks that sign-off power runs of one level read one layout (release 1.5, section 1):
the layout each run exported (RUN/layout/final.def, sign-off's own copy of the level's
routed DEF at the time of the run) must be the same file, byte for byte, in every run
given. A level whose layout was rebuilt between two of its window runs fails here, so that
its tables never mix two layouts. Exits 1 on a missing file or a difference.

    python3 r15/power/same_layout.py RUN_DIR RUN_DIR ...
"""
import hashlib
import sys
from pathlib import Path


def fail(message):
    print(f"same_layout.py: FAIL {message}")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return hasher.hexdigest()


def main():
    runs = sys.argv[1:]
    if len(runs) < 2:
        fail("give two run folders or more")
    digests = {run: digest(Path(run) / "layout" / "final.def") for run in runs}
    first = runs[0]
    differ = [run for run in runs if digests[run] != digests[first]]
    for run in runs:
        print(f"{digests[run][:16]}  {run}/layout/final.def")
    if differ:
        fail(f"{len(differ)} runs read another layout than {first}: {', '.join(differ)}")
    print(f"same_layout.py: {len(runs)} runs read one layout ({digests[first][:16]})")


if __name__ == "__main__":
    main()
