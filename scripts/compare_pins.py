#!/usr/bin/env python3
"""Pins of revision B against revision A's: west, east and south pins unchanged, north pins at
their x, layer and shape on B's north edge."""

import argparse
import sys
from collections import defaultdict
from decimal import Decimal, InvalidOperation

DIRECTIONS = {"input", "output", "inout", "feedthru"}
USES = {"signal", "clock", "reset", "scan", "tieoff", "analog", "power", "ground"}
SUPPLY_USES = {"power", "ground"}
EDGES = ("west", "east", "south", "north", "none")
KEPT_EDGES = {"west", "east", "south"}


class Shape:
    def __init__(self, fields):
        self.name, self.direction, self.use, self.edge, self.layer = fields[:5]
        self.width, self.height, self.x, self.y = (Decimal(field) for field in fields[5:])

    def key(self):
        along = (self.y, self.x) if self.edge in ("west", "east") else (self.x, self.y)
        return (EDGES.index(self.edge), *along, self.layer, self.width, self.height)

    def size(self):
        return f"{self.width} x {self.height}"

    def top(self):
        return self.y + self.height / 2


def number(field):
    try:
        value = Decimal(field)
    except InvalidOperation:
        return None
    return value if value.is_finite() else None


def read_pins(path, label):
    """Pins by name, the die box of the header, and the complaints about the file."""
    pins = defaultdict(list)
    die = None
    complaints = []
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        return pins, die, [f"{label} pin file {path}: {error.strerror}"]
    for number_of_line, line in enumerate(lines, start=1):
        fields = line.split()
        where = f"{label} {path}:{number_of_line}"
        if not fields:
            continue
        if fields[0] == "#":
            if fields[1:2] == ["die"]:
                box = [number(field) for field in fields[2:]]
                if len(box) != 4 or None in box or box[0] >= box[2] or box[1] >= box[3]:
                    complaints.append(f"{where}: cannot parse the die box: {line}")
                else:
                    die = box
            continue
        if fields[0].startswith("#"):
            continue
        sizes = [number(field) for field in fields[5:]]
        if (len(fields) != 9 or fields[1] not in DIRECTIONS or fields[2] not in USES
                or fields[3] not in EDGES or None in sizes or sizes[0] <= 0 or sizes[1] <= 0):
            complaints.append(f"{where}: cannot parse: {line}")
            continue
        shape = Shape(fields)
        pins[shape.name].append(shape)
    if not pins and not complaints:
        complaints.append(f"{label} pin file {path} holds no pins")
    return pins, die, complaints


def differences(name, a_shape, b_shape, north_top):
    """Complaints about one signal pin shape of A against B's."""
    edge = a_shape.edge
    found = []
    if a_shape.direction != b_shape.direction:
        found.append(f"direction {a_shape.direction} in A, {b_shape.direction} in B")
    if a_shape.layer != b_shape.layer:
        found.append(f"layer {a_shape.layer} in A, {b_shape.layer} in B")
    if (a_shape.width, a_shape.height) != (b_shape.width, b_shape.height):
        found.append(f"shape {a_shape.size()} in A, {b_shape.size()} in B")
    if a_shape.x != b_shape.x:
        found.append(f"x {a_shape.x} in A, {b_shape.x} in B")
    if edge in KEPT_EDGES or b_shape.edge in KEPT_EDGES:
        if a_shape.edge != b_shape.edge:
            found.append(f"edge {a_shape.edge} in A, {b_shape.edge} in B")
        if a_shape.y != b_shape.y:
            found.append(f"y {a_shape.y} in A, {b_shape.y} in B")
    elif edge == "north":
        if b_shape.top() != north_top:
            found.append(f"not on B's north edge: top at y {b_shape.top()} in B, edge at {north_top}")
    else:
        found.append(f"on no die edge in A (edge {edge})")
    return [f"{edge} {name}: {text}" for text in found]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("a_pins", help="revision A's pin file")
    parser.add_argument("b_pins", help="revision B's pin file")
    parser.add_argument("--die", nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="B's die box in um (default: from B's pin file)")
    args = parser.parse_args()

    a_pins, _, a_complaints = read_pins(args.a_pins, "A")
    b_pins, b_die, b_complaints = read_pins(args.b_pins, "B")
    complaints = a_complaints + b_complaints
    if args.die:
        b_die = [number(field) for field in args.die]
        if None in b_die:
            complaints.append(f"cannot parse the die box {' '.join(args.die)}")
    elif b_die is None and not b_complaints:
        complaints.append(f"B {args.b_pins}: no die box in its header and none given")
    if complaints:
        for complaint in complaints:
            print(complaint)
        print("FAIL")
        return 1
    north_top = b_die[3]

    def edge_order(name):
        return ((a_pins.get(name) or b_pins[name])[0].key(), name)

    # Signal pins shape by shape, in edge order. Supply pins are compared by name and layer
    # only, since their straps follow each revision's own grid.
    counts = defaultdict(int)
    for name in sorted(set(a_pins) | set(b_pins), key=edge_order):
        a_shapes = sorted(a_pins.get(name, []), key=Shape.key)
        b_shapes = sorted(b_pins.get(name, []), key=Shape.key)
        edge = (a_shapes or b_shapes)[0].edge
        if not b_shapes:
            complaints.append(f"{edge} {name}: in A, missing from B")
            continue
        if not a_shapes:
            complaints.append(f"{edge} {name}: in B, missing from A")
            continue
        supply = {shape.use in SUPPLY_USES for shape in a_shapes + b_shapes}
        if supply == {True}:
            counts["supply"] += 1
            a_layers = sorted({shape.layer for shape in a_shapes})
            b_layers = sorted({shape.layer for shape in b_shapes})
            if a_layers != b_layers:
                complaints.append(f"supply {name}: layers {' '.join(a_layers)} in A, {' '.join(b_layers)} in B")
            continue
        if supply == {True, False}:
            complaints.append(f"{edge} {name}: supply pin in one file, signal pin in the other")
            continue
        counts[edge] += 1
        if len(a_shapes) != len(b_shapes):
            complaints.append(f"{edge} {name}: {len(a_shapes)} shapes in A, {len(b_shapes)} in B")
            continue
        for a_shape, b_shape in zip(a_shapes, b_shapes):
            complaints.extend(differences(name, a_shape, b_shape, north_top))

    for edge in (*EDGES[:4], "supply"):
        print(f"{edge} {counts[edge]} pins compared")
    print(f"B's north edge at y {north_top}")
    if counts["west"] + counts["east"] + counts["south"] + counts["north"] == 0:
        complaints.append("no signal pin compared")
    for complaint in complaints:
        print(complaint)
    print("FAIL" if complaints else "PASS")
    return 1 if complaints else 0


if __name__ == "__main__":
    # A check that cannot run fails
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(error)
        print("FAIL")
        sys.exit(1)
