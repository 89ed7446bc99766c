#!/usr/bin/env python3
"""Holds the pin order written by the pin stage and the abstract's pins to
the committed order."""
import csv
import re
import sys


def read_order(path):
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    order = {}
    for row in csv.DictReader(rows):
        order.setdefault(row["edge"], []).append((int(row["index"]), row["pin"], row["layer"]))
    return {edge: [(pin, layer) for _, pin, layer in sorted(pins)] for edge, pins in order.items()}


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise SystemExit(f"PIN ORDER FAIL no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = re.search(r"LAYER (\S+)", body)
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if not layer or not rect:
            raise SystemExit(f"PIN ORDER FAIL pin {name} has no shape in {path}")
        x0, y0, x1, y1 = map(float, rect.groups())
        if abs(y1 - height) < 1e-3:
            edge, position = "north", x0
        elif abs(y0) < 1e-3:
            edge, position = "south", x0
        elif abs(x1 - width) < 1e-3:
            edge, position = "east", y0
        elif abs(x0) < 1e-3:
            edge, position = "west", y0
        else:
            raise SystemExit(f"PIN ORDER FAIL pin {name} is on no edge of {path}")
        pins.setdefault(edge, []).append((position, name, layer.group(1)))
    return {edge: [(name, layer) for _, name, layer in sorted(found)] for edge, found in pins.items()}


def compare(name, found, committed):
    failures = 0
    for edge in sorted(set(found) | set(committed)):
        ours, theirs = found.get(edge, []), committed.get(edge, [])
        if ours != theirs:
            first = next((i for i, (a, b) in enumerate(zip(ours, theirs)) if a != b), min(len(ours), len(theirs)))
            print(f"PIN ORDER FAIL {name}, {edge} edge: {len(ours)} pins against {len(theirs)}, first difference at index {first}")
            failures += 1
    return failures


if len(sys.argv) < 3:
    raise SystemExit("usage: check_pin_order.py COMMITTED.csv BUILT.csv|ABSTRACT.lef ...")
committed = read_order(sys.argv[1])
if not committed:
    raise SystemExit(f"PIN ORDER FAIL no pins in {sys.argv[1]}")
failures = 0
for path in sys.argv[2:]:
    found = read_lef(path) if path.endswith(".lef") else read_order(path)
    failures += compare(path, found, committed)
if failures:
    sys.exit(1)
print(f"PIN ORDER PASS {sum(len(pins) for pins in committed.values())} pins on {len(committed)} edges")
