"""Liberty files, pin functions and simulation models of the ASAP7 cells, for our own checks."""

import gzip
import os
import re
import subprocess
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
LIBERTY_DIR = PLATFORM / "lib" / "NLDM"
STDCELL_VERILOG = PLATFORM / "verilog" / "stdcell"
ICG_MODEL = STDCELL_VERILOG / "asap7sc7p5t_SEQ_RVT_TT_220101.v"

CELL_NAME = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(R|L|SL))\b")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")


def flavour(cell):
    match = CELL_NAME.fullmatch(cell)
    return match.group(2) if match else None


def liberty_files(flavours, corner, groups=LIBERTY_GROUPS):
    """The kit's NLDM files of the given flavours (R, L, SL) at one corner (SS, TT, FF)."""
    files = []
    for suffix in sorted(flavours):
        for group in groups:
            found = sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{group}_{FLAVOURS[suffix]}_{corner}_nldm_[0-9]*.lib*"))
            if not found:
                raise FileNotFoundError(f"no {group} {FLAVOURS[suffix]} {corner} Liberty in {LIBERTY_DIR}")
            files.append(found[0])
    return files


def macro_liberty_files():
    return [LIBERTY_DIR / f"{name}.lib" for name in MACROS]


def read_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.flop = False
        self.latch = False

    def passes(self):
        """(input, output, inverting) when the cell is a plain buffer or inverter."""
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.flop or self.latch:
            return None
        (source,) = self.inputs
        (output, function) = next(iter(self.outputs.items()))
        function = function.replace(" ", "").strip("()")
        if function == source:
            return source, output, False
        if function in (f"!{source}", f"{source}'"):
            return source, output, True
        return None


def read_cells(paths):
    """Pin directions and output functions of every cell in the Liberty files."""
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)]
        starts.append((len(text), None))
        for (begin, name), (end, _) in zip(starts, starts[1:]):
            body = text[begin:end]
            cell = Cell(name)
            cell.flop = re.search(r"^\s*ff\s*\(", body, re.M) is not None
            cell.latch = re.search(r"^\s*latch\s*\(", body, re.M) is not None
            pins = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)', body, re.M)]
            pins.append((len(body), None))
            for (pin_begin, pin), (pin_end, _) in zip(pins, pins[1:]):
                pin_body = body[pin_begin:pin_end]
                direction = re.search(r"^\s*direction\s*:\s*\"?(\w+)", pin_body, re.M)
                function = re.search(r'^\s*function\s*:\s*"([^"]*)"', pin_body, re.M)
                if direction and direction.group(1) == "input":
                    cell.inputs.add(pin)
                elif direction and direction.group(1) == "output":
                    cell.outputs[pin] = function.group(1) if function else ""
            cells[name] = cell
    return cells


def used_cells(text):
    return {match.group(1) for match in CELL_NAME.finditer(text)}


def clock_gate_model(name):
    # Liberty gives the clock gate as a state table, which yosys leaves out
    return (
        f"module {name} (GCLK, ENA, SE, CLK);\n"
        "  output GCLK;\n"
        "  input ENA, SE, CLK;\n"
        "  reg open;\n"
        "  always @(CLK or ENA or SE)\n"
        "    if (!CLK)\n"
        "      open <= ENA | SE;\n"
        "  assign GCLK = CLK & open;\n"
        "endmodule\n"
    )


def write_models(netlist_text, folder):
    """Verilog models of the kit cells that a netlist instantiates, written into folder."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    cells = used_cells(netlist_text)
    if not cells:
        return []
    flavours = {flavour(cell) for cell in cells}
    models = folder / "cells.v"
    commands = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files(flavours, "TT")]
    commands.append(f"write_verilog -noattr {models}")
    subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], check=True, capture_output=True, text=True)

    # Clock gates, and physical cells that have no pins
    defined = set(re.findall(r"^module (\S+?)\(", models.read_text(), re.M))
    extra = []
    for cell in sorted(cells - defined):
        if cell.startswith("ICG"):
            extra.append(clock_gate_model(cell))
        elif re.search(rf"\b{cell}\s+\S+\s*\(\s*\)\s*;", netlist_text):
            extra.append(f"module {cell} ();\nendmodule\n")
        else:
            raise RuntimeError(f"no model for {cell}")
    extras = folder / "extra_cells.v"
    extras.write_text("".join(extra))
    return [models, extras]
