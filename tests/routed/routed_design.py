# ============================================================================
# routed_design.py : small routed designs written by the tests
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path


ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts"

CLOCK_A = "$glbnet$clk_a"
CLOCK_B = "$glbnet$clk_b"


class Design:
    # A routed netlist in the shape that nextpnr --write gives: one top
    # module, single-bit ports, nets named by netnames.

    def __init__(self):
        self.cells = {}
        self.bits = {}
        self.clock(CLOCK_A)
        self.clock(CLOCK_B)

    def bit(self, net):
        if net not in self.bits:
            self.bits[net] = len(self.bits) + 10
        return self.bits[net]

    def cell(self, name, kind, inputs, outputs, parameters=None):
        connections, directions = {}, {}
        for port, net in inputs.items():
            connections[port], directions[port] = [self.bit(net)], "input"
        for port, net in outputs.items():
            connections[port], directions[port] = [self.bit(net)], "output"
        self.cells[name] = {"hide_name": 0, "type": kind, "parameters": parameters or {},
                            "attributes": {}, "port_directions": directions,
                            "connections": connections}

    def clock(self, net):
        self.cell(net.replace("$glbnet$", "$gbuf$"), "DCCA", {"CLKI": net + "_pin"},
                  {"CLKO": net})

    def ff(self, name, clock, data, output, port="M"):
        self.cell(name, "TRELLIS_FF", {"CLK": clock, port: data}, {"Q": output},
                  {"CLKMUX": "CLK"})

    def lut(self, name, inputs, output):
        ports = dict(zip("ABCD", inputs))
        self.cell(name, "TRELLIS_COMB", ports, {"F": output}, {"MODE": "LOGIC"})

    def pin(self, name, output):
        self.cell(name, "TRELLIS_IO", {}, {"O": output}, {"DIR": "INPUT"})

    def ram(self, name, write_clock, read_clock, data, address, output):
        self.cell(name, "DP16KD",
                  {"CLKA": write_clock, "CLKB": read_clock, "DIA0": data, "WEA": data,
                   "ADB5": address},
                  {"DOB0": output})

    def lutram(self, name, write_clock, data, read_address, output):
        self.cell(name, "TRELLIS_COMB",
                  {"WCK": write_clock, "WD": data, "WRE": data, "A": read_address},
                  {"F": output}, {"MODE": "DPRAM"})

    def write(self, path):
        netnames = {net: {"hide_name": 0, "bits": [bit], "attributes": {}}
                    for net, bit in self.bits.items()}
        module = {"settings": {}, "attributes": {"top": "00000000000000000000000000000001"},
                  "ports": {}, "cells": self.cells, "netnames": netnames}
        path.write_text(json.dumps({"creator": "test", "modules": {"top": module}}))
        return path


def event(clock):
    return clock if clock == "<async>" else "posedge " + clock


def report(path, nets, extra=None, drop=None):
    # nets: (net, driver cell, driver port, launch clock, [(cell, port, capture clock, min, max)])
    timings = []
    for net, driver, port, launch, endpoints in nets:
        timings.append({"net": net, "sources": [], "driver": driver, "port": port,
                        "event": event(launch),
                        "endpoints": [{"cell": c, "port": p, "event": event(k), "delay": [lo, hi]}
                                      for c, p, k, lo, hi in endpoints]})
    content = {
        "utilization": {"TRELLIS_FF": {"used": 4, "available": 83640}},
        "fmax": {CLOCK_A: {"achieved": 200.0, "constraint": 120.0},
                 CLOCK_B: {"achieved": 210.0, "constraint": 125.0}},
        "critical_paths": [{"from": event(CLOCK_A), "to": event(CLOCK_A), "path": [
            {"type": "clk-to-q", "delay": 0.395, "from": {"cell": "a", "port": "CLK"},
             "to": {"cell": "a", "port": "Q"}}]}],
        "detailed_net_timings": timings,
    }
    content.update(extra or {})
    for name in drop or ():
        content.pop(name)
    path.write_text(json.dumps(content))
    return path


def run(script, *args):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, args)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr
