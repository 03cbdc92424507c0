# Frozen-table exception writer
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "frozen_except.py"

REPORT = """ECO patch build/eco1/patch.json

Cells added: 2
  sg13g2_nand2_1                       1
  sg13g2_sdfrbpq_1                     1

Cells removed: 1
  sg13g2_nand2_1                       1
  _100_                                            sg13g2_nand2_1

Registers reconnected: 1
  q$_DFF_PN0_/D: old -> eco1_net_1

New registers: 1
  hold\\[0\\]$_DFF_PN0_: clock clock_leaf (5 sinks), beside adapt$_DFF_PN0_

Nets created: 1
  eco1_net_1
"""


def run(tmp_path, report):
    source = tmp_path / "patch.rpt"
    source.write_text(report)
    output = tmp_path / "except.toml"
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), str(output)], capture_output=True, text=True)
    return result, output


def test_good_report(tmp_path):
    result, output = run(tmp_path, REPORT)
    assert result.returncode == 0, result.stdout
    text = output.read_text()
    assert '"hold[0]$_DFF_PN0_"' in text
    assert '"_100_"' in text


def test_report_that_lists_fewer_removed_cells_than_it_counts(tmp_path):
    result, _ = run(tmp_path, REPORT.replace("Cells removed: 1", "Cells removed: 2"))
    assert result.returncode != 0
    assert "eco-except: FAIL" in result.stdout


def test_report_without_new_registers(tmp_path):
    bad = REPORT.replace("New registers: 1\n  hold\\[0\\]$_DFF_PN0_: clock clock_leaf (5 sinks), beside adapt$_DFF_PN0_\n", "New registers: 0\n")
    result, _ = run(tmp_path, bad)
    assert result.returncode != 0
    assert "eco-except: FAIL" in result.stdout
