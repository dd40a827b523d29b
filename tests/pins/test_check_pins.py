# ============================================================================
# test_check_pins.py : pin check on the frozen plan and on broken copies
# ============================================================================

import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
LPF = ROOT / "constraints" / "ardeer_srp.lpf"
CHECK = ROOT / "scripts" / "check_pins.py"
OUTPUTS = ("neighbor_out", "throttle_", "rgmii_tx", "phy_mdc", "phy_reset_n")


def ports_netlist(tmp_path, extra=()):
    ports = {}
    for name in re.findall(r'LOCATE COMP "([^"]+)"', LPF.read_text()) + list(extra):
        base = name.split("[")[0]
        direction = "output" if base.startswith(OUTPUTS) else "input"
        if base == "phy_mdio":
            direction = "inout"
        ports.setdefault(base, {"direction": direction, "bits": []})
        ports[base]["bits"].append(len(ports[base]["bits"]) + 2)
        if "[" in name:
            ports[base]["offset"] = 0
    path = tmp_path / "ports.json"
    path.write_text(json.dumps({"modules": {"ardeer_srp_top": {"ports": ports}}}))
    return path


def run(lpf, netlist):
    result = subprocess.run([sys.executable, str(CHECK), str(lpf), "--netlist", str(netlist)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_frozen_plan_passes(tmp_path):
    code, out = run(LPF, ports_netlist(tmp_path))
    assert code == 0, out
    assert "PASS, 76 port bits" in out


BROKEN = [
    ("lvds output on a B pin", 'LOCATE COMP "neighbor_out[0]" SITE "D4";', 'LOCATE COMP "neighbor_out[0]" SITE "D3";'),
    ("lvds output on a C/D pair", 'LOCATE COMP "neighbor_out[1]" SITE "D23";', 'LOCATE COMP "neighbor_out[1]" SITE "C23";'),
    ("lvds in bank 0", 'LOCATE COMP "flag_lane" SITE "W5";', 'LOCATE COMP "flag_lane" SITE "B4";'),
    ("unknown site", 'LOCATE COMP "accept" SITE "AA22";', 'LOCATE COMP "accept" SITE "ZZ99";'),
    ("bank voltage", "BANK 4 VCCIO 3.3 V;", "BANK 4 VCCIO 2.5 V;"),
    ("machine clock off the PLL pin", 'LOCATE COMP "machine_clk" SITE "W2";', 'LOCATE COMP "machine_clk" SITE "V3";'),
    ("frame clock frequency", 'FREQUENCY PORT "frame_clk[2]" 300 MHZ;', 'FREQUENCY PORT "frame_clk[2]" 150 MHZ;'),
    ("lane away from its clock", 'LOCATE COMP "frame_lane[0]" SITE "K2";', 'LOCATE COMP "frame_lane[0]" SITE "F5";'),
    ("two groups on one index", 'LOCATE COMP "frame_clk[1]" SITE "H3";', 'LOCATE COMP "frame_clk[1]" SITE "H2";'),
    ("pin used twice", 'LOCATE COMP "bc0" SITE "AA23";', 'LOCATE COMP "bc0" SITE "AA22";'),
    ("unparsed statement", "BANK 0 VCCIO 2.5 V;", "BANK 0 VCCIO 2.5 V;\nPROHIBIT SITE \"A3\";"),
]


@pytest.mark.parametrize("label,old,new", BROKEN, ids=[b[0] for b in BROKEN])
def test_broken_plan_fails(tmp_path, label, old, new):
    text = LPF.read_text()
    assert old in text, label
    broken = tmp_path / "broken.lpf"
    broken.write_text(text.replace(old, new))
    code, out = run(broken, ports_netlist(tmp_path))
    assert code == 1, f"{label}: {out}"


def test_missing_port_fails(tmp_path):
    code, out = run(LPF, ports_netlist(tmp_path, extra=["spare_output"]))
    assert code == 1
    assert "spare_output: no LOCATE" in out


def test_missing_database_fails(tmp_path):
    result = subprocess.run([sys.executable, str(CHECK), str(LPF), "--netlist", str(ports_netlist(tmp_path)),
                             "--database", str(tmp_path / "none")], capture_output=True, text=True)
    assert result.returncode == 1
