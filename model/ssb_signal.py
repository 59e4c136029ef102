import math

import numpy as np

import ssba_model as model

SUBCARRIER_SPACING = 30e3
SYMBOL_PERIOD = (2048 + 144) / 2048 / SUBCARRIER_SPACING
FULL_SCALE = 32768


def ideal_grid(cell_id, index, rng, dmrs_weights=None):
    """Unit-power RE grid [symbol, subcarrier] of one SSB.

    dmrs_weights maps DMRS hypotheses to complex amplitudes and replaces the
    single hypothesis index at amplitude 1. An empty mapping leaves the DMRS
    REs at zero.
    """
    grid = np.zeros((model.SYMBOLS, model.SUBCARRIERS), complex)

    # PBCH data
    qpsk = (1 - 2 * rng.integers(0, 2, grid.shape)
            + 1j * (1 - 2 * rng.integers(0, 2, grid.shape))) / math.sqrt(2)
    grid[1, :] = qpsk[1, :]
    grid[3, :] = qpsk[3, :]
    grid[2, 0:48] = qpsk[2, 0:48]
    grid[2, 192:240] = qpsk[2, 192:240]

    # PSS and SSS
    grid[0, 56:183] = [1 - 2 * bit for bit in model.pss_bits(cell_id)]
    grid[2, 56:183] = [1 - 2 * bit for bit in model.sss_bits(cell_id)]

    # DMRS
    v, lower, upper = model.dmrs_subcarriers(cell_id)
    full = [v + 4 * j for j in range(60)]
    dmrs = np.zeros(144, complex)
    weights = {index: 1.0} if dmrs_weights is None else dmrs_weights
    for hypothesis, weight in weights.items():
        dmrs += weight * np.array([((1 - 2 * bit_i) + 1j * (1 - 2 * bit_q)) / math.sqrt(2)
                                   for bit_i, bit_q in model.dmrs_bits(cell_id, hypothesis)])
    grid[1, full] = dmrs[0:60]
    grid[2, lower] = dmrs[60:72]
    grid[2, upper] = dmrs[72:84]
    grid[3, full] = dmrs[84:144]
    return grid


def received_grid(cell_id, index, gain=1.0, level_dbfs=-6.0, timing_offset=0.0,
                  frequency_offset=0.0, evm=0.0, seed=0, dmrs_weights=None):
    """Received REs as complex floats before quantization, full scale 1.0.

    The level sets the RMS magnitude of an RE. A positive timing offset gives
    a phase that rises with the subcarrier, as the record's tau reads it.
    """
    rng = np.random.default_rng(seed)
    grid = ideal_grid(cell_id, index, rng, dmrs_weights)
    k = np.arange(model.SUBCARRIERS)
    l = np.arange(model.SYMBOLS)[:, None]
    turns = SUBCARRIER_SPACING * timing_offset * k + frequency_offset * SYMBOL_PERIOD * l
    signal = 10 ** (level_dbfs / 20) * gain * grid * np.exp(2j * math.pi * turns)
    noise = (rng.standard_normal(grid.shape) + 1j * rng.standard_normal(grid.shape))
    noise *= 10 ** (level_dbfs / 20) * abs(gain) * evm / math.sqrt(2)
    return signal + noise


def quantize(values):
    scaled = np.round(values * FULL_SCALE)
    return np.clip(scaled, -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)


def grid_to_beats(grid):
    values_i = quantize(grid.real)
    values_q = quantize(grid.imag)
    beats = []
    for beat in range(model.DATA_BEATS):
        symbol = beat // 60
        tdata = 0
        for n in range(4):
            k = 4 * (beat % 60) + n
            value_i = int(values_i[symbol, k]) & 0xFFFF
            value_q = int(values_q[symbol, k]) & 0xFFFF
            tdata |= (value_i | (value_q << 16)) << (32 * n)
        beats.append(tdata)
    return beats


def config_beat(cell_id, iterations=4, burst_position=0):
    return cell_id | (iterations << 16) | (burst_position << 24)


def ssb_beats(cell_id, index, iterations=4, burst_position=0, **signal):
    """Configuration and data beats of one SSB as (tuser, tlast, tdata)."""
    data = grid_to_beats(received_grid(cell_id, index, **signal))
    beats = [(1, 0, config_beat(cell_id, iterations, burst_position))]
    beats += [(0, int(b == model.DATA_BEATS - 1), tdata) for b, tdata in enumerate(data)]
    return beats


def timing_word(timing_offset):
    return round(2 ** 24 * timing_offset * SUBCARRIER_SPACING)


def frequency_word(frequency_offset):
    return round(2 ** 24 * frequency_offset * SYMBOL_PERIOD)
