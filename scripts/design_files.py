#!/usr/bin/env python3
import glob
import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
files = []
for pattern in design["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        sys.exit(f"{sys.argv[1]}: no file matches {pattern}")
    files += [name for name in matches if name not in files]
print(" ".join(files))
