# ============================================================================
# test_commission_cases.py : generated scan and training record cases
# ============================================================================

import os

import pytest

import check_cases
import gen_cases
import gen_commission
import link_scan as ls

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(
    os.path.abspath(__file__))))
NAMES = [make.__name__[len("case_"):] for make in gen_commission.CASES]


@pytest.fixture(scope="module")
def generated():
    return gen_cases.generate(NAMES)


@pytest.mark.parametrize("name", NAMES)
def test_case_matches_its_stimulus(generated, name):
    stimulus, expected, run = generated[name]
    check_cases.check_case(name, stimulus, expected)
    end = int([line for line in stimulus
               if line.startswith("option end_ns")][0].split()[-1])
    assert end <= gen_commission.END_LIMIT_NS
    assert any(line.startswith("option delay_window ") for line in stimulus)


@pytest.mark.parametrize("name", NAMES)
def test_committed_case_is_current(generated, name):
    folder = os.path.join(ROOT, "tests", "cases", name)
    for file_name, lines in (("stimulus.txt", generated[name][0]),
                             ("expected.txt", generated[name][1])):
        with open(os.path.join(folder, file_name)) as handle:
            assert handle.read() == "\n".join(lines) + "\n", (
                "%s/%s is out of date, run make cases" % (name, file_name))


def test_frame_scan_reads_the_window_to_the_tap(generated):
    _, expected, _ = generated["scan_frame_lane"]
    table = [line.split() for line in expected if line.startswith("reg_scan ")]
    assert len(table) == 64
    entries = [e for fields in table for e in fields[3:5]]
    assert entries[29] == "nz" and entries[30] == "0000"
    assert entries[70] == "0000" and entries[71] == "nz"
    assert entries[95] == "nz" and entries[96:] == ["ffff"] * 32
    assert "reg_mask 114e 00 001fffff 001108b2" in expected


def test_cut_table_follows_the_status_read(generated):
    _, expected, _ = generated["scan_cut_group_reset"]
    regs = [line for line in expected if line.startswith("reg")]
    status = regs.index("reg_mask 1046 00 1f1f000f 040e000b")
    cut = [line for line in regs if line.startswith("reg_scan ") and line.endswith(" %d" % status)]
    assert len(cut) == 64


def test_refused_starts_change_nothing(generated):
    stimulus, expected, _ = generated["scan_refused"]
    starts = [line for line in stimulus if line.startswith("reg ") and " w 100d " in line]
    replies = [line for line in expected if line.startswith("reg 100d ")]
    assert len(starts) == len(replies) == 7
    assert [line.split()[2] for line in replies] == ["03"] * 5 + ["00", "03"]
    assert "reg 1046 00 00000000" in expected


def test_training_record_words(generated):
    _, expected, _ = generated["training_record"]
    flag = "reg 1158 00 %08x" % ls.Record(True, 11, 15, 104).word(1)
    assert flag in expected


def test_checker_catches_a_bad_scan_line(generated):
    stimulus, expected, _ = generated["scan_abort"]
    for old, new in ((" nz ", " zz "), ("reg_mask 1046 00 1f1f000f", "reg_mask 1046 00 0000000f")):
        damaged = list(expected)
        k = next(i for i, line in enumerate(damaged) if old in line)
        damaged[k] = damaged[k].replace(old, new, 1)
        with pytest.raises(check_cases.CaseFault):
            check_cases.check_case("scan_abort", stimulus, damaged)
