# ============================================================================
# test_long_runs_rates.py : busy and DAQ load judged against the rate model
# ============================================================================

import pytest

import long_runs as lr

# RTL and rate model figures of the full-length runs at commit c33e2e0:
# accepts, accept rate (kHz), busy accepts (%), busy time (%), DAQ load (%)
RUNS = {
    "h0p5_m10_w3":        (1000, (102.3, 0.30, 0.63, 66.9), (102.3, 0.30, 0.67, 66.9)),
    "h0p5_m10_w3_s107":   (1000, (98.6, 0.20, 1.11, 61.2), (98.6, 0.60, 1.75, 61.2)),
    "h0p5_m10_w3_double": (2000, (98.9, 0.95, 1.97, 65.8), (98.6, 1.10, 2.66, 65.6)),
    "h1_m10_w3":          (1000, (87.2, 5.20, 19.80, 98.1), (86.1, 5.50, 21.62, 96.9)),
    "h5_m20_w3":          (1000, (25.4, 32.20, 83.46, 101.5), (25.4, 29.90, 82.30, 101.5)),
    "h0p5_m10_w5":        (1000, (71.3, 6.20, 27.17, 98.5), (71.1, 4.90, 28.95, 98.3)),
}


def figures(accepts, values):
    rate, busy_accepts, busy_time, load = values
    return dict(accepts=accepts, accept_rate_khz=rate, busy_accept_pct=busy_accepts,
                busy_time_pct=busy_time, daq_load_pct=load)


def record(name):
    accepts, rtl, model = RUNS[name]
    return dict(fault=None, rtl=figures(accepts, rtl), model=figures(accepts, model))


@pytest.mark.parametrize("name", sorted(RUNS))
def test_measured_runs_pass(name):
    failures, lines = lr.judge_rates(record(name)["rtl"], record(name)["model"])
    assert failures == [], lines


@pytest.mark.parametrize("name", ["h1_m10_w3", "h0p5_m10_w3_double"])
def test_changed_figures(name):
    plants = lr.rate_plants(record(name))
    assert len(plants) == 10
    for title, rtl, model, good in plants:
        failures, _ = lr.judge_rates(rtl, model)
        assert (not failures) == good, title


def test_exact_count_probability():
    # 0 against 11 at equal exposure: 2 / 2**11 < 0.001, 0 against 10 is not
    assert lr.count_probability(0, 11, 1.0, 1.0) == pytest.approx(2.0 / 2 ** 11)
    assert lr.count_probability(0, 10, 1.0, 1.0) > lr.RATE_ALPHA
    assert lr.count_band(0, 1.0, 1.0) == (0, 10)
