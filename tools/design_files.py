#!/usr/bin/env python3
"""Print the RTL files of a design file, in order, one line."""

import json
import sys

with open(sys.argv[1]) as source:
    design = json.load(source)
print(" ".join(design["files"]))
