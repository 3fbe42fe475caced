"""The floorplan check passes a good placed design and fails each kind of bad one."""

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
GOOD = CASES / "floorplan_good.def"


def run_check(def_path, level="a"):
    return subprocess.run(
        [
            sys.executable,
            str(ROOT / "scripts" / "check_floorplan.py"),
            "--def", str(def_path),
            "--masters", str(GOOD) + ".masters",
            "--config", str(ROOT / "flow" / "nantucket" / "config.mk"),
            "--level", level,
        ],
        capture_output=True,
        text=True,
    )


def spoiled(tmp_path, old, new):
    text = GOOD.read_text()
    assert old in text, f"the good case has no {old!r}"
    bad = tmp_path / "bad.def"
    bad.write_text(text.replace(old, new, 1))
    return bad


def test_good_design_passes():
    result = run_check(GOOD)
    assert result.returncode == 0, result.stdout
    assert "0 failed" in result.stdout


@pytest.mark.parametrize(
    "old, new, complaint",
    [
        # west pin above 85% of the core height
        ("+ FIXED ( 0 10000 ) N ;", "+ FIXED ( 0 140000 ) N ;", "FAIL west and east pins"),
        # west stream pin on the south edge
        ("+ FIXED ( 0 12000 ) N ;", "+ FIXED ( 50000 0 ) N ;", "FAIL every signal pin on its interface's edge"),
        # dictionary bank turned with its pins away from the channel
        ("dictionary.dictionary_bank\\[2\\].ram.sram fakeram_256x128 + FIXED ( 145476 2160 ) N",
         "dictionary.dictionary_bank\\[2\\].ram.sram fakeram_256x128 + FIXED ( 145476 2160 ) FN",
         "FAIL macro orientations"),
        # dictionary bank lifted off the south core edge
        ("dictionary.dictionary_bank\\[5\\].ram.sram fakeram_256x128 + FIXED ( 207684 2160 )",
         "dictionary.dictionary_bank\\[5\\].ram.sram fakeram_256x128 + FIXED ( 207684 5000 )",
         "FAIL macro row flush"),
        # plain flop left in the netlist
        ("- east_flop SDFHx1_ASAP7_75t_L", "- east_flop DFFHQNx1_ASAP7_75t_L", "FAIL every plain flop swapped"),
        # signal pin on a supply layer
        ("+ LAYER M4 ( -12 0 ) ( 12 240 )", "+ LAYER M8 ( -12 0 ) ( 12 240 )", "FAIL signal pins on M1 to M7"),
        # scan enable of a flop cut off from scan_en
        ("( east_flop SE )", "( east_flop SI )", "FAIL SE of every scan flop"),
        # supply pin below M9
        ("+ LAYER M9 ( -800 -75000 ) ( 800 75000 )", "+ LAYER M7 ( -800 -75000 ) ( 800 75000 )", "FAIL supply pin"),
    ],
)
def test_bad_design_fails(tmp_path, old, new, complaint):
    result = run_check(spoiled(tmp_path, old, new))
    assert result.returncode == 1, result.stdout
    assert complaint in result.stdout


def test_cell_in_keepout_fails(tmp_path):
    text = GOOD.read_text()
    text = text.replace(
        "ROW ROW_1 ",
        "ROW ROW_9 asap7sc7p5t 99000 40000 N DO 20 BY 1 STEP 54 0 ;\nROW ROW_1 ",
    )
    text = text.replace(
        "- input12 BUFx2_ASAP7_75t_L + PLACED ( 180000 100000 )",
        "- input12 BUFx2_ASAP7_75t_L + PLACED ( 99540 40000 )",
    )
    bad = tmp_path / "bad.def"
    bad.write_text(text)
    result = run_check(bad)
    assert result.returncode == 1, result.stdout
    assert "FAIL no row within" in result.stdout
    assert "FAIL no cell inside a macro keep-out" in result.stdout


def test_missing_macro_fails(tmp_path):
    text = GOOD.read_text()
    lines = [line for line in text.splitlines() if "dictionary_bank\\[7\\]" not in line]
    bad = tmp_path / "bad.def"
    bad.write_text("\n".join(lines) + "\n")
    result = run_check(bad)
    assert result.returncode == 1, result.stdout
    assert "FAIL 13 macros" in result.stdout


def test_revision_a_outline_fails_as_revision_b():
    result = run_check(GOOD, level="b")
    assert result.returncode == 1, result.stdout
    assert "FAIL die 308.34 x 156.33 um and core as planned for revision B (308.34 x 146.88 um" in result.stdout


def test_revision_b_outline_passes_as_revision_b(tmp_path):
    # The good case moved to revision B's outline: the die's and the rows' north edge lowered
    text = GOOD.read_text().replace("DIEAREA ( 0 0 ) ( 308340 156330 ) ;", "DIEAREA ( 0 0 ) ( 308340 146880 ) ;", 1)
    kept = []
    for line in text.splitlines():
        fields = line.split()
        if line.startswith("ROW ") and int(fields[4]) + 270 > 144720:
            fields[4] = "144450"
            line = " ".join(fields)
        kept.append(line)
    shorter = tmp_path / "b.def"
    shorter.write_text("\n".join(kept) + "\n")
    result = run_check(shorter, level="b")
    assert "PASS die 308.34 x 146.88 um and core as planned for revision B" in result.stdout, result.stdout
