# ----------------------------------------------------------------------------
# test_check_wide_space.py : the TM2.bR check on small drawn GDS files
# ----------------------------------------------------------------------------
"""Each case draws two TopMetal2 lines and runs the check as a program."""

import os
import subprocess
import sys

import klayout.db as db
import pytest

import check_wide_space

HERE = os.path.dirname(os.path.abspath(__file__))
PDK_ROOT = os.environ.get("PDK_ROOT", "")


def draw(path, lines, layer=None):
    """GDS of LINES, each (x0, y0, x1, y1) in um, on TopMetal2 or LAYER."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    index = layout.layer(*(layer or check_wide_space.kit_layer(PDK_ROOT, "topmetal2_drw")))
    for x0, y0, x1, y1 in lines:
        top.shapes(index).insert(db.DBox(x0, y0, x1, y1))
    layout.write(str(path))
    return str(path)


def run(gds, pdk_root=PDK_ROOT):
    env = dict(os.environ, PDK_ROOT=pdk_root)
    result = subprocess.run([sys.executable, os.path.join(HERE, "check_wide_space.py"), gds],
                            capture_output=True, text=True, env=env)
    return result.returncode, result.stdout


def test_old_ring_fails(tmp_path):
    # The ring's two 8 um edges 2.0 um apart over 3,455 um, as the grid
    # had them before the change
    code, out = run(draw(tmp_path / "a.gds", [(4.44, 5.46, 3459.72, 13.46), (14.44, 15.46, 3449.72, 23.46)]))
    assert code == 1
    assert "FAIL TM2.bR: 1 markers" in out
    assert "2.000 um apart at (1732.08, 14.46)" in out


def test_new_ring_passes(tmp_path):
    code, out = run(draw(tmp_path / "b.gds", [(4.44, 5.46, 3459.72, 13.46), (14.44, 18.46, 3449.72, 26.46)]))
    assert code == 0
    assert "PASS TM2.bR: 0 markers" in out


def test_space_just_under_fails(tmp_path):
    code, out = run(draw(tmp_path / "c.gds", [(0, 0, 100, 8), (0, 12.995, 100, 20.995)]))
    assert code == 1
    assert "4.995 um apart" in out


@pytest.mark.parametrize("lines", [
    [(0, 0, 100, 5.0), (0, 7.0, 100, 9.2)],      # neither line wider than 5.0 um
    [(0, 0, 50, 8), (0, 10, 50, 18)],            # parallel run of 50.0 um, not more
    [(0, 0, 100, 8), (0, 13, 100, 15.2)],        # exactly 5.0 um apart
])
def test_outside_the_rule_passes(tmp_path, lines):
    code, out = run(draw(tmp_path / "d.gds", lines))
    assert code == 0, out
    assert "PASS TM2.bR: 0 markers" in out


def test_narrow_beside_wide_fails(tmp_path):
    code, out = run(draw(tmp_path / "g.gds", [(0, 0, 100, 8), (0, 10, 100, 12.2)]))
    assert code == 1
    assert "2.000 um apart" in out


def test_no_top_metal_fails(tmp_path):
    code, out = run(draw(tmp_path / "e.gds", [(0, 0, 100, 8)], layer=(1, 0)))
    assert code == 1
    assert "check did not run" in out


def test_missing_kit_fails(tmp_path):
    gds = draw(tmp_path / "f.gds", [(0, 0, 100, 8), (0, 13, 100, 21)])
    code, out = run(gds, pdk_root=str(tmp_path))
    assert code == 1
    assert "check did not run" in out


def test_missing_file_fails(tmp_path):
    code, out = run(str(tmp_path / "none.gds"))
    assert code == 1
    assert "check did not run" in out
