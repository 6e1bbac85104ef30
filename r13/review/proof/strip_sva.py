#!/usr/bin/env python3
"""Copies an RTL file for the write_beats_reset proof without its concurrent
assertions (statements "LABEL: assert property (...);"), which the proof's
reader (Yosys read_slang) cannot take. The assertions hold no logic, so the
module's function is unchanged; everything else is copied as it is, and the
script fails if a removed statement is anything but such an assertion or if
an "assert property" is left.

    python3 r13/review/proof/strip_sva.py IN.sv OUT.sv
"""

import re
import sys
from pathlib import Path

STATEMENT = re.compile(r"^[ \t]*\w+:[ \t]*assert property \((?:.|\n)*?\);[ \t]*\n", re.MULTILINE)


def main():
    source = Path(sys.argv[1])
    target = Path(sys.argv[2])
    text = source.read_text()
    removed = STATEMENT.findall(text)
    stripped = STATEMENT.sub("", text)
    for statement in removed:
        body = statement.split(":", 1)[1]
        if not body.strip().startswith("assert property (") or body.count(";") != 1:
            raise SystemExit(f"{source}: not a lone assertion: {statement!r}")
    if "assert property" in stripped:
        raise SystemExit(f"{source}: an assertion is left after stripping")
    target.write_text(stripped)
    print(f"{target}: {len(removed)} assertions left out of {source}")


if __name__ == "__main__":
    main()
