#!/usr/bin/env python3
"""Threshold-voltage mix of a design's standard cells, held to the SLVT limit."""

import argparse
import subprocess
import sys

import layout_cells

FLAVOURS = {"SL": "slvt", "L": "lvt", "R": "rvt", "SRAM": "sram", None: "other"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help=".odb, a DEF of kit cells and macros, or a flat netlist (.v)")
    parser.add_argument("--slvt-limit", type=float, default=28.0, help="largest SLVT share of cells, percent")
    args = parser.parse_args()

    # Fill, decap and taps carry no logic, so they count neither way
    if args.design.endswith(".v"):
        masters = layout_cells.read_netlist(args.design)
    else:
        _, masters = layout_cells.read_layout(args.design)
    counts = {name: 0 for name in FLAVOURS.values()}
    for master in masters:
        if master.is_standard_cell() and not master.is_tap():
            counts[FLAVOURS[layout_cells.flavour(master.name)]] += master.count
    cells = sum(counts.values())
    if cells == 0:
        print("no standard cells in the layout")
        print("FAIL")
        return 1

    print(f"FIGURE cells {cells}")
    for name, count in counts.items():
        print(f"FIGURE {name}_cells {count}")
    for name, count in counts.items():
        print(f"FIGURE {name}_percent {100 * count / cells:.2f}")
    share = 100 * counts["slvt"] / cells
    passed = share <= args.slvt_limit
    print(f"SLVT limit {args.slvt_limit:g}% of cells")
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    # A check that cannot run fails
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError, subprocess.CalledProcessError) as error:
        print(error)
        print("FAIL")
        sys.exit(1)
