import os
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "scripts"))
import insertion_bound  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")

LIBRARY = """library (small) {
  lu_table_template (delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 10");
    index_2 ("1, 2");
  }
  cell (BUFONE) {
    pin (A) { direction : input; capacitance : 0.5; }
    pin (Y) {
      direction : output;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (delay_template) { values ("10, 20", "30, 40"); }
        rise_transition (delay_template) { values ("1, 2", "3, 4"); }
      }
    }
  }
  cell (NOARC) {
    pin (A) { direction : input; capacitance : 0.5; }
    pin (Y) { direction : output; }
  }
}
"""


def test_table_interpolates_and_extends(tmp_path):
    path = tmp_path / "small.lib"
    path.write_text(LIBRARY)
    cell = insertion_bound.read_library(str(path), ["BUFONE"])["BUFONE"]
    delay, _ = cell.arc("A", "Y")
    assert delay(7.5, 1.5) == pytest.approx(25.0)
    assert delay(15.0, 1.0) == pytest.approx(50.0)
    assert cell.capacitance["A"] == pytest.approx(0.5)


def test_cell_without_rising_arc_fails(tmp_path):
    path = tmp_path / "small.lib"
    path.write_text(LIBRARY)
    cell = insertion_bound.read_library(str(path), ["NOARC"])["NOARC"]
    with pytest.raises(insertion_bound.Failure, match="no rising arc"):
        cell.arc("A", "Y")


def test_missing_cell_fails():
    with pytest.raises(insertion_bound.Failure, match="no cell BUFx99"):
        insertion_bound.load_cells(PLATFORM, "SS", ["BUFx99_ASAP7_75t_SL"])


def test_missing_library_fails(tmp_path):
    result = subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "scripts", "insertion_bound.py"),
                             "--platform", str(tmp_path)], capture_output=True, text=True)
    assert result.returncode == 1
    assert "no Liberty file" in result.stderr


def test_distributed_line_delay():
    # An open line of R and C has its 50% step delay at 0.377 RC.
    first, second = insertion_bound.line_moments(1000.0, 10.0, 0.0, 0.0, sections=200)
    delay, _ = insertion_bound.wire_delay_slew(0.0, first, second)
    assert delay == pytest.approx(0.377 * 10.0, rel=0.02)
