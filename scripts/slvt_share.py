#!/usr/bin/env python3
import re
import sys
from collections import Counter

LIMIT_PCT = 32
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
MACROS = re.compile(r"^(fakeram\w*|fakeregfile\w*|cmp_lane|cmp_chain)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}

name = r"(?:\\\S+|[A-Za-z_][\w$]*)"
module_pattern = re.compile(r"^\s*module\s+(" + name + r")(.*?)^\s*endmodule\b", re.M | re.S)
instance_pattern = re.compile(r"^\s*(" + name + r")\s+(?:#\s*\([^;]*?\)\s*)?(" + name + r")\s*\(", re.M)


def plain(identifier):
    return identifier.lstrip("\\").strip()


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in module_pattern.finditer(text):
        types = Counter()
        for instance in instance_pattern.finditer(match.group(2)):
            kind = plain(instance.group(1))
            if kind not in KEYWORDS:
                types[kind] += 1
        modules[plain(match.group(1))] = types
    return modules


def expand(module, modules, memo, trail=()):
    if module in memo:
        return memo[module]
    if module in trail:
        sys.exit(f"recursive instance of {module}")
    counts = Counter()
    for kind, number in modules[module].items():
        flavour = CELL.search(kind)
        if MACROS.match(kind):
            counts["macro"] += number
        elif PHYSICAL.match(kind):
            counts["physical"] += number
        elif flavour:
            counts[FLAVOURS[flavour.group(1)]] += number
        elif kind in modules:
            for key, value in expand(kind, modules, memo, trail + (module,)).items():
                counts[key] += number * value
        else:
            counts["unresolved"] += number
            print(f"{module}: no definition for {kind}")
    memo[module] = counts
    return counts


if len(sys.argv) < 2:
    sys.exit("usage: slvt_share.py NETLIST.v [NETLIST.v ...]")

modules = {}
owner = {}
for path in sys.argv[1:]:
    try:
        found = read_modules(path)
    except OSError as error:
        print(f"SLVT SHARE FAIL: {error}")
        sys.exit(1)
    if not found:
        print(f"SLVT SHARE FAIL: no module in {path}")
        sys.exit(1)
    for module in found:
        owner[module] = path
    modules.update(found)

# every module that no other module instantiates is one level
used = {kind for types in modules.values() for kind in types}
levels = [module for module in modules if module not in used and not MACROS.match(module)]
# a partition's netlist is a level of its own even though the top instantiates it
levels += [module for module in modules if MACROS.match(module)]

memo = {}
faults = []
total = Counter()
print(f"{'level':<16} {'cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'SLVT %':>7}  file")
for level in levels:
    counts = expand(level, modules, memo)
    cells = counts["SLVT"] + counts["LVT"] + counts["RVT"]
    share = 100.0 * counts["SLVT"] / cells if cells else 0.0
    print(f"{level:<16} {cells:>8} {counts['SLVT']:>8} {counts['LVT']:>8} {counts['RVT']:>8} {share:>6.1f}%  {owner[level]}")
    if counts["macro"] or counts["physical"]:
        print(f"{'':<16} not counted: {counts['macro']} macros, {counts['physical']} tap, filler and decap cells")
    if cells == 0:
        faults.append(f"{level} has no standard cells")
    if counts["unresolved"]:
        faults.append(f"{level} has {counts['unresolved']} instances without a definition")
    if counts["SLVT"] * 100 > LIMIT_PCT * cells:
        faults.append(f"{level} has {share:.1f}% SLVT cells, above {LIMIT_PCT}%")
    total += counts

cells = total["SLVT"] + total["LVT"] + total["RVT"]
if len(levels) > 1 and cells:
    share = 100.0 * total["SLVT"] / cells
    print(f"{'all netlists':<16} {cells:>8} {total['SLVT']:>8} {total['LVT']:>8} {total['RVT']:>8} {share:>6.1f}%")

for fault in faults:
    print(f"SLVT SHARE FAIL: {fault}")
if faults:
    sys.exit(1)
print(f"SLVT SHARE PASS: at most {LIMIT_PCT}% SLVT cells at every level")
