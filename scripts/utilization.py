#!/usr/bin/env python3
"""Utilization of a layout, as standard cells and taps without fill or decap, plus macros, over the core area."""

import argparse
import subprocess
import sys

import layout_cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help=".odb, or a DEF of kit cells and macros")
    parser.add_argument("--target", type=float, default=50.0, help="target in percent (revision A: 50)")
    parser.add_argument("--tolerance", type=float, default=2.0, help="allowed distance from the target, percent points")
    args = parser.parse_args()

    core, masters = layout_cells.read_layout(args.layout)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = sum(master.area * master.count for master in masters if master.is_standard_cell() and not master.is_tap())
    taps = sum(master.area * master.count for master in masters if master.is_tap())
    macros = sum(master.area * master.count for master in masters if master.is_macro())
    fill = sum(master.area * master.count for master in masters if master.is_fill())
    utilization = 100 * (cells + taps + macros) / core_area

    print(f"FIGURE core_area_um2 {core_area:.2f}")
    print(f"FIGURE standard_cell_area_um2 {cells:.2f}")
    print(f"FIGURE tap_area_um2 {taps:.2f}")
    print(f"FIGURE macro_area_um2 {macros:.2f}")
    print(f"FIGURE fill_and_decap_area_um2 {fill:.2f}")
    print(f"FIGURE utilization_percent {utilization:.2f}")
    passed = abs(utilization - args.target) <= args.tolerance
    print(f"target {args.target:g}% within {args.tolerance:g} points")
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
