#!/usr/bin/env python3
"""Scan flush of a stitched netlist, in which every chain returns its pattern after exactly its length."""

import argparse
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import kit_cells

ROOT = Path(__file__).resolve().parent.parent
MACRO_MODELS = sorted((ROOT / "tb" / "ram").glob("*.v"))
SHIFT_PERIOD_NS = 10.0


class Netlist:
    """Connections of one flat structural module."""

    def __init__(self, text, top):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        match = re.search(rf"^\s*module\s+\\?{re.escape(top)}\b(.*?)^\s*endmodule", text, re.S | re.M)
        if not match:
            raise ValueError(f"no module {top} in the netlist")
        self.instances = {}
        self.parent = {}
        self.ports = {}
        for statement in match.group(1).split(";")[1:]:
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
            if declaration:
                direction, high, low, names = declaration.groups()
                for name in names.split(","):
                    name = self.net_name(name)
                    if high is None:
                        self.ports[name] = direction
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            self.ports[f"{name}[{bit}]"] = direction
                continue
            if re.match(r"^(wire|reg|supply0|supply1|tri)\b", statement):
                continue
            alias = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if alias:
                self.join(self.net_name(alias.group(1)), self.net_name(alias.group(2)))
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if instance:
                master, name, body = instance.groups()
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", body):
                    if net.strip():
                        pins[pin] = self.net_name(net)
                self.instances[self.net_name(name)] = (master, pins)

    @staticmethod
    def net_name(text):
        text = text.strip()
        if text.startswith("\\"):
            text = text[1:]
        return re.sub(r"\s+", "", text)

    def root(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first = self.root(first)
        second = self.root(second)
        if first != second:
            self.parent[first] = second


class Chains:
    """Traces each chain from scan_in through the scan flops to scan_out."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if pin in cell.inputs:
                    self.loads.setdefault(netlist.root(net), []).append((name, pin))
        self.scan_outputs = {}
        for port in netlist.ports:
            if port.startswith("scan_out["):
                self.scan_outputs.setdefault(netlist.root(port), []).append(port)
        self.scan_flops = {
            name for name, (master, _) in netlist.instances.items() if self.is_scan_flop(master)
        }

    def is_scan_flop(self, master):
        cell = self.cells.get(master)
        return cell is not None and cell.flop and {"SI", "SE"} <= cell.inputs

    def reached(self, net):
        """Scan inputs and scan outputs fed by a net through buffers, inverters and lockup latches."""
        found = []
        pending = [(self.netlist.root(net), False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.scan_outputs.get(net, []):
                found.append(("port", port, inverted))
            for name, pin in self.loads.get(net, []):
                master, pins = self.netlist.instances[name]
                cell = self.cells[master]
                if self.is_scan_flop(master):
                    if pin == "SI":
                        found.append(("flop", name, inverted))
                    continue
                through = cell.passes()
                if through and pin == through[0] and through[1] in pins:
                    pending.append((self.netlist.root(pins[through[1]]), inverted ^ through[2]))
                elif cell.latch and pin == "D" and "Q" in pins:
                    pending.append((self.netlist.root(pins["Q"]), inverted))
        return found

    def trace(self, index, visited):
        """(length, inverting, problem) of chain index."""
        net = f"scan_in[{index}]"
        if net not in self.netlist.ports:
            return 0, False, f"no port {net}"
        length = 0
        inverting = False
        while True:
            found = self.reached(net)
            if not found:
                return length, inverting, f"ends after {length} flops without reaching scan_out[{index}]"
            if len(found) > 1:
                names = ", ".join(target for _, target, _ in found[:3])
                return length, inverting, f"forks after {length} flops to {names}"
            kind, target, inverted = found[0]
            inverting ^= inverted
            if kind == "port":
                if target != f"scan_out[{index}]":
                    return length, inverting, f"reaches {target} after {length} flops"
                return length, inverting, None
            if target in visited:
                return length, inverting, f"meets {target} a second time"
            visited.add(target)
            length += 1
            master, pins = self.netlist.instances[target]
            output = "QN" if "QN" in pins else "Q"
            if output == "QN":
                inverting = not inverting
            if output not in pins:
                return length, inverting, f"{target} drives nothing"
            net = pins[output]


BENCH = """`timescale 1ns/1ps
module scan_flush_tb;
  localparam int CYCLES = {cycles};
  logic shift_clk = 1'b0;
  logic [{top_bit}:0] scan_in = '0;
  logic [{top_bit}:0] scan_out;
  logic [{top_bit}:0] pattern [CYCLES];

  {top} dut (
{connections}
  );

  always #{half_period} shift_clk = ~shift_clk;

  initial begin
    $readmemb("{patterns}", pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clk);
      $display("SHIFT %b", scan_out);
      scan_in = pattern[cycle];
    end
    $finish;
  end
endmodule
"""


def write_bench(netlist, top, chains, cycles, patterns, clocks, high, path):
    connections = []
    for port in sorted({re.sub(r"\[\d+\]$", "", name) for name in netlist.ports}):
        if port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif netlist.ports.get(port) == "output" or netlist.ports.get(f"{port}[0]") == "output":
            continue
        elif port in clocks:
            connections.append(f"    .{port}(shift_clk)")
        elif port in high:
            connections.append(f"    .{port}(1'b1)")
        else:
            connections.append(f"    .{port}('0)")
    path.write_text(
        BENCH.format(
            cycles=cycles,
            top_bit=chains - 1,
            top=top,
            connections=",\n".join(connections),
            half_period=SHIFT_PERIOD_NS / 2,
            patterns=patterns,
        )
    )


def flushed_after(outputs, pattern, bits):
    """(length, inverting) after which a chain's output repeats at least bits of its pattern, or None."""
    inverse = pattern.translate(str.maketrans("01", "10"))
    for length in range(len(outputs) - bits + 1):
        seen = outputs[length:]
        if seen == pattern[: len(seen)]:
            return length, False
        if seen == inverse[: len(seen)]:
            return length, True
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched netlist")
    parser.add_argument("--top", default="nantucket")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--bits", type=int, default=100, help="pattern bits checked past each chain's length")
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"], help="inputs driven by the shift clock")
    parser.add_argument("--high", nargs="+", default=["scan_en", "test_mode", "rst_n", "ring_rst_n"],
                        help="inputs held at 1 while shifting")
    parser.add_argument("--work", help="folder for the bench and models (default: a temporary one)")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    work = Path(args.work or tempfile.mkdtemp(prefix="scan_flush_"))
    work.mkdir(parents=True, exist_ok=True)
    flavours = {kit_cells.flavour(cell) for cell in kit_cells.used_cells(text)}
    cells = kit_cells.read_cells(kit_cells.liberty_files(flavours, "TT", groups=("INVBUF", "SEQ")))
    netlist = Netlist(text, args.top)
    chains = Chains(netlist, cells)

    # Chains by structure
    visited = set()
    traced = []
    for index in range(args.chains):
        traced.append(chains.trace(index, visited))
    unchained = len(chains.scan_flops - visited)

    # Shift simulation
    cycles = max(length for length, _, _ in traced) + args.bits
    generator = random.Random(7)
    patterns = ["".join(generator.choice("01") for _ in range(cycles)) for _ in range(args.chains)]
    pattern_file = work / "patterns.mem"
    pattern_file.write_text(
        "".join("".join(patterns[index][cycle] for index in reversed(range(args.chains))) + "\n" for cycle in range(cycles))
    )
    bench = work / "scan_flush_tb.sv"
    write_bench(netlist, args.top, args.chains, cycles, pattern_file, args.clocks, args.high, bench)
    models = kit_cells.write_models(text, work / "models")
    simulation = work / "scan_flush.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(simulation), "-s", "scan_flush_tb", str(bench), args.netlist]
    compile_command += [str(path) for path in models + MACRO_MODELS]
    compiled = subprocess.run(compile_command, capture_output=True, text=True)
    if compiled.returncode != 0:
        print(compiled.stderr)
        print("FAIL")
        return 1
    run = subprocess.run(["vvp", "-n", str(simulation)], capture_output=True, text=True)
    rows = [line.split()[1] for line in run.stdout.splitlines() if line.startswith("SHIFT ")]
    if len(rows) != cycles:
        print(run.stdout[-2000:] + run.stderr[-2000:])
        print(f"the simulation gave {len(rows)} of {cycles} cycles")
        print("FAIL")
        return 1

    # Each chain's output against its own pattern
    failures = 0
    lengths = []
    print("chain  traced  inverting  flushed after  inverting  result")
    for index, (length, inverting, problem) in enumerate(traced):
        outputs = "".join(row[args.chains - 1 - index] for row in rows)
        flushed = flushed_after(outputs, patterns[index], args.bits)
        seen = f"{flushed[0]:13d}  {'yes' if flushed[1] else 'no':9s}" if flushed else f"{'never':>13s}  {'':9s}"
        passed = problem is None and flushed == (length, inverting)
        failures += 0 if passed else 1
        lengths.append(length)
        print(f"{index:5d}  {length:6d}  {'yes' if inverting else 'no':9s}  {seen}  {'ok' if passed else problem or 'pattern differs'}")

    print(f"FIGURE scan_chains {args.chains}")
    print(f"FIGURE scan_flops {len(chains.scan_flops)}")
    print(f"FIGURE scan_chain_length_max {max(lengths)}")
    print(f"FIGURE scan_chain_length_min {min(lengths)}")
    print(f"FIGURE scan_unchained_flops {unchained}")
    print(f"FIGURE scan_chains_failed {failures}")
    passed = failures == 0 and unchained == 0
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
