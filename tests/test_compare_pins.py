"""The pin comparison passes revision B's pins where they belong and names every pin out of place."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
A_PINS = CASES / "pins_a.pins"
B_PINS = CASES / "pins_b.pins"


def compare(a_pins, b_pins, *arguments):
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "compare_pins.py"), str(a_pins), str(b_pins), *arguments],
        capture_output=True,
        text=True,
    )
    return result.returncode, result.stdout.strip().splitlines(), result.stdout + result.stderr


def spoiled(tmp_path, source, old, new):
    text = source.read_text()
    assert text.count(old) == 1, f"{source.name} has not exactly one {old!r}"
    bad = tmp_path / source.name
    bad.write_text(text.replace(old, new))
    return bad


def test_good_pair_passes():
    code, lines, output = compare(A_PINS, B_PINS)
    assert code == 0, output
    assert lines[-1] == "PASS"
    assert "west 5 pins compared" in lines
    assert "east 4 pins compared" in lines
    assert "south 4 pins compared" in lines
    assert "north 3 pins compared" in lines
    assert "supply 2 pins compared" in lines
    assert "B's north edge at y 146.8800" in lines


def test_die_box_can_be_given():
    code, lines, output = compare(A_PINS, B_PINS, "--die", "0", "0", "308.34", "146.88")
    assert code == 0, output
    assert lines[-1] == "PASS"


@pytest.mark.parametrize(
    "old, new, complaint",
    [
        # west pin one M4 track up
        [
            "in_tdata[1] input signal west M4 0.2400 0.0240 0.1200 6.1080",
            "in_tdata[1] input signal west M4 0.2400 0.0240 0.1200 6.1560",
            "west in_tdata[1]: y 6.1080 in A, 6.1560 in B",
        ],
        # south pin on another layer
        [
            "clk input signal south M5 0.0240 0.2400 183.5160 0.1200",
            "clk input signal south M4 0.0240 0.2400 183.5160 0.1200",
            "south clk: layer M5 in A, M4 in B",
        ],
        # east pin twice as wide along the edge
        [
            "out_tready input signal east M4 0.2400 0.0240 308.2200 4.8600",
            "out_tready input signal east M4 0.2400 0.0480 308.2200 4.8600",
            "east out_tready: shape 0.2400 x 0.0240 in A, 0.2400 x 0.0480 in B",
        ],
        # ring pin one M5 track east
        [
            "ring_out_valid output signal north M5 0.0240 0.2400 154.6680 146.7600",
            "ring_out_valid output signal north M5 0.0240 0.2400 154.7160 146.7600",
            "north ring_out_valid: x 154.6680 in A, 154.7160 in B",
        ],
        # ring pin left on revision A's north edge
        [
            "ring_in_valid input signal north M5 0.0240 0.2400 107.6280 146.7600",
            "ring_in_valid input signal none M5 0.0240 0.2400 107.6280 156.2100",
            "north ring_in_valid: not on B's north edge: top at y 156.3300 in B, edge at 146.8800",
        ],
        # ring pin in B's die but below its north edge
        [
            "ring_out_frame[47] output signal north M5 0.0240 0.2400 200.7480 146.7600",
            "ring_out_frame[47] output signal none M5 0.0240 0.2400 200.7480 146.2800",
            "north ring_out_frame[47]: not on B's north edge: top at y 146.4000 in B, edge at 146.8800",
        ],
    ],
)
def test_pin_out_of_place_fails(tmp_path, old, new, complaint):
    code, lines, output = compare(A_PINS, spoiled(tmp_path, B_PINS, old, new))
    assert code == 1, output
    assert lines[-1] == "FAIL"
    assert complaint in lines
    assert len([line for line in lines if ": " in line]) == 1, output


def test_missing_pin_fails(tmp_path):
    line = "scan_out[15] output signal south M5 0.0240 0.2400 298.1880 0.1200\n"
    code, lines, output = compare(A_PINS, spoiled(tmp_path, B_PINS, line, ""))
    assert code == 1, output
    assert lines[-1] == "FAIL"
    assert "south scan_out[15]: in A, missing from B" in lines


def test_pin_only_in_b_fails(tmp_path):
    line = "in_tdata[1] input signal west M4 0.2400 0.0240 0.1200 6.1080\n"
    code, lines, output = compare(spoiled(tmp_path, A_PINS, line, ""), B_PINS)
    assert code == 1, output
    assert lines[-1] == "FAIL"
    assert "west in_tdata[1]: in B, missing from A" in lines


def test_unparsable_line_fails(tmp_path):
    bad = spoiled(
        tmp_path,
        B_PINS,
        "in_tlast input signal west M4 0.2400 0.0240 0.1200 4.6680",
        "in_tlast input signal west M4 0.2400 0.0240 0.1200",
    )
    code, lines, output = compare(A_PINS, bad)
    assert code == 1, output
    assert lines == [f"B {bad}:6: cannot parse: in_tlast input signal west M4 0.2400 0.0240 0.1200", "FAIL"]


def test_empty_file_fails(tmp_path):
    empty = tmp_path / "empty.pins"
    empty.write_text("")
    code, lines, output = compare(A_PINS, empty)
    assert code == 1, output
    assert lines == [f"B pin file {empty} holds no pins", "FAIL"]


def test_missing_file_fails(tmp_path):
    absent = tmp_path / "absent.pins"
    code, lines, output = compare(absent, B_PINS)
    assert code == 1, output
    assert lines == [f"A pin file {absent}: No such file or directory", "FAIL"]


def test_b_without_die_box_fails(tmp_path):
    bad = spoiled(tmp_path, B_PINS, "# die 0.0000 0.0000 308.3400 146.8800\n", "")
    code, lines, output = compare(A_PINS, bad)
    assert code == 1, output
    assert lines == [f"B {bad}: no die box in its header and none given", "FAIL"]
