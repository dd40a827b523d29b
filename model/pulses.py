# ============================================================================
# pulses.py : crystal pulse and noise model for frame samples
# ============================================================================

PEDESTAL = 200
NOISE_RMS = 2.0

# pulse shape at the ten sampling times, peak in sample 5
SHAPE = (0.0, 0.0, 0.0, 0.0, 0.43, 1.00, 0.87, 0.60, 0.36, 0.20)

# weights of the filter: pedestal from samples 0 to 2, amplitude from 4 to 6
WEIGHTS = (-21, -21, -22, 0, 10, 36, 18, 0, 0, 0)

# filter sum per ADC count of pulse amplitude, and noise of the sum
SUM_PER_COUNT = sum(w * s for w, s in zip(WEIGHTS, SHAPE))
SUM_NOISE = NOISE_RMS * sum(w * w for w in WEIGHTS) ** 0.5

GAIN_X12 = 1
GAIN_X6 = 2


def crystal_samples(rng, amplitude=0.0, noise=NOISE_RMS, pedestal=PEDESTAL):
    """Ten sample words of one crystal in the x12 range."""
    words = []
    for s in range(10):
        adc = pedestal + amplitude * SHAPE[s] + rng.gauss(0.0, noise)
        adc = int(round(adc))
        if adc > 0xFFF:
            words.append((GAIN_X6 << 12) | min(0xFFF, adc // 2))
        else:
            words.append((GAIN_X12 << 12) | max(0, adc))
    return words


def tower_samples(rng, hits, mean_amplitude, noise=NOISE_RMS):
    """250 sample words of a unit with a number of hit crystals."""
    hit = set(rng.sample(range(25), min(25, hits)))
    words = []
    for c in range(25):
        amplitude = rng.expovariate(1.0 / mean_amplitude) if c in hit else 0.0
        words += crystal_samples(rng, amplitude, noise)
    return words
