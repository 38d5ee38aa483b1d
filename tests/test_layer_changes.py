# ============================================================================
# test_layer_changes.py : the layer comparison fails on held wires
# ============================================================================

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "eco" / "eco1" / "layer_changes.py"

RELEASE = """trunk clknet_0 Metal5 0 0 100 420
trunk clknet_0 Via4 0 0 190 190
net data_1 Metal2 10 10 500 210
net data_1 Via1 10 10 200 200
"""


def compare(tmp_path, changed):
    before = tmp_path / "before.txt"
    after = tmp_path / "after.txt"
    before.write_text(RELEASE)
    after.write_text(changed)
    return subprocess.run([sys.executable, str(SCRIPT), str(before), str(after)], capture_output=True, text=True)


def test_signal_change_passes(tmp_path):
    result = compare(tmp_path, RELEASE.replace("500 210", "620 210") + "net new_1 Metal3 0 0 90 300\n")
    assert result.returncode == 0, result.stdout
    assert "nets with changed wires 2, on 2 layers" in result.stdout


def test_moved_trunk_fails(tmp_path):
    result = compare(tmp_path, RELEASE.replace("0 0 100 420", "0 840 100 1260"))
    assert result.returncode == 1
    assert "FAIL trunks: 1 of 1 trunk nets changed clknet_0" in result.stdout


def test_wire_on_grid_layer_fails(tmp_path):
    result = compare(tmp_path, RELEASE + "net data_1 TopMetal1 0 0 2000 2000\n")
    assert result.returncode == 1
    assert "FAIL held layers: TopMetal1" in result.stdout
