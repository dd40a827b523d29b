# ============================================================================
# test_check_crossings.py : crossing check on hand-made routed designs
# ============================================================================

import json

from routed_design import CLOCK_A, CLOCK_B, ROOT, report, run

ALLOWED = """\
# source   destination   sink            ns
clk_a      clk_b         \\.meta_        2.00
clk_a      clk_b         \\.mem$         2.00
<async>    clk_[ab]      .               9.00
"""


def synchronizer(design):
    # clk_a register into a two-flop synchronizer on clk_b
    design.ff("source", CLOCK_A, "level_next", "level")
    design.ff("sync.meta_FF", CLOCK_B, "level", "meta")
    design.ff("sync.q_FF", CLOCK_B, "meta", "level_b")
    return [
        ("level", "source", "Q", CLOCK_A, [("sync.meta_FF", "M", CLOCK_B, 0.80, 1.00)]),
        ("meta", "sync.meta_FF", "Q", CLOCK_B, [("sync.q_FF", "M", CLOCK_B, 0.60, 0.70)]),
    ]


def check(tmp_path, design, nets, allowed=ALLOWED, **options):
    netlist = design.write(tmp_path / "routed.json")
    timing = report(tmp_path / "report.json", nets, **options)
    listing = tmp_path / "crossings.txt"
    listing.write_text(allowed)
    return run("check_crossings.py", "--report", timing, "--netlist", netlist,
               "--allowed", listing)


# ============================================================================
# Listed crossings pass
# ============================================================================

def test_synchronized_crossing_passes(tmp_path, design):
    code, out = check(tmp_path, design, synchronizer(design))
    assert code == 0, out
    assert "PASS, 1 crossing nets in 1 classes" in out
    assert "1.00" in out and "\\.meta_" in out


def test_block_ram_between_clocks_is_a_listed_crossing(tmp_path, design):
    nets = synchronizer(design)
    design.ff("write_data", CLOCK_A, "d", "wdata")
    design.ff("read_address", CLOCK_B, "ra_next", "raddr")
    design.ram("fifo.mem", CLOCK_A, CLOCK_B, "wdata", "raddr", "rdata")
    design.ff("read_data", CLOCK_B, "rdata", "rq")
    nets += [
        ("wdata", "write_data", "Q", CLOCK_A, [("fifo.mem", "DIA0", CLOCK_A, 0.9, 1.1),
                                              ("fifo.mem", "WEA", CLOCK_A, 0.9, 1.1)]),
        ("raddr", "read_address", "Q", CLOCK_B, [("fifo.mem", "ADB5", CLOCK_B, 0.9, 1.1)]),
        ("rdata", "fifo.mem", "DOB0", CLOCK_B, [("read_data", "M", CLOCK_B, 4.6, 4.7)]),
    ]
    code, out = check(tmp_path, design, nets)
    assert code == 0, out
    assert "array" in out

    code, out = check(tmp_path, design, nets, allowed=ALLOWED.replace("\\.mem$", "\\.nothing$"))
    assert code == 1, out
    assert "FAIL not listed" in out and "fifo.mem" in out


# ============================================================================
# Faults that must fail
# ============================================================================

def test_unsynchronized_crossing_fails(tmp_path, design):
    nets = synchronizer(design)
    design.ff("count", CLOCK_A, "count_next", "count_q")
    design.ff("capture", CLOCK_B, "count_q", "count_b")
    nets.append(("count_q", "count", "Q", CLOCK_A, [("capture", "M", CLOCK_B, 0.9, 1.2)]))
    code, out = check(tmp_path, design, nets)
    assert code == 1, out
    assert "FAIL not listed" in out and "capture/M" in out
    assert "FAIL, 1 of 2 crossing nets" in out


def test_crossing_over_its_bound_fails(tmp_path, design):
    nets = synchronizer(design)
    nets[0] = ("level", "source", "Q", CLOCK_A, [("sync.meta_FF", "M", CLOCK_B, 1.9, 2.40)])
    code, out = check(tmp_path, design, nets)
    assert code == 1, out
    assert "FAIL over 2.00 ns" in out and "2.40" in out


def test_launch_hidden_by_the_report_is_traced(tmp_path, design):
    # The report names only the first launch clock of a net. Here a LUT mixes
    # a clk_b register with an unsynchronized clk_a one, and the report shows
    # only clk_b, so the crossing is found from the netlist.
    nets = synchronizer(design)
    design.ff("local", CLOCK_B, "local_next", "local_q")
    design.ff("remote", CLOCK_A, "remote_next", "remote_q")
    design.lut("mix", ["local_q", "remote_q"], "mixed")
    design.ff("result", CLOCK_B, "mixed", "result_q", port="DI")
    nets.append(("mixed", "mix", "F", CLOCK_B, [("result", "DI", CLOCK_B, 0.7, 0.9),
                                                 ("result", "DI", CLOCK_B, 0.8, 1.3)]))
    code, out = check(tmp_path, design, nets)
    assert code == 1, out
    assert "FAIL not listed" in out and "result/DI" in out and "1.30" in out


def test_lutram_read_across_clocks_fails_unless_listed(tmp_path, design):
    nets = synchronizer(design)
    design.ff("write_data", CLOCK_A, "d", "wdata")
    design.ff("read_address", CLOCK_B, "ra_next", "raddr")
    design.lutram("small.ram", CLOCK_A, "wdata", "raddr", "rdata")
    design.ff("read_data", CLOCK_B, "rdata", "rq", port="DI")
    nets += [
        ("wdata", "write_data", "Q", CLOCK_A, [("small.ram", "WD", CLOCK_A, 0.9, 1.1),
                                              ("small.ram", "WRE", CLOCK_A, 0.9, 1.1)]),
        ("rdata", "small.ram", "F", CLOCK_B, [("read_data", "DI", CLOCK_B, 1.2, 1.5)]),
    ]
    code, out = check(tmp_path, design, nets)
    assert code == 1, out
    assert "FAIL not listed" in out and "small.ram" in out

    code, out = check(tmp_path, design, nets, allowed=ALLOWED + "clk_a clk_b small\\.ram 2.0\n")
    assert code == 0, out


def test_input_pin_into_a_clock_domain_must_be_listed(tmp_path, design):
    nets = synchronizer(design)
    design.pin("strobe$tr_io", "strobe")
    design.ff("strobe_capture", CLOCK_B, "strobe", "strobe_q")
    nets.append(("strobe", "strobe$tr_io", "O", "<async>",
                 [("strobe_capture", "M", CLOCK_B, 3.0, 3.5)]))
    code, out = check(tmp_path, design, nets)
    assert code == 0, out
    code, out = check(tmp_path, design, nets, allowed=ALLOWED.replace("<async>", "<none>"))
    assert code == 1, out
    assert "<async> -> $glbnet$clk_b" in out


def test_crossing_without_a_routed_delay_fails(tmp_path, design):
    nets = synchronizer(design)[1:]
    code, out = check(tmp_path, design, nets)
    assert code == 1, out
    assert "has no routed delay" in out


def test_report_crossing_missing_from_the_netlist_fails(tmp_path, design):
    nets = synchronizer(design)
    nets[1] = ("meta", "sync.meta_FF", "Q", CLOCK_A, [("sync.q_FF", "M", CLOCK_B, 0.6, 0.7)])
    code, out = check(tmp_path, design, nets)
    assert code == 1, out
    assert "was not traced in the netlist" in out


def test_report_from_another_design_fails(tmp_path, design):
    nets = synchronizer(design)
    nets.append(("stray", "elsewhere", "Q", CLOCK_A, [("elsewhere_too", "M", CLOCK_A, 0.5, 0.6)]))
    code, out = check(tmp_path, design, nets)
    assert code == 1, out
    assert "is not in the netlist" in out


# ============================================================================
# Inputs that cannot be read fail
# ============================================================================

def test_missing_section_fails(tmp_path, design):
    code, out = check(tmp_path, design, synchronizer(design), drop=["detailed_net_timings"])
    assert code == 1, out
    assert "missing section 'detailed_net_timings'" in out


def test_unknown_section_fails(tmp_path, design):
    code, out = check(tmp_path, design, synchronizer(design), extra={"hold_paths": []})
    assert code == 1, out
    assert "unparsed section 'hold_paths'" in out


def test_unparsed_endpoint_fails(tmp_path, design):
    nets = synchronizer(design)
    netlist = design.write(tmp_path / "routed.json")
    timing = report(tmp_path / "report.json", nets)
    content = json.loads(timing.read_text())
    content["detailed_net_timings"][0]["endpoints"][0]["delay"] = 1.0
    timing.write_text(json.dumps(content))
    listing = tmp_path / "crossings.txt"
    listing.write_text(ALLOWED)
    code, out = run("check_crossings.py", "--report", timing, "--netlist", netlist,
                    "--allowed", listing)
    assert code == 1, out
    assert "unparsed delay" in out


def test_unparsed_event_fails(tmp_path, design):
    nets = synchronizer(design)
    code, out = check(tmp_path, design, nets,
                      extra={"critical_paths": [{"from": "rising clk_a", "to": "posedge x",
                                                 "path": []}]})
    assert code == 1, out
    assert "unparsed clock event" in out


def test_unparsed_crossing_list_line_fails(tmp_path, design):
    code, out = check(tmp_path, design, synchronizer(design),
                      allowed=ALLOWED + "clk_a clk_b \\.meta_\n")
    assert code == 1, out
    assert "crossings.txt:5: unparsed line" in out


def test_missing_files_fail(tmp_path, design):
    netlist = design.write(tmp_path / "routed.json")
    listing = tmp_path / "crossings.txt"
    listing.write_text(ALLOWED)
    code, out = run("check_crossings.py", "--report", tmp_path / "none.json", "--netlist", netlist,
                    "--allowed", listing)
    assert code == 1 and "cannot read report" in out
    timing = report(tmp_path / "report.json", synchronizer(design))
    code, out = run("check_crossings.py", "--report", timing, "--netlist", netlist,
                    "--allowed", tmp_path / "none.txt")
    assert code == 1 and "cannot read crossing list" in out


# ============================================================================
# Resets on a global buffer and PLL lock outputs
# ============================================================================

def test_reset_on_a_global_buffer_is_traced_to_its_register(tmp_path, design):
    # a clk_a reset register drives a DCCA whose output resets a clk_b synchronizer
    nets = synchronizer(design)
    design.ff("reset_local", CLOCK_A, "reset_next", "reset_local_q")
    design.cell("reset_buffer", "DCCA", {"CLKI": "reset_local_q"}, {"CLKO": "reset_global"})
    design.ff("reset_sync.stage_FF", CLOCK_B, "zero", "stage", port="DI")
    design.cells["reset_sync.stage_FF"]["connections"]["LSR"] = [design.bit("reset_global")]
    design.cells["reset_sync.stage_FF"]["port_directions"]["LSR"] = "input"
    nets.append(("reset_global", "reset_buffer", "CLKO", CLOCK_A,
                 [("reset_sync.stage_FF", "LSR", CLOCK_B, 2.0, 2.5)]))
    code, out = check(tmp_path, design, nets)
    assert code == 1, out
    assert "$glbnet$clk_a -> $glbnet$clk_b net reset_global sink reset_sync.stage_FF/LSR" in out
    code, out = check(tmp_path, design, nets,
                      allowed=ALLOWED + "clk_a clk_b reset_sync\\.stage 3.0\n")
    assert code == 0, out


def test_pll_lock_into_a_domain_is_an_untimed_listed_crossing(tmp_path, design):
    nets = synchronizer(design)
    design.cell("pll", "EHXPLLL", {"CLKI": "reference"}, {"LOCK": "locked"})
    design.ff("lock_sync.meta_FF", CLOCK_B, "locked", "locked_meta")
    code, out = check(tmp_path, design, nets)
    assert code == 1, out
    assert "FAIL not listed: pll/LOCK -> $glbnet$clk_b" in out and "untimed" in out
    code, out = check(tmp_path, design, nets, allowed=ALLOWED + "pll/LOCK clk_b lock_sync 1.0\n")
    assert code == 0, out


def test_crossing_matched_by_its_net_when_the_sink_name_says_nothing(tmp_path, design):
    # synthesis named the capture register after an unrelated net
    design.ff("bridge.answer_FF", CLOCK_A, "answer_next", "bridge.answer_data")
    design.ff("rx_path.stop_pulse_FF", CLOCK_B, "bridge.answer_data", "held")
    nets = [("bridge.answer_data", "bridge.answer_FF", "Q", CLOCK_A,
             [("rx_path.stop_pulse_FF", "M", CLOCK_B, 3.0, 3.5)])]
    code, out = check(tmp_path, design, nets)
    assert code == 1, out
    assert "FAIL not listed" in out
    code, out = check(tmp_path, design, nets, allowed=ALLOWED + "clk_a clk_b ^bridge\\.answer 16.0\n")
    assert code == 0, out


def test_clock_cell_control_input_is_an_async_listed_crossing(tmp_path, design):
    # a core register stops an edge clock through ECLKSYNCB STOP
    nets = synchronizer(design)
    design.ff("start.stop_FF", CLOCK_A, "stop_next", "start.stop")
    design.cell("eclk_sync", "ECLKSYNCB", {"ECLKI": "forwarded", "STOP": "start.stop"}, {"ECLKO": "eclk"})
    nets.append(("start.stop", "start.stop_FF", "Q", CLOCK_A, [("eclk_sync", "STOP", "<async>", 1.1, 1.2)]))
    allowed = ALLOWED.replace("<async>    clk_[ab]", "<async>    clk_b")
    code, out = check(tmp_path, design, nets, allowed=allowed)
    assert code == 1, out
    assert "FAIL not listed" in out and "eclk_sync" in out
    code, out = check(tmp_path, design, nets, allowed=allowed + "clk_a <async> \\.stop 8.33\n")
    assert code == 0, out


# ============================================================================
# The project's crossing list
# ============================================================================

def test_table_clearing_level_is_listed_only_through_its_synchronizer(tmp_path, design):
    core, system = "$glbnet$clk_core", "$glbnet$clk_sys"
    design.clock(core)
    design.clock(system)
    design.ff("u_core_ctrl.u_regs.u_master.clearing_DFF", core, "clearing_next", "clearing")
    design.ff("u_eth_system.u_bridge.u_clearing_sync.meta_DFF", system, "clearing", "meta")
    sinks = [("u_eth_system.u_bridge.u_clearing_sync.meta_DFF", "M", system, 2.0, 2.4)]
    nets = [("clearing", "u_core_ctrl.u_regs.u_master.clearing_DFF", "Q", core, sinks)]
    allowed = (ROOT / "flow" / "crossings.txt").read_text()
    code, out = check(tmp_path, design, nets, allowed=allowed)
    assert code == 0, out

    # the level taken straight into the core-down register is not
    design.ff("u_eth_system.u_bridge.core_down_DFF", system, "clearing", "core_down")
    sinks.append(("u_eth_system.u_bridge.core_down_DFF", "M", system, 2.0, 2.4))
    code, out = check(tmp_path, design, nets, allowed=allowed)
    assert code == 1, out
    assert "FAIL not listed" in out and "core_down_DFF/M" in out
