# ============================================================================
# test_worst_paths.py : failing setup endpoints on hand-made routed designs
# ============================================================================

from routed_design import CLOCK_A, CLOCK_B, report, run
from test_check_hold import sdf, shift_register


def listing(tmp_path, design, fmax=None, write_sdf=True):
    cells, wires, nets, body = shift_register(design)
    netlist = design.write(tmp_path / "routed.json")
    extra = {"fmax": fmax} if fmax else None
    timing = report(tmp_path / "report.json", nets, extra=extra)
    delays = tmp_path / "routed.sdf"
    if write_sdf:
        delays.write_text(sdf(cells, wires) + body + ")\n")
    return run("worst_paths.py", "--report", timing, "--netlist", netlist, "--sdf", delays)


def test_nothing_listed_when_every_clock_is_met(tmp_path, design):
    code, out = listing(tmp_path, design)
    assert code == 0, out
    assert "0 setup endpoints miss their clock period" in out


def test_endpoint_over_its_period_is_listed(tmp_path, design):
    # 0.395 clock-to-out + 0.313 route against a 0.5 ns period
    fmax = {CLOCK_A: {"achieved": 1400.0, "constraint": 2000.0},
            CLOCK_B: {"achieved": 210.0, "constraint": 125.0}}
    code, out = listing(tmp_path, design, fmax=fmax)
    assert code == 0, out
    assert "1 setup endpoints miss their clock period" in out
    assert "-0.21  $glbnet$clk_a | first -> second" in out


def test_missing_sdf_fails(tmp_path, design):
    code, out = listing(tmp_path, design, write_sdf=False)
    assert code == 1, out
    assert "worst_paths: FAIL, cannot read SDF" in out
