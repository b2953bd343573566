#!/usr/bin/env python3
import re
import sys

# The kit ships simulation models for its RVT cells only. The LVT and SLVT
# cells have the same functions and pins, so each one is written here as a
# thin module around its RVT model.
FLAVOURS = ("L", "SL")

header = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;", re.M)
declaration = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)

if len(sys.argv) < 2:
    sys.exit("usage: flavour_cells.py KIT_MODEL.v ...")

count = 0
for path in sys.argv[1:]:
    with open(path) as handle:
        text = handle.read()
    for match in header.finditer(text):
        cell = match.group(1)
        pins = [pin.strip() for pin in match.group(2).split(",")]
        body = text[match.end():text.index("endmodule", match.end())]
        directions = {}
        for kind, names in declaration.findall(body):
            for name in names.split(","):
                directions[name.strip()] = kind
        if set(directions) != set(pins):
            sys.exit(f"{path}: cannot read the pins of {cell}_ASAP7_75t_R")

        for flavour in FLAVOURS:
            print(f"module {cell}_ASAP7_75t_{flavour} ({', '.join(pins)});")
            for pin in pins:
                print(f"  {directions[pin]} {pin};")
            connections = ", ".join(f".{pin}({pin})" for pin in pins)
            print(f"  {cell}_ASAP7_75t_R u_cell ({connections});")
            print("endmodule")
            print()
        count += 1

if count == 0:
    sys.exit("no RVT cell models found in " + " ".join(sys.argv[1:]))
