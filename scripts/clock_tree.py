#!/usr/bin/env python3
"""Skew and insertion delay of each clock tree at the slow and fast corners, through openroad."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import kit_cells
import layout_cells

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"slow": "SS", "fast": "FF"}

READ = """
define_corners slow fast
foreach lib {{{slow_libs}}} {{
  read_liberty -corner slow $lib
}}
foreach lib {{{fast_libs}}} {{
  read_liberty -corner fast $lib
}}
set layout {layout}
if {{[file extension $layout] eq ".def"}} {{
  foreach lef {{{lefs}}} {{
    read_lef $lef
  }}
  read_def $layout
}} else {{
  read_db $layout
}}
read_sdc {sdc}
source {rc}
set_propagated_clock [all_clocks]
{parasitics}
"""

# Walk each clock from its port through buffers, inverters and clock gates to the sinks
TREE = """
set buffers {{{buffers}}}
set block [ord::get_db_block]
foreach clock [all_clocks] {{
  set name [get_name $clock]
  foreach source [get_property $clock sources] {{
    set bterm [$block findBTerm [get_full_name $source]]
    if {{$bterm eq "NULL" || [$bterm getNet] eq "NULL"}} {{
      puts "TREE $name 0 0 0 0"
      continue
    }}
    set pending [list [$bterm getNet]]
    set tree_buffers 0
    set gates 0
    set sinks 0
    set widest 0
    while {{[llength $pending] > 0}} {{
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      set fanout 0
      foreach iterm [$net getITerms] {{
        if {{![$iterm isInputSignal]}} continue
        incr fanout
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {{$master in $buffers}} {{
          incr tree_buffers
          foreach output [$inst getITerms] {{
            if {{[$output isOutputSignal] && [$output getNet] ne "NULL"}} {{
              lappend pending [$output getNet]
            }}
          }}
        }} elseif {{[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"}} {{
          incr gates
          set gated [[$inst findITerm GCLK] getNet]
          if {{$gated ne "NULL"}} {{
            lappend pending $gated
          }}
        }} else {{
          incr sinks
        }}
      }}
      set widest [expr {{max($widest, $fanout)}}]
    }}
    puts "TREE $name $tree_buffers $gates $sinks $widest"
  }}
}}
"""

REPORTS = """
foreach corner {slow fast} {
  puts "CORNER $corner"
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}
"""


def read_reports(text):
    """{(clock, corner): {figure: value}} from the skew and latency reports."""
    figures = {}
    corner = None
    clock = None
    transition = None
    for line in text.splitlines():
        words = line.split()
        if line.startswith("CORNER "):
            corner = words[1]
        elif line.startswith("Clock "):
            clock = words[1]
            transition = None
        elif re.match(r"^\s*(rise|fall) -> (rise|fall)", line):
            transition = words[0]
        elif corner and clock and re.search(r"\b(setup|hold) skew$", line):
            figures.setdefault((clock, corner), {})[f"{words[1]}_skew"] = float(words[0])
        elif corner and clock and transition == "rise" and len(words) == 3 and words[2] == "latency":
            entry = figures.setdefault((clock, corner), {})
            entry["insertion_min"] = float(words[0])
            entry["insertion_max"] = float(words[1])
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help=".odb with a built tree, or a DEF of kit cells")
    parser.add_argument("--sdc", help="constraints (default: the layout's name with .sdc)")
    parser.add_argument("--rc", default=str(ROOT / "flow" / "nantucket" / "setup.tcl"), help="layer and wire RC settings")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="extracted parasitics of a corner (default: estimated from placement)")
    args = parser.parse_args()

    sdc = Path(args.sdc or Path(args.layout).with_suffix(".sdc"))
    if not sdc.exists():
        raise FileNotFoundError(f"no constraints {sdc}")

    # Only the flavours that the layout uses, since the kit's Liberty takes long to read
    _, masters = layout_cells.read_layout(args.layout)
    flavours = {kit_cells.flavour(master.name) for master in masters} - {None}
    libraries = {
        corner: kit_cells.liberty_files(flavours, kit_corner) + kit_cells.macro_liberty_files()
        for corner, kit_corner in CORNERS.items()
    }
    cells = kit_cells.read_cells(kit_cells.liberty_files(flavours, "TT", groups=("INVBUF",)))
    buffers = sorted(name for name, cell in cells.items() if cell.passes())

    if args.spef:
        parasitics = "\n".join(f"read_spef -corner {item.split('=', 1)[0]} {item.split('=', 1)[1]}" for item in args.spef)
    else:
        parasitics = "estimate_parasitics -placement"
    script = READ.format(
        slow_libs=" ".join(str(path) for path in libraries["slow"]),
        fast_libs=" ".join(str(path) for path in libraries["fast"]),
        layout=args.layout,
        lefs=" ".join(str(path) for path in layout_cells.kit_lefs()),
        sdc=sdc,
        rc=args.rc,
        parasitics=parasitics,
    )
    script += TREE.format(buffers=" ".join(buffers)) + REPORTS
    environment = dict(os.environ, PLATFORM_DIR=str(kit_cells.PLATFORM))
    run = subprocess.run(
        ["openroad", "-no_init", "-no_splash", "-exit"],
        input=script,
        capture_output=True,
        text=True,
        env=environment,
    )
    trees = {}
    for line in run.stdout.splitlines():
        if line.startswith("TREE "):
            _, clock, tree_buffers, gates, sinks, widest = line.split()
            trees[clock] = (int(tree_buffers), int(gates), int(sinks), int(widest))
    figures = read_reports(run.stdout)
    if run.returncode != 0 or not trees:
        print(run.stdout[-3000:] + run.stderr[-3000:])
        print("FAIL")
        return 1

    # Table, then figures
    problems = []
    notes = []
    lines = []
    print("clock     corner  buffers  gates  sinks  insertion min  insertion max  setup skew  hold skew  (ps)")
    for clock, (tree_buffers, gates, sinks, widest) in sorted(trees.items()):
        for corner in CORNERS:
            entry = figures.get((clock, corner), {})
            values = [entry.get(key) for key in ("insertion_min", "insertion_max", "setup_skew", "hold_skew")]
            shown = "".join(f"{value:15.1f}" if value is not None else f"{'-':>15s}" for value in values[:2])
            shown += "".join(f"{value:12.1f}" if value is not None else f"{'-':>12s}" for value in values[2:])
            print(f"{clock:9s} {corner:6s} {tree_buffers:8d} {gates:6d} {sinks:6d}{shown}")
            for key, value in zip(("insertion_min_ps", "insertion_max_ps", "setup_skew_ps", "hold_skew_ps"), values):
                if value is None and key.startswith("insertion"):
                    problems.append(f"{clock} has no {key[:-3].replace('_', ' ')} at the {corner} corner")
                elif value is None:
                    notes.append(f"{clock} has no register pair for a {key[:-3].replace('_', ' ')} at the {corner} corner")
                else:
                    lines.append(f"FIGURE clock_{clock}_{corner}_{key} {value:.1f}")
        lines.append(f"FIGURE clock_{clock}_tree_buffers {tree_buffers}")
        lines.append(f"FIGURE clock_{clock}_sinks {sinks}")
        lines.append(f"FIGURE clock_{clock}_widest_fanout {widest}")
        if sinks == 0:
            problems.append(f"{clock} reaches no sink")
        elif tree_buffers == 0:
            problems.append(f"{clock} has no tree: its {sinks} sinks hang on the port and clock gates alone")
    print("\n".join(lines))
    if not args.spef:
        notes.append("parasitics estimated from placement")
    for note in notes:
        print(f"note: {note}")
    for problem in problems:
        print(problem)
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    # A check that cannot run fails
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError, subprocess.CalledProcessError) as error:
        print(error)
        print("FAIL")
        sys.exit(1)
