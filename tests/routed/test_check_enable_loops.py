# ============================================================================
# test_check_enable_loops.py : enable-loop check on hand-made netlists
# ============================================================================

import json

from routed_design import run


def netlist(tmp_path, lut_inputs):
    # one flip-flop in u_framer whose enable comes from a LUT; bit 5 is its Q
    cells = {
        "u_framer.state_FF": {
            "type": "TRELLIS_FF",
            "port_directions": {"CLK": "input", "CE": "input", "DI": "input", "Q": "output"},
            "connections": {"CLK": [2], "CE": [4], "DI": [3], "Q": [5]},
            "attributes": {"src": "rtl/lanes/lane_framer.sv:10.3"},
        },
        "u_framer.enable_LUT": {
            "type": "LUT4",
            "port_directions": {"A": "input", "B": "input", "Z": "output"},
            "connections": {"A": [lut_inputs[0]], "B": [lut_inputs[1]], "Z": [4]},
            "attributes": {},
        },
    }
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps({"modules": {"top": {"cells": cells}}}))
    return path


def test_enable_from_own_output_fails(tmp_path):
    status, output = run("check_enable_loops.py", "--netlist", netlist(tmp_path, [5, 6]),
                         "--top", "top", "--scope", "u_framer.")
    assert status == 1
    assert "1 of 1 flip-flops take their own output" in output
    assert "lane_framer.sv:10.3" in output


def test_enable_from_other_signals_passes(tmp_path):
    status, output = run("check_enable_loops.py", "--netlist", netlist(tmp_path, [6, 7]),
                         "--top", "top", "--scope", "u_framer.")
    assert status == 0
    assert "PASS, 1 flip-flops" in output


def test_empty_scope_fails(tmp_path):
    status, output = run("check_enable_loops.py", "--netlist", netlist(tmp_path, [6, 7]),
                         "--top", "top", "--scope", "u_trainer.")
    assert status == 1
    assert "no flip-flop within" in output


def test_missing_netlist_fails(tmp_path):
    status, output = run("check_enable_loops.py", "--netlist", tmp_path / "none.json",
                         "--top", "top", "--scope", "u_framer.")
    assert status == 1
    assert "cannot read netlist" in output
