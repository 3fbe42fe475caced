"""Die and core outline of Nantucket-CMP, as ORFS DIE_AREA and CORE_AREA."""

import argparse
import math

MACRO_AREA_UM2 = 8 * 16.72 * 84 + 4 * 16.72 * 42 + 2 * 8.36 * 42
CELL_AREA_UM2 = 8300
ROW_UM = 0.27
MARGIN_UM = 2.16
UTILIZATION = 0.50


def outline(utilization):
    core_height = math.ceil(math.sqrt((MACRO_AREA_UM2 + CELL_AREA_UM2) / utilization / 2) / ROW_UM) * ROW_UM
    core_width = 2 * core_height
    core = (MARGIN_UM, MARGIN_UM, MARGIN_UM + core_width, MARGIN_UM + core_height)
    die = (0.0, 0.0, core_width + 2 * MARGIN_UM, core_height + 2 * MARGIN_UM)
    return die, core


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("which", choices=["die", "core"])
    parser.add_argument("--utilization", type=float, default=UTILIZATION)
    args = parser.parse_args()
    die, core = outline(args.utilization)
    box = die if args.which == "die" else core
    print(" ".join(f"{value:.3f}" for value in box))


if __name__ == "__main__":
    main()
