"""Die and core outline of Nantucket-CMP, as ORFS DIE_AREA and CORE_AREA, for either revision."""

import argparse
import math

MACRO_AREA_UM2 = 8 * 16.72 * 84 + 4 * 16.72 * 42 + 2 * 8.36 * 42
CELL_AREA_UM2 = 8300
ROW_UM = 0.27
MARGIN_UM = 2.16
UTILIZATION = 0.50

# Revision B keeps revision A's width and south edge and lowers the north edge by whole rows
# until standard cells, taps and macros fill 55% of the core, as scripts/utilization.py counts
# them. The areas are revision A's routed figures from run a17, in um2; the taps, one pair per
# row and a column every 25 um, scale with the number of rows.
B_UTILIZATION = 0.55
A_ROUTED_CELL_AREA_UM2 = 8933.57
A_ROUTED_TAP_AREA_UM2 = 196.42
A_ROUTED_MACRO_AREA_UM2 = 14747.04


def outline_a(utilization=UTILIZATION):
    core_height = math.ceil(math.sqrt((MACRO_AREA_UM2 + CELL_AREA_UM2) / utilization / 2) / ROW_UM) * ROW_UM
    return 2 * core_height, core_height


def outline_b(utilization=B_UTILIZATION):
    core_width, a_height = outline_a()
    a_rows = round(a_height / ROW_UM)
    rows = a_rows
    while rows > 1:
        taps = A_ROUTED_TAP_AREA_UM2 * rows / a_rows
        filled = (A_ROUTED_CELL_AREA_UM2 + taps + A_ROUTED_MACRO_AREA_UM2) / (core_width * rows * ROW_UM)
        if filled >= utilization:
            break
        rows -= 1
    return core_width, rows * ROW_UM


def outline(level):
    core_width, core_height = outline_a() if level == "a" else outline_b()
    core = (MARGIN_UM, MARGIN_UM, MARGIN_UM + core_width, MARGIN_UM + core_height)
    die = (0.0, 0.0, core_width + 2 * MARGIN_UM, core_height + 2 * MARGIN_UM)
    return die, core


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("which", choices=["die", "core", "core-height"])
    parser.add_argument("--level", choices=["a", "b"], default="a")
    args = parser.parse_args()
    die, core = outline(args.level)
    if args.which == "core-height":
        print(f"{core[3] - core[1]:.3f}")
        return
    box = die if args.which == "die" else core
    print(" ".join(f"{value:.3f}" for value in box))


if __name__ == "__main__":
    main()
