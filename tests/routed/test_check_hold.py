# ============================================================================
# test_check_hold.py : hold check on hand-made routed designs
# ============================================================================

import re

from routed_design import CLOCK_A, CLOCK_B, report, run

CLOCK_TO_OUT = "(329:362:395)"
FF_HOLD = "(0:0:0) (213:222:232)"


def escape(name):
    return re.sub(r"([$\[\]])", r"\\\1", name)


def flip_flop(name, clock_to_out=CLOCK_TO_OUT, port="M"):
    return f"""  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE {escape(name)})
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q {clock_to_out} {clock_to_out})
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge {port}) (posedge CLK) {FF_HOLD})
      (SETUPHOLD (negedge {port}) (posedge CLK) {FF_HOLD})
    )
  )
"""


def lut(name, delay="(153:166:180)"):
    return f"""  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE {escape(name)})
    (DELAY
      (ABSOLUTE
        (IOPATH A F {delay} {delay})
        (IOPATH B F {delay} {delay})
      )
    )
  )
"""


def sdf(cells, wires):
    # wires: (driver cell, pin, sink cell, pin, "min:typ:max" in ps)
    lines = [f"        (INTERCONNECT {escape(a)}/{p} {escape(b)}/{q} ({d}) ({d}))"
             for a, p, b, q, d in wires]
    clocks = [f"        (INTERCONNECT {escape(c.replace('$glbnet$', '$gbuf$'))}/CLKO "
              f"{escape(cell)}/CLK (0:0:0) (0:0:0))" for cell, c in cells]
    text = ("(DELAYFILE\n  (SDFVERSION \"3.0\")\n  (DESIGN \"top\")\n  (VENDOR \"nextpnr\")\n"
            "  (PROGRAM \"nextpnr\")\n  (DIVIDER /)\n  (TIMESCALE 1ps)\n"
            "  (CELL\n    (CELLTYPE \"top\")\n    (INSTANCE )\n    (DELAY\n      (ABSOLUTE\n"
            + "\n".join(lines + clocks) + "\n      )\n    )\n  )\n")
    return text


def shift_register(design, route="263:288:313"):
    # two clk_a flip-flops in a row and one clk_b flip-flop fed from the first
    design.ff("first", CLOCK_A, "d", "first_q")
    design.ff("second", CLOCK_A, "first_q", "second_q")
    design.ff("other", CLOCK_B, "first_q", "other_q")
    cells = [("first", CLOCK_A), ("second", CLOCK_A), ("other", CLOCK_B)]
    wires = [("first", "Q", "second", "M", route), ("first", "Q", "other", "M", "50:60:70")]
    nets = [("first_q", "first", "Q", CLOCK_A,
             [("second", "M", CLOCK_A, 0.329 + int(route.split(":")[2]) / 1000, 0.708),
              ("other", "M", CLOCK_B, 0.40, 0.47)])]
    body = flip_flop("first") + flip_flop("second") + flip_flop("other")
    return cells, wires, nets, body


def check(tmp_path, design, cells, wires, nets, body, *options, tail=")\n", **changes):
    netlist = design.write(tmp_path / "routed.json")
    timing = report(tmp_path / "report.json", nets, **changes)
    delays = tmp_path / "routed.sdf"
    delays.write_text(sdf(cells, wires) + body + tail)
    return run("check_hold.py", "--report", timing, "--netlist", netlist, "--sdf", delays,
               *options)


# ============================================================================
# Margins
# ============================================================================

def test_same_clock_path_passes_with_its_margin(tmp_path, design):
    # 0.329 + 0.263 - 0.232 - 0.300 = 0.060 ns
    code, out = check(tmp_path, design, *shift_register(design))
    assert code == 0, out
    assert "PASS, worst margin 0.060 ns" in out
    assert re.search(r"posedge \$glbnet\$clk_a\s+1\s+0\.060\s+0\.592\s+0\.232\s+second/M", out)


def test_short_route_fails(tmp_path, design):
    # 0.329 + 0.120 - 0.232 - 0.300 = -0.083 ns
    code, out = check(tmp_path, design, *shift_register(design, route="120:150:180"))
    assert code == 1, out
    assert "FAIL posedge $glbnet$clk_a second/M: margin -0.083 ns" in out


def test_skew_figure_decides(tmp_path, design):
    code, out = check(tmp_path, design, *shift_register(design), "--skew", "0.4")
    assert code == 1, out
    assert "margin -0.040 ns" in out


def test_shortest_of_two_paths_is_used(tmp_path, design):
    # first -> lut.A (0.30) -> second, and first -> lut.B (0.05) -> second
    design.ff("first", CLOCK_A, "d", "first_q")
    design.lut("gate", ["first_q", "first_q"], "gated")
    design.ff("second", CLOCK_A, "gated", "second_q", port="DI")
    cells = [("first", CLOCK_A), ("second", CLOCK_A)]
    wires = [("first", "Q", "gate", "A", "300:320:340"), ("first", "Q", "gate", "B", "50:60:70"),
             ("gate", "F", "second", "DI", "98:108:118")]
    nets = [("gated", "gate", "F", CLOCK_A, [("second", "DI", CLOCK_A, 0.70, 1.00)])]
    body = flip_flop("first") + lut("gate") + flip_flop("second", port="DI")
    # 0.329 + 0.050 + 0.153 + 0.098 - 0.232 - 0.300 = 0.098 ns
    code, out = check(tmp_path, design, cells, wires, nets, body)
    assert code == 0, out
    assert "worst margin 0.098 ns" in out


def place(design, cell, bel):
    design.cells[cell]["attributes"]["NEXTPNR_BEL"] = bel


def test_launch_in_the_capture_tile_takes_no_skew(tmp_path, design):
    # 0.329 + 0.120 - 0.232 = 0.217 ns with both flip-flops in tile X25/Y75
    parts = shift_register(design, route="120:150:180")
    place(design, "first", "X25/Y75/SLICEC.FF0")
    place(design, "second", "X25/Y75/SLICEA.FF1")
    code, out = check(tmp_path, design, *parts)
    assert code == 0, out
    assert "worst margin 0.217 ns" in out and "1 endpoints launched from their own tile" in out


def test_launch_in_the_next_tile_takes_the_skew(tmp_path, design):
    parts = shift_register(design, route="120:150:180")
    place(design, "first", "X25/Y75/SLICEC.FF0")
    place(design, "second", "X26/Y75/SLICEA.FF1")
    code, out = check(tmp_path, design, *parts)
    assert code == 1, out
    assert "margin -0.083 ns" in out


def test_crossing_paths_are_not_hold_checked(tmp_path, design):
    # first -> other is 0.070 ns of route, but between two clocks
    code, out = check(tmp_path, design, *shift_register(design))
    assert code == 0, out
    assert "other/M" not in out


# ============================================================================
# Inputs that do not agree or cannot be read fail
# ============================================================================

def test_sdf_slower_than_the_report_fails(tmp_path, design):
    cells, wires, nets, body = shift_register(design)
    nets[0][4][0] = ("second", "M", CLOCK_A, 0.50, 0.708)
    code, out = check(tmp_path, design, cells, wires, nets, body)
    assert code == 1, out
    assert "above the report minimum" in out


def test_report_endpoint_missing_from_the_sdf_fails(tmp_path, design):
    cells, wires, nets, body = shift_register(design)
    code, out = check(tmp_path, design, cells, wires[1:], nets, body)
    assert code == 1, out
    assert "was not reached in the SDF timing graph" in out


def test_missing_report_section_fails(tmp_path, design):
    code, out = check(tmp_path, design, *shift_register(design), drop=["fmax"])
    assert code == 1, out
    assert "missing section 'fmax'" in out


def test_unparsed_sdf_line_fails(tmp_path, design):
    cells, wires, nets, body = shift_register(design)
    body += "  (CELL\n    (CELLTYPE \"TRELLIS_FF\")\n    (INSTANCE first)\n    (LABEL x)\n  )\n"
    code, out = check(tmp_path, design, cells, wires, nets, body)
    assert code == 1, out
    assert "routed.sdf:" in out and "unparsed cell item 'LABEL'" in out


def test_unparsed_sdf_value_fails(tmp_path, design):
    cells, wires, nets, body = shift_register(design)
    code, out = check(tmp_path, design, cells, wires, nets,
                      body.replace("(213:222:232)", "(213:222)", 1))
    assert code == 1, out
    assert "unparsed value" in out


def test_truncated_sdf_fails(tmp_path, design):
    code, out = check(tmp_path, design, *shift_register(design), tail="")
    assert code == 1, out
    assert "unbalanced" in out


def test_missing_sdf_fails(tmp_path, design):
    cells, wires, nets, body = shift_register(design)
    netlist = design.write(tmp_path / "routed.json")
    timing = report(tmp_path / "report.json", nets)
    code, out = run("check_hold.py", "--report", timing, "--netlist", netlist,
                    "--sdf", tmp_path / "none.sdf")
    assert code == 1, out
    assert "cannot read SDF" in out
