# ============================================================================
# test_commission.py : delay window options and scan reply checks
# ============================================================================

import os
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'tb'))

import commission  # noqa: E402
import run_cases  # noqa: E402


def write(path, text):
    with open(path, 'w') as handle:
        handle.write(text)
    return path


STATUS = 'reason all\nend_ps 1\nt0_ps 0\nconfigured_ps 0\n'


def judge(tmp_path, expected_text, replies, log='', windows=None):
    folder = str(tmp_path / 'run')
    os.makedirs(folder, exist_ok=True)
    expected = run_cases.parse_expected(write(str(tmp_path / 'e.txt'), expected_text))
    expected['windows'] = windows or {}
    write(os.path.join(folder, 'status.txt'), STATUS)
    write(os.path.join(folder, 'received_reg.txt'),
          ''.join('reg %s # 1 ps\n' % r for r in replies))
    failures, _ = run_cases.judge(expected, folder, log, 0)
    return failures


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------
def test_window_option_and_file(tmp_path):
    case = run_cases.parse_stimulus(write(str(tmp_path / 's.txt'),
                                          'option delay_window frame14 30 70\n'
                                          'option delay_window flag 0 30 88 127\n'))
    windows = case['options']['windows']
    assert windows == {'frame14': [30, 70, -1, -1], 'flag': [0, 30, 88, 127]}
    commission.write_windows(str(tmp_path), windows)
    lines = open(str(tmp_path / 'delay_windows.txt')).read().splitlines()
    assert lines == ['u_flag_exchange.u_flag_rx.u_link.u_delay 4167 0 30 88 127',
                     'g_group[2].u_lane_group.g_lane[2].u_lane.u_delay 1667 30 70 -1 -1']


def test_no_window_writes_no_file(tmp_path):
    commission.write_windows(str(tmp_path), {})
    assert not os.path.exists(str(tmp_path / 'delay_windows.txt'))


@pytest.mark.parametrize('line', ['option delay_window frame14 70 30',
                                  'option delay_window frame14 0 128',
                                  'option delay_window nbr_w 0 10 11 20',
                                  'option delay_window frame99 0 10',
                                  'option delay_window flag 0'])
def test_bad_window_refused(tmp_path, line):
    with pytest.raises(run_cases.CaseError):
        run_cases.parse_stimulus(write(str(tmp_path / 's.txt'), line + '\n'))


def test_window_not_taken_fails(tmp_path):
    windows = {'nbr_w': [40, 127, -1, -1]}
    taken = '5 NOTE delay window u_flag_exchange.g_lane[3].u_rx.u_link.u_delay taps 40 to 127\n'
    assert judge(tmp_path, '', [], taken, windows) == []
    failures = judge(tmp_path, '', [], '', windows)
    assert failures and 'delay window of nbr_w not taken' in failures[0]


# ----------------------------------------------------------------------------
# Reply checks
# ----------------------------------------------------------------------------
def test_masked_reply(tmp_path):
    expected = 'reg_mask 1046 00 1f1f000f 040e0001\n'
    assert judge(tmp_path, expected, ['1046 00 040e1701']) == []
    failures = judge(tmp_path, expected, ['1046 00 040e1702'])
    assert failures and 'under mask 1f1f000f' in failures[0]


@pytest.mark.parametrize('data, good', [('00000000', False), ('ffff0000', False), ('ffff0001', True),
                                        ('ffff0003', True), ('fffe0001', False)])
def test_scan_pair(tmp_path, data, good):
    failures = judge(tmp_path, 'reg_scan 1200 00 nz ffff\n', ['1200 00 ' + data])
    assert (failures == []) == good


def test_scan_pair_status_and_order(tmp_path):
    expected = 'reg_scan 1210 00 0000 0000\nreg_scan 1211 00 0000 nz\n'
    assert judge(tmp_path, expected, ['1210 00 00000000', '1211 00 00050000']) == []
    assert judge(tmp_path, expected, ['1210 01 00000000', '1211 00 00050000'])
    assert judge(tmp_path, expected, ['1211 00 00050000', '1210 00 00000000'])


def test_scan_pair_after_a_cut(tmp_path):
    # cut at tap 45: tap 44 keeps its count, tap 45 reads ffff
    expected = 'reg 1046 00 040e2d0b\nreg_scan 1216 00 0000 0000 0\nreg_scan 120e 00 nz 0000 0\n'
    good = ['1046 00 040e2d0b', '1216 00 ffff0000', '120e 00 00000004']
    assert judge(tmp_path, expected, good) == []
    failures = judge(tmp_path, expected, ['1046 00 040e2d0b', '1216 00 00000000', '120e 00 00000004'])
    assert len(failures) == 1 and 'ffff from the tap of entry 0' in failures[0]
    failures = judge(tmp_path, expected, ['1046 00 040e2e0b', '1216 00 ffff0000', '120e 00 00000004'])
    assert len(failures) == 2
