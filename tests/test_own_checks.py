"""Our own check scripts pass good inputs and fail bad ones."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCAN_CHAINS = CASES / "scan_chain_small.v"
CELLS = CASES / "cells_small.def"
CLOCKS = CASES / "clock_small.def"
CLOCK_SDC = CASES / "clock_small.sdc"


def run(script, *arguments):
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / script), *[str(argument) for argument in arguments]],
        capture_output=True,
        text=True,
    )
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines, result.stdout + result.stderr


def spoiled(tmp_path, source, *changes):
    text = source.read_text()
    for old, new in changes:
        assert old in text, f"{source.name} has no {old!r}"
        text = text.replace(old, new)
    bad = tmp_path / source.name
    bad.write_text(text)
    return bad


# Four-state reset run

def test_four_state_passes_on_the_rtl(tmp_path):
    code, lines, output = run("four_state.py", "--work", tmp_path)
    assert code == 0, output
    assert lines[-1] == "PASS"
    assert "FIGURE unknown_cycles 0" in lines
    assert not any(line.startswith("unknown ") for line in lines)


def test_four_state_finds_an_output_without_reset(tmp_path):
    code, lines, output = run("four_state.py", CASES / "four_state_unreset.v", "--work", tmp_path)
    assert code == 1, output
    assert lines[-1] == "FAIL"
    assert any(line.startswith("unknown out_tlast = x") for line in lines)
    assert not any(line.startswith("unknown out_tvalid") for line in lines)


# Scan flush

def flush(netlist, work):
    return run("scan_flush.py", netlist, "--top", "scan_small", "--chains", 2, "--work", work)


def test_scan_flush_passes_two_good_chains(tmp_path):
    code, lines, output = flush(SCAN_CHAINS, tmp_path)
    assert code == 0, output
    assert lines[-1] == "PASS"
    rows = [line.split() for line in lines if line.split() and line.split()[0].isdigit()]
    assert rows == [
        ["0", "3", "no", "3", "no", "ok"],
        ["1", "3", "yes", "3", "yes", "ok"],
    ]


@pytest.mark.parametrize(
    "changes, complaint",
    [
        # flop in functional capture while the others shift
        [[(".D(f1_d),\n    .SE(scan_en)", ".D(f1_d),\n    .SE(1'b0)")], "pattern differs"],
        # clock gate closed in shift mode
        [[(".ENA(enable),\n    .SE(scan_en)", ".ENA(enable),\n    .SE(1'b0)")], "pattern differs"],
        # chain cut before its last flop
        [[(".SI(f1_q_inverted)", ".SI(d_in)")], "ends after 2 flops without reaching scan_out[0]"],
        # chains swapped at the outputs
        [
            [(".Y(scan_out[0]));", ".Y(f2_hold));"),
             (" assign scan_out[1] = f5_q;", " assign scan_out[1] = f2_hold;\n assign scan_out[0] = f5_q;")],
            "reaches scan_out[1] after 3 flops",
        ],
    ],
)
def test_scan_flush_fails_a_bad_chain(tmp_path, changes, complaint):
    netlist = spoiled(tmp_path, SCAN_CHAINS, *changes)
    code, lines, output = flush(netlist, tmp_path / "work")
    assert code == 1, output
    assert lines[-1] == "FAIL"
    assert complaint in output


# Utilization and SLVT share

def test_utilization_counts_cells_taps_and_macros_without_fill(tmp_path):
    # 4 INVx1 (0.162 um), 6 BUFx2 (0.27 um) and 10 SDFHx1 (1.35 um), 2 taps (0.108 um), all 0.27 um tall,
    # and one 8.36 x 42 um macro, over a 27 x 50 um core; fill and decap stay out
    expected = 100 * ((4 * 0.162 + 6 * 0.27 + 10 * 1.35 + 2 * 0.108) * 0.27 + 8.36 * 42.0) / (27.0 * 50.0)
    code, lines, output = run("utilization.py", CELLS, "--target", 26, "--tolerance", 1)
    assert code == 0, output
    assert f"FIGURE utilization_percent {expected:.2f}" in lines
    assert lines[-1] == "PASS"


def test_utilization_fails_off_target():
    code, lines, output = run("utilization.py", CELLS, "--target", 50, "--tolerance", 2)
    assert code == 1, output
    assert lines[-1] == "FAIL"


def test_vt_share_passes_below_the_limit():
    code, lines, output = run("vt_share.py", CELLS)
    assert code == 0, output
    assert "FIGURE cells 20" in lines
    assert "FIGURE slvt_percent 20.00" in lines
    assert lines[-1] == "PASS"


def test_vt_share_fails_above_the_limit(tmp_path):
    layout = spoiled(tmp_path, CELLS, ("SDFHx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_SL"))
    code, lines, output = run("vt_share.py", layout)
    assert code == 1, output
    assert "FIGURE slvt_percent 70.00" in lines
    assert lines[-1] == "FAIL"


# Clock trees

def test_clock_tree_reports_both_clocks():
    code, lines, output = run("clock_tree.py", CLOCKS, "--sdc", CLOCK_SDC)
    assert code == 0, output
    assert "FIGURE clock_clk_tree_buffers 3" in lines
    assert "FIGURE clock_clk_sinks 9" in lines
    assert "FIGURE clock_ring_clk_sinks 2" in lines
    for clock in ("clk", "ring_clk"):
        for corner in ("slow", "fast"):
            assert any(line.startswith(f"FIGURE clock_{clock}_{corner}_insertion_max_ps ") for line in lines)
    assert lines[-1] == "PASS"


def test_clock_tree_fails_a_clock_without_tree(tmp_path):
    layout = spoiled(
        tmp_path,
        CLOCKS,
        ("( PIN ring_clk ) ( ring_buffer A )", "( PIN ring_clk ) ( ring_flop_0 CLK ) ( ring_flop_1 CLK )"),
        ("( ring_buffer Y ) ( ring_flop_0 CLK ) ( ring_flop_1 CLK )", "( ring_buffer Y )"),
    )
    code, lines, output = run("clock_tree.py", layout, "--sdc", CLOCK_SDC)
    assert code == 1, output
    assert "ring_clk has no tree: its 2 sinks hang on the port and clock gates alone" in lines
    assert lines[-1] == "FAIL"
