#!/usr/bin/env python3
# ============================================================================
# check_pins.py : LPF pin plan against the Trellis I/O database
# ============================================================================

import argparse
import json
import os
import re
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
DIFFERENTIAL_BANKS = {2, 3, 6, 7}
LEFT_BANKS = {6, 7}
RIGHT_BANKS = {2, 3}

IO_VOLTAGE = {
    "LVDS": 2.5,
    "LVCMOS25": 2.5,
    "LVCMOS33": 3.3,
}

# clock inputs, their frequency and the pin function they need
CLOCKS = {
    "machine_clk": (40.0, r"^LLC_GPLL0T_IN$"),
    "osc_clk": (125.0, r"^ULC_GPLL1T_IN$"),
    "frame_clk[0]": (300.0, r"^PCLKT[2367]_[01]$"),
    "frame_clk[1]": (300.0, r"^PCLKT[2367]_[01]$"),
    "frame_clk[2]": (300.0, r"^PCLKT[2367]_[01]$"),
    "frame_clk[3]": (300.0, r"^PCLKT[2367]_[01]$"),
    "rgmii_rxc[0]": (125.0, r"^PCLKT[01]_[01]$"),
    "rgmii_rxc[1]": (125.0, r"^PCLKT[01]_[01]$"),
}

GROUPS = 4
GROUP_LANES = 6


class PinError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def load_iodb(database):
    path = os.path.join(database, "ECP5", DEVICE, "iodb.json")
    if not os.path.isfile(path):
        raise PinError(f"Trellis I/O database not found at {path}")
    with open(path) as handle:
        iodb = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    for name, loc in iodb["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        if key not in meta:
            raise PinError(f"package pin {name} has no metadata")
        pins[name] = dict(meta[key], name=name)
    return pins


def parse_lpf(path):
    plan = {"locate": {}, "iobuf": {}, "frequency": {}, "bank": {}}
    statements = re.sub(r"#[^\n]*", "", open(path).read()).split(";")
    for raw in statements:
        text = " ".join(raw.split())
        if not text:
            continue
        if m := re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "(\w+)"', text):
            if m[1] in plan["locate"]:
                raise PinError(f"port {m[1]} located twice")
            plan["locate"][m[1]] = m[2]
        elif m := re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)+)', text):
            attrs = dict(a.split("=") for a in m[2].split())
            plan["iobuf"][m[1]] = attrs
        elif m := re.fullmatch(r'FREQUENCY PORT "([^"]+)" ([\d.]+) MHZ', text):
            plan["frequency"][m[1]] = float(m[2])
        elif m := re.fullmatch(r"BANK (\d+) VCCIO ([\d.]+) V", text):
            plan["bank"][int(m[1])] = float(m[2])
        elif text.startswith("SYSCONFIG "):
            pass
        else:
            raise PinError(f"unparsed LPF statement: {text}")
    return plan


def load_ports(netlist, top):
    with open(netlist) as handle:
        design = json.load(handle)
    if top not in design.get("modules", {}):
        raise PinError(f"top module {top} not in {netlist}")
    ports = {}
    for name, port in design["modules"][top]["ports"].items():
        width = len(port["bits"])
        if width == 1 and "offset" not in port:
            ports[name] = port["direction"]
            continue
        offset = port.get("offset", 0)
        for i in range(width):
            ports[f"{name}[{offset + i}]"] = port["direction"]
    return ports


# ============================================================================
# Checks
# ============================================================================

def check(plan, pins, ports):
    errors = []
    used_sites = {}

    for port, direction in sorted(ports.items()):
        if port not in plan["locate"]:
            errors.append(f"{port}: no LOCATE")
        if port not in plan["iobuf"] or "IO_TYPE" not in plan["iobuf"][port]:
            errors.append(f"{port}: no IO_TYPE")
    for port in plan["locate"]:
        if port not in ports:
            errors.append(f"{port}: located but not a top-level port")

    for port, site in sorted(plan["locate"].items()):
        if site not in pins:
            errors.append(f"{port}: site {site} not in {PACKAGE}")
            continue
        pin = pins[site]
        bank = pin["bank"]
        iotype = plan["iobuf"].get(port, {}).get("IO_TYPE")
        if iotype not in IO_VOLTAGE:
            errors.append(f"{port}: IO_TYPE {iotype} not allowed")
            continue
        if bank not in plan["bank"]:
            errors.append(f"{port}: bank {bank} has no VCCIO")
        elif plan["bank"][bank] != IO_VOLTAGE[iotype]:
            errors.append(f"{port}: {iotype} in bank {bank} at {plan['bank'][bank]} V")
        claimed = [site]
        if iotype == "LVDS":
            if bank not in DIFFERENTIAL_BANKS:
                errors.append(f"{port}: LVDS in bank {bank}, only banks 2, 3, 6, 7 have true pairs")
            if pin["pio"] not in ("A", "C"):
                errors.append(f"{port}: LVDS on {site} (PIO {pin['pio']}), not the true pin of a pair")
            if ports.get(port) == "output" and pin["pio"] != "A":
                errors.append(f"{port}: LVDS output on {site} (PIO {pin['pio']}), outputs need an A/B pair")
            complement = {"A": "B", "C": "D"}.get(pin["pio"])
            partner = [p for p in pins.values()
                       if p["row"] == pin["row"] and p["col"] == pin["col"] and p["pio"] == complement]
            if not partner:
                errors.append(f"{port}: complement of {site} not bonded in {PACKAGE}")
            else:
                claimed.append(partner[0]["name"])
        for s in claimed:
            if s in used_sites:
                errors.append(f"{port}: site {s} already used by {used_sites[s]}")
            used_sites[s] = port

    for port, (mhz, function) in CLOCKS.items():
        site = plan["locate"].get(port)
        if site is None or site not in pins:
            continue
        if not re.match(function, pins[site].get("function", "")):
            errors.append(f"{port}: {site} has function '{pins[site].get('function', '')}', needs {function}")
        if plan["frequency"].get(port) != mhz:
            errors.append(f"{port}: FREQUENCY {plan['frequency'].get(port)} MHz, expected {mhz}")
    for port in plan["frequency"]:
        if port not in CLOCKS:
            errors.append(f"{port}: FREQUENCY on a port that is not a clock input")

    # frame groups: lanes beside their clock, sides kept, one divider index each
    clock_index = {}
    for group in range(GROUPS):
        clock_site = plan["locate"].get(f"frame_clk[{group}]")
        if clock_site not in pins:
            continue
        bank = pins[clock_site]["bank"]
        side = LEFT_BANKS if group < GROUPS // 2 else RIGHT_BANKS
        if bank not in side:
            errors.append(f"frame_clk[{group}]: bank {bank} on the wrong side")
        clock_index.setdefault(bank, []).append(pins[clock_site].get("function", "")[-1:])
        for lane in range(group * GROUP_LANES, (group + 1) * GROUP_LANES):
            site = plan["locate"].get(f"frame_lane[{lane}]")
            if site in pins and pins[site]["bank"] != bank:
                errors.append(f"frame_lane[{lane}]: bank {pins[site]['bank']}, its clock is in bank {bank}")
    for bank, indices in clock_index.items():
        if len(indices) != len(set(indices)):
            errors.append(f"bank {bank}: two frame groups on the same PCLK index")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lpf")
    parser.add_argument("--netlist", required=True, help="Yosys JSON netlist with the top module")
    parser.add_argument("--top", default="ardeer_srp_top")
    parser.add_argument("--database", default=os.environ.get(
        "TRELLIS_DB", "/usr/local/share/trellis/database"))
    args = parser.parse_args()
    try:
        pins = load_iodb(args.database)
        plan = parse_lpf(args.lpf)
        ports = load_ports(args.netlist, args.top)
        errors = check(plan, pins, ports)
    except (PinError, OSError, KeyError, ValueError) as exc:
        print(f"check_pins: FAIL: {exc}")
        return 1
    for error in errors:
        print(f"check_pins: {error}")
    if errors:
        print(f"check_pins: FAIL, {len(errors)} errors in {len(ports)} port bits")
        return 1
    print(f"check_pins: PASS, {len(ports)} port bits, {len(plan['locate'])} sites")
    return 0


if __name__ == "__main__":
    sys.exit(main())
