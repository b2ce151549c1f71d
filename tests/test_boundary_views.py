# ==========================================================================
# test_boundary_views.py  The partition views with boundary shares
# ==========================================================================

"""Tests of flow/boundary_lib.py and of the share arithmetic of
flow/calibrate_boundary.py on a small Liberty text of the form that
write_timing_model writes, each broken input included."""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from boundary_lib import Fault, apply, read_shares, select  # noqa: E402
from calibrate_boundary import deltas  # noqa: E402

VIEW = """library (rpl_link_ss) {
  time_unit : "1ps";
  cell ("rpl_link") {
    pin("core_clk") {
      direction : input;
      clock : true;
      timing() {
        related_pin : "core_clk";
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("200.00000");
        }
      }
    }
    bus("d") {
      bus_type : d;
      direction : input;
    pin("d[0]") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-4.00000");
        }
        fall_constraint(scalar) {
          values("16.00000");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(delay_template) {
          index_1("1.0, 2.0");
          values("24.00000, \\
                  25.00000");
        }
        fall_constraint(scalar) {
          values("5.00000");
        }
      }
    }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("96.00000");
        }
      }
    }
  }
}
"""


def lines(text=VIEW):
    return text.splitlines(keepends=True)


def values_of(out):
    return [line.strip() for line in out if "values(" in line or line.strip().startswith('"')]


def test_shares_added_to_setup_and_hold_only():
    out, shifted = apply(lines(), {"d[0]": (10.0, 2.5)})
    assert shifted == {"d[0]": 4}                 # four constraint tables
    found = values_of(out)
    assert 'values("200.00000");' in found          # clock-tree path untouched
    assert 'values("-1.50000");' in found           # hold rise
    assert 'values("18.50000");' in found           # hold fall
    assert 'values("34.00000, \\' in found          # setup table, first line
    assert '                  35.00000");' in "".join(out)  # setup table, second line
    assert 'values("15.00000");' in found           # setup fall
    assert 'values("96.00000");' in found           # clock-to-output untouched
    assert "index_1(\"1.0, 2.0\");" in "".join(out)  # index unchanged


def test_rows_quoted_one_by_one():
    text = VIEW.replace('''values("24.00000, \\
                  25.00000");''', '''values("24.00000, 25.00000", \\
                  "26.00000, 27.00000");''')
    assert text != VIEW
    out, _ = apply(lines(text), {"d[0]": (1.0, 0.0)})
    joined = "".join(out)
    assert 'values("25.00000, 26.00000", \\' in joined
    assert '"27.00000, 28.00000");' in joined


def test_input_without_share_fails():
    with pytest.raises(Fault, match="no measured share"):
        apply(lines(), {"e": (1.0, 1.0)})


def test_other_time_unit_fails():
    with pytest.raises(Fault, match="time unit"):
        apply(lines(VIEW.replace('"1ps"', '"1ns"')), {"d[0]": (1.0, 1.0)})


def test_unbalanced_view_fails():
    with pytest.raises(Fault, match="unbalanced"):
        apply(lines(VIEW + "{\n"), {"d[0]": (1.0, 1.0)})


def test_negative_share_fails(tmp_path):
    table = tmp_path / "shares.csv"
    table.write_text("port,setup_share_ps,hold_share_ps\nd[0],-3.0,0.5\n")
    with pytest.raises(Fault, match="gains 3.0 ps of setup"):
        read_shares(table)


def test_unreadable_share_fails(tmp_path):
    table = tmp_path / "shares.csv"
    table.write_text("port,setup_share_ps,hold_share_ps\nd[0],x,0.5\n")
    with pytest.raises(Fault, match="unreadable"):
        read_shares(table)


def test_small_negative_share_is_rounding(tmp_path):
    table = tmp_path / "shares.csv"
    table.write_text("port,setup_share_ps,hold_share_ps\nd[0],-0.2,0.5\n")
    assert read_shares(table) == {"d[0]": (0.0, 0.5)}


def test_calibration_takes_largest_copy_and_never_below_zero():
    view = {("u_link0", "d[0]"): (50.0, 20.0), ("u_link1", "d[0]"): (40.0, 30.0),
            ("u_link0", "e"): (10.0, None), ("u_link1", "e"): (10.0, None),
            ("u_link0", "VDD"): (None, None)}
    flat = {("u_link0", "d[0]"): (20.0, 25.0), ("u_link1", "d[0]"): (35.0, 10.0),
            ("u_link0", "e"): (15.0, 4.0), ("u_link1", "e"): (12.0, 4.0)}
    assert deltas(view, flat) == {"d[0]": (30.0, 20.0), "e": (0.0, 0.0)}


def test_calibration_fails_on_input_missing_flat():
    with pytest.raises(Fault, match="not found flat"):
        deltas({("u_link0", "d[0]"): (50.0, 20.0)}, {})


def test_selection_keeps_matching_inputs_only():
    shares = {"walk_rsp_valid": (20.0, 5.0), "fab_flit[3]": (24.0, 13.0), "cfg_tick[1]": (11.0, 2.0)}
    assert select(shares, ["walk_rsp_*", "cfg_*"]) == {
        "walk_rsp_valid": (20.0, 5.0), "fab_flit[3]": (0.0, 0.0), "cfg_tick[1]": (11.0, 2.0)}


def test_selection_matching_nothing_fails():
    with pytest.raises(Fault, match="no input matches"):
        select({"fab_flit[3]": (24.0, 13.0)}, ["walk_rsp_*"])
