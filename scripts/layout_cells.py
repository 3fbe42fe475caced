"""Instance counts by master and the core box of a layout, read through openroad, or counts from a netlist."""

import re
import subprocess
from pathlib import Path

import kit_cells

LEF_DIR = kit_cells.PLATFORM / "lef"
FILL_PREFIXES = ("FILLER", "DECAP")

READ_LAYOUT = """
set layout {layout}
if {{[file extension $layout] eq ".def"}} {{
  foreach lef {{{lefs}}} {{
    read_lef $lef
  }}
  read_def $layout
}} else {{
  read_db $layout
}}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts "CORE [expr {{[$core xMin] / double($micron)}}] [expr {{[$core yMin] / double($micron)}}] [expr {{[$core xMax] / double($micron)}}] [expr {{[$core yMax] / double($micron)}}]"

set counts [dict create]
foreach inst [$block getInsts] {{
  dict incr counts [[$inst getMaster] getName]
}}
dict for {{name count}} $counts {{
  set master [[ord::get_db] findMaster $name]
  puts "MASTER $name [$master getType] [expr {{[$master getWidth] / double($micron)}}] [expr {{[$master getHeight] / double($micron)}}] $count"
}}
"""


class Master:
    def __init__(self, name, kind, width, height, count):
        self.name = name
        self.kind = kind
        self.width = width
        self.height = height
        self.count = count

    @property
    def area(self):
        return self.width * self.height

    def is_fill(self):
        return self.kind == "CORE_SPACER" or self.name.startswith(FILL_PREFIXES)

    def is_tap(self):
        return self.kind in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")

    def is_macro(self):
        return self.kind.startswith("BLOCK")

    def is_standard_cell(self):
        return (self.kind.startswith("CORE") or self.kind.startswith("ENDCAP")) and not self.is_fill()


def kit_lefs():
    lefs = [LEF_DIR / "asap7_tech_1x_201209.lef"]
    lefs += [LEF_DIR / f"asap7sc7p5t_28_{suffix}_1x_220121a.lef" for suffix in ("R", "L", "SL")]
    lefs += [LEF_DIR / f"{name}.lef" for name in kit_cells.MACROS]
    return lefs


def read_layout(layout):
    """(core box in um, list of Master) of an .odb, or of a DEF of kit cells and macros."""
    if not Path(layout).exists():
        raise FileNotFoundError(f"no layout {layout}")
    script = READ_LAYOUT.format(layout=layout, lefs=" ".join(str(path) for path in kit_lefs()))
    run = subprocess.run(
        ["openroad", "-no_init", "-no_splash", "-exit"],
        input=script,
        capture_output=True,
        text=True,
    )
    core = None
    masters = []
    for line in run.stdout.splitlines():
        if line.startswith("CORE "):
            core = [float(value) for value in line.split()[1:]]
        elif line.startswith("MASTER "):
            _, name, kind, width, height, count = line.split()
            masters.append(Master(name, kind, float(width), float(height), int(count)))
    if run.returncode != 0 or core is None:
        raise RuntimeError(f"openroad could not read {layout}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    return core, masters


def read_netlist(path):
    """Masters of a flat netlist's kit cells, with their kind taken from the name and no size."""
    counts = {}
    for match in re.finditer(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL|SRAM))\s", Path(path).read_text(), re.M):
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    masters = []
    for name, count in counts.items():
        kind = "CORE_WELLTAP" if name.startswith("TAPCELL") else "CORE"
        masters.append(Master(name, kind, 0.0, 0.0, count))
    return masters


def flavour(name):
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", name)
    return match.group(1) if match else None
