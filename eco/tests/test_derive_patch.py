# Patch derivation on small netlists
import json
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCRIPT = HERE.parent / "derive_patch.py"
CASES = HERE / "cases"


def derive(patched, output):
    result = subprocess.run([sys.executable, str(SCRIPT), str(CASES / "frozen.v"), str(CASES / patched), str(output)],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def failure(result):
    lines = [line for line in result.stdout.splitlines() if line.startswith("eco-patch: FAIL")]
    assert result.returncode != 0
    assert len(lines) == 1, result.stdout
    return lines[0]


def test_good_pair(tmp_path):
    result = derive("patched.v", tmp_path / "patch.json")
    assert result.returncode == 0
    assert "eco-patch: FAIL" not in result.stdout
    patch = json.loads((tmp_path / "patch.json").read_text())
    summary = patch["summary"]
    assert summary["changed_registers"] == 2
    assert summary["new_registers"] == 1
    assert summary["removed_registers"] == 0
    assert summary["cone_cells"] == 5
    assert summary["buffers_skipped"] == 1
    assert patch["clock_gates"] == {"_30_": "_20_"}

    # Check the reasons of the two changed registers
    registers = {record["name"]: record for record in patch["registers"]}
    assert registers["y_reg$_DFF_PN0_"]["reasons"]["D"]["added"] == ["register:m_reg$_DFF_P_/Q"]
    assert registers["z_reg$_DFF_PN0_"]["reasons"]["D"]["reason"] == "function"

    # Check the new register: clock from the sibling that shares its data, reset tied high
    new = registers["m_reg$_DFF_P_"]
    assert new["kind"] == "new"
    assert new["clock"]["sibling"] == "d_reg$_DFF_PN0_"
    assert patch["nets"][new["pins"]["CLK"]] == {"kind": "sibling", "instance": "d_reg$_DFF_PN0_", "pin": "CLK"}
    assert patch["nets"][new["pins"]["RESET_B"]] == {"kind": "constant", "value": 1}

    # Check that the copied cone ends on the sources and goes through the buffer
    cells = {cell["name"]: cell for cell in patch["cells"]}
    assert sorted(cell["master"] for cell in cells.values()) == \
        ["sg13g2_and2_1", "sg13g2_and2_1", "sg13g2_inv_1", "sg13g2_or2_1", "sg13g2_xor2_1"]
    assert "_45_" not in cells
    assert new["pins"]["D"] == cells["_44_"]["pins"]["X"]
    sources = {patch["nets"][net]["instance"] for net in cells["_44_"]["pins"].values()
               if patch["nets"][net]["kind"] == "register"}
    assert sources == {"b_reg$_DFF_PN0_", "c_reg$_DFF_PN0_"}


def test_source_register_missing_from_frozen(tmp_path):
    line = failure(derive("patched_latch_source.v", tmp_path / "patch.json"))
    assert "l_latch$_DLATCH_P_/Q" in line
    assert "missing from the frozen netlist" in line
    assert not (tmp_path / "patch.json").exists()


def test_new_register_without_sibling(tmp_path):
    line = failure(derive("patched_no_sibling.v", tmp_path / "patch.json"))
    assert "n_reg$_DFF_PN0_ has no sibling" in line
    assert not (tmp_path / "patch.json").exists()


def test_removed_register(tmp_path):
    line = failure(derive("patched_removed.v", tmp_path / "patch.json"))
    assert "d_reg$_DFF_PN0_" in line


def test_loop(tmp_path):
    line = failure(derive("patched_loop.v", tmp_path / "patch.json"))
    assert "loop" in line


def test_unknown_cell(tmp_path):
    line = failure(derive("patched_unknown_cell.v", tmp_path / "patch.json"))
    assert "sg13g2_and2_7" in line
