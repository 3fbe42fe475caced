#!/usr/bin/env python3
"""Holds a placed Nantucket-CMP database to its floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "scripts"))
import core_size  # noqa: E402

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_PIN_LAYER = "M9"
STREAM_HEIGHT_FRACTION = 0.85
PLAIN_FLOP = re.compile(r"^DFF[HL]QNx\d_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_(L|R|SL)$")
TOLERANCE_UM = 0.001

# Macro row from west to east: master, orientation, whether it sits on top of its column
ROW_PLAN = [
    ("fakeram7_256x32", "MY", True),
    ("fakeram7_256x32", "MY", False),
    ("fakeram_256x64", "R0", True),
    ("fakeram_256x64", "R0", False),
    ("fakeram_256x64", "MY", True),
    ("fakeram_256x64", "MY", False),
] + [("fakeram_256x128", "R0" if bank % 2 == 0 else "MY", False) for bank in range(8)]

SIDES = [
    ("in_*", "west"),
    ("out_*", "east"),
    ("ring_in_*", "north"),
    ("ring_out_*", "north"),
    ("*", "south"),
]


def read_settings(config_path):
    """Plain assignments of the flow's config.mk, without make's expansion."""
    settings = {}
    for line in Path(config_path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_masters(path):
    masters = {}
    for line in Path(path).read_text().splitlines():
        if line.strip():
            name, kind, width, height = line.split("\t")
            masters[name] = (kind, float(width), float(height))
    return masters


def def_statements(text, section):
    """The ';'-terminated statements of one DEF section."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


class Design:
    def __init__(self, def_path, masters):
        text = Path(def_path).read_text()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [value / self.dbu for value in die]
        self.rows = []
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, _, count_x, count_y, step_x, _ = row.groups()
            width = int(count_x) * int(step_x) / self.dbu
            self.rows.append((int(x) / self.dbu, int(y) / self.dbu, width))
        self.components = {}
        for tokens in def_statements(text, "COMPONENTS"):
            name, master = tokens[1], tokens[2]
            location = None
            orientation = None
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER"):
                    location = (int(tokens[index + 2]) / self.dbu, int(tokens[index + 3]) / self.dbu)
                    orientation = tokens[index + 5]
            self.components[name] = (master, location, orientation)
        self.pins = {}
        for tokens in def_statements(text, "PINS"):
            name = tokens[1]
            layers = [tokens[index + 1] for index, token in enumerate(tokens) if token == "LAYER"]
            use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
            location = None
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER"):
                    location = (int(tokens[index + 2]) / self.dbu, int(tokens[index + 3]) / self.dbu)
            self.pins[name] = (layers, use, location)
        self.nets = {}
        for tokens in def_statements(text, "NETS"):
            name = tokens[1]
            connections = []
            index = 2
            while index + 3 < len(tokens) and tokens[index] == "(":
                connections.append((tokens[index + 1], tokens[index + 2]))
                index += 4
            wired_layers = set()
            for position, token in enumerate(tokens):
                if token in ("ROUTED", "NEW", "FIXED"):
                    wired_layers.add(tokens[position + 1])
            self.nets[name] = (connections, wired_layers)
        self.masters = masters

    def size(self, master):
        return self.masters[master][1], self.masters[master][2]

    def box(self, name):
        master, (x, y), orientation = self.components[name]
        width, height = self.size(master)
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    def core(self):
        left = min(row[0] for row in self.rows)
        bottom = min(row[1] for row in self.rows)
        right = max(row[0] + row[2] for row in self.rows)
        top = max(row[1] for row in self.rows) + 0.27
        return left, bottom, right, top


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, message):
        print(("PASS " if passed else "FAIL ") + message)
        if not passed:
            self.failures += 1

    def note(self, message):
        print("note: " + message)


def macro_names(design):
    return [name for name, (master, _, _) in design.components.items() if design.masters[master][0] == "BLOCK"]


def check_outline(design, report, level):
    die, core = core_size.outline(level)
    off = [round(actual - planned, 3) for actual, planned in zip(list(design.die) + list(design.core()), die + core)
           if abs(actual - planned) > TOLERANCE_UM]
    report.check(
        not off,
        f"die {design.die[2] - design.die[0]:.2f} x {design.die[3] - design.die[1]:.2f} um and core as planned for revision "
        f"{level.upper()} ({die[2]:.2f} x {die[3]:.2f} um; {len(off)} edges off)",
    )


def check_utilization(design, report, level):
    target = core_size.UTILIZATION if level == "a" else core_size.B_UTILIZATION
    left, bottom, right, top = design.core()
    core_area = (right - left) * (top - bottom)
    used = 0.0
    for master, _, _ in design.components.values():
        kind, width, height = design.masters[master]
        filler = kind == "CORE_SPACER" or master.startswith(("FILLER", "DECAP"))
        if (kind.startswith("CORE") and not filler) or kind == "BLOCK":
            used += width * height
    utilization = used / core_area
    report.check(
        utilization <= target,
        f"utilization {100 * utilization:.1f}% of a {right - left:.2f} x {top - bottom:.2f} um core, "
        f"target {100 * target:.0f}% at routing",
    )
    if level == "a":
        report.check(
            abs((right - left) - 2 * (top - bottom)) < 0.6,
            "core width twice its height",
        )


def check_macros(design, report):
    names = macro_names(design)
    report.check(len(names) == len(ROW_PLAN), f"{len(names)} macros, {len(ROW_PLAN)} planned")
    if len(names) != len(ROW_PLAN):
        return
    _, core_bottom, _, _ = design.core()
    by_kind = {}
    for name in names:
        by_kind.setdefault(design.components[name][0], []).append(name)
    for master in by_kind:
        by_kind[master].sort(key=natural_key)
    taken = {master: 0 for master in by_kind}
    turned = []
    lifted = []
    lefts = []
    for master, orientation, on_top in ROW_PLAN:
        if taken.get(master, 0) >= len(by_kind.get(master, [])):
            report.check(False, f"no {master} left for the row")
            return
        name = by_kind[master][taken[master]]
        taken[master] += 1
        left, bottom, _, _ = design.box(name)
        expected = {"R0": "N", "MY": "FN"}[orientation]
        if design.components[name][2] != expected:
            turned.append(name)
        if not on_top and abs(bottom - core_bottom) > TOLERANCE_UM:
            lifted.append(name)
        lefts.append(left)
    report.check(not turned, f"macro orientations as planned, pins facing their channels ({len(turned)} off: {turned[:3]})")
    report.check(not lifted, f"macro row flush with the south core edge ({len(lifted)} off: {lifted[:3]})")
    report.check(lefts == sorted(lefts), "macros in data-flow order from west to east")
    overlapping = [
        (first, second)
        for index, first in enumerate(names)
        for second in names[index + 1:]
        if overlaps(design.box(first), design.box(second))
    ]
    report.check(not overlapping, f"no macro overlaps another ({len(overlapping)} pairs: {overlapping[:2]})")


def check_keepouts(design, report, halo_x, halo_y):
    zones = []
    for name in macro_names(design):
        left, bottom, right, top = design.box(name)
        zones.append((left - halo_x, bottom - halo_y, right + halo_x, top + halo_y))
    rows_inside = sum(
        1 for x, y, width in design.rows if any(overlaps((x, y, x + width, y + 0.27), zone, TOLERANCE_UM) for zone in zones)
    )
    report.check(rows_inside == 0, f"no row within {halo_x} x {halo_y} um of a macro ({rows_inside} found)")
    row_bottoms = {round(y, 3) for _, y, _ in design.rows}
    cells = [
        (name, master, location)
        for name, (master, location, _) in design.components.items()
        if design.masters[master][0] != "BLOCK" and location is not None
    ]
    legal = all(round(location[1], 3) in row_bottoms for _, _, location in cells)
    if not legal:
        report.note("cells are not legalized yet, so only the rows are held to the keep-outs")
        return
    cells_inside = []
    for name, master, location in cells:
        width, height = design.size(master)
        centre = (location[0] + width / 2, location[1] + height / 2)
        if any(zone[0] < centre[0] < zone[2] and zone[1] < centre[1] < zone[3] for zone in zones):
            cells_inside.append(name)
    report.check(not cells_inside, f"no cell inside a macro keep-out ({len(cells_inside)} found)")


def check_pins(design, report):
    die_left, die_bottom, die_right, die_top = design.die
    left, bottom, right, top = design.core()
    # Both revisions place the streams on revision A's core height
    _, a_core = core_size.outline("a")
    stream_limit = bottom + STREAM_HEIGHT_FRACTION * (a_core[3] - a_core[1])
    wrong_side = []
    too_high = []
    wrong_layer = []
    for name, (layers, use, location) in design.pins.items():
        if use in ("POWER", "GROUND"):
            report.check(layers and all(layer == SUPPLY_PIN_LAYER for layer in layers), f"supply pin {name} on {SUPPLY_PIN_LAYER}")
            continue
        if location is None:
            wrong_side.append(name)
            continue
        side = next(side for pattern, side in SIDES if fnmatch.fnmatchcase(name, pattern))
        x, y = location
        actual = {
            "west": abs(x - die_left) < 0.5,
            "east": abs(x - die_right) < 0.5,
            "south": abs(y - die_bottom) < 0.5,
            "north": abs(y - die_top) < 0.5,
        }
        if not actual[side]:
            wrong_side.append(name)
        if side in ("west", "east") and y > stream_limit:
            too_high.append(name)
        if not layers or any(layer not in SIGNAL_LAYERS for layer in layers):
            wrong_layer.append(name)
    report.check(not wrong_side, f"every signal pin on its interface's edge ({len(wrong_side)} off: {wrong_side[:5]})")
    report.check(not too_high, f"west and east pins below {stream_limit:.2f} um ({len(too_high)} above: {too_high[:5]})")
    report.check(not wrong_layer, f"signal pins on M1 to M7 ({len(wrong_layer)} off: {wrong_layer[:5]})")
    dictionary = sorted(
        (design.box(name) for name in macro_names(design) if design.components[name][0] == "fakeram_256x128"),
        key=lambda box: box[0],
    )
    if len(dictionary) == 8:
        channel = (dictionary[3][2], dictionary[4][0])
        for name in ("clk", "ring_clk"):
            if name in design.pins and design.pins[name][2]:
                x = design.pins[name][2][0]
                report.check(channel[0] < x < channel[1], f"{name} at the foot of channel 4 ({x:.2f} um)")


def check_routing_layers(design, report):
    high = [name for name, (_, layers) in design.nets.items() if layers - set(SIGNAL_LAYERS)]
    report.check(not high, f"signal wiring only on M1 to M7 ({len(high)} nets above)")


def check_scan(design, report, settings):
    excluded = settings.get("SCAN_EXCLUDE", "").split()
    scan_enable = settings.get("SCAN_ENABLE_PORT", "scan_en")
    plain = [
        name
        for name, (master, _, _) in design.components.items()
        if PLAIN_FLOP.match(master) and not any(fnmatch.fnmatchcase(unescape(name), pattern) for pattern in excluded)
    ]
    report.check(not plain, f"every plain flop swapped for a scan flop ({len(plain)} left: {plain[:5]})")
    scan_flops = {name for name, (master, _, _) in design.components.items() if SCAN_FLOP.match(master)}
    gates = {name for name, (master, _, _) in design.components.items() if master.startswith("ICG")}
    report.check(bool(scan_flops), f"{len(scan_flops)} scan flops, {len(gates)} clock gates")

    # Port buffers and repair trees stand between the port and the SE pins
    pins_of = {}
    for net, (connections, _) in design.nets.items():
        for instance, pin in connections:
            pins_of.setdefault(instance, {})[pin] = net
    enable_nets = {net for net, (connections, _) in design.nets.items() if ("PIN", scan_enable) in connections}
    growing = True
    while growing:
        growing = False
        for instance, pins in pins_of.items():
            master = design.components.get(instance, ("",))[0]
            if master.startswith("BUF") and pins.get("A") in enable_nets and pins.get("Y") not in enable_nets:
                enable_nets.add(pins["Y"])
                growing = True
    missing = sorted(name for name in scan_flops | gates if pins_of.get(name, {}).get("SE") not in enable_nets)
    report.check(not missing, f"SE of every scan flop and clock gate driven by {scan_enable} ({len(missing)} off: {missing[:5]})")

    unstitched = sum(1 for name in scan_flops if pins_of[name].get("SI") == pins_of[name].get("D"))
    if unstitched:
        report.note(f"chains not stitched yet: {unstitched} scan flops take SI from their own D net")


def overlaps(first, second, margin=0.0):
    return (
        first[0] < second[2] - margin
        and second[0] < first[2] - margin
        and first[1] < second[3] - margin
        and second[1] < first[3] - margin
    )


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--masters", help="master sizes (default: the DEF's name with .masters)")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--level", choices=["a", "b"], default="a", help="revision, whose outline the design must have")
    args = parser.parse_args()
    settings = read_settings(args.config)
    masters = read_masters(args.masters or args.def_path + ".masters")
    design = Design(args.def_path, masters)
    report = Report()
    check_outline(design, report, args.level)
    check_utilization(design, report, args.level)
    check_macros(design, report)
    check_keepouts(design, report, float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))
    check_pins(design, report)
    check_routing_layers(design, report)
    check_scan(design, report, settings)
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
