import math

import numpy as np

WORDS = 100
POSITIONS = 4  # REs of an even and odd word pair
SEGMENT_STARTS = (0, 64, 94)
CROSS_LAST_WORD = 93
PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1
GOLD_OFFSETS = (1600, 1744, 1768)
GAIN_RECIPROCAL = {64: 132104, 100: 84308}
CORDIC_ANGLES = (2097152, 1238021, 654136, 332050, 166669, 83416, 41718,
                 20860, 10430, 5215, 2608, 1304, 652, 326, 163, 81, 41, 20,
                 10, 5)

BPSK_LEVEL = 23170
QPSK_LEVEL = 16384
KIND_PAD = 0
KIND_BPSK = 1
KIND_QPSK = 2

DATA_BEATS = 240
SUBCARRIERS = 240
SYMBOLS = 4


# INTEGER HELPERS

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap48(value):
    return wrap(int(value), 48)


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, int(value)))


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def round_half_even(value, shift):
    quotient, remainder = divmod(int(value), 1 << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


# SHIFT REGISTERS

def lfsr_step(state, taps, width):
    feedback = 0
    for tap in taps:
        feedback ^= (state >> tap) & 1
    return (state >> 1) | (feedback << (width - 1))


def lfsr_advance(state, taps, width, steps):
    for _ in range(steps):
        state = lfsr_step(state, taps, width)
    return state


def lfsr_bits(state, taps, width, count):
    bits = []
    for _ in range(count):
        bits.append(state & 1)
        state = lfsr_step(state, taps, width)
    return bits


def bits_to_state(bits):
    return sum(bit << j for j, bit in enumerate(bits))


PSS_TAPS = (4, 0)
SSS_X0_TAPS = (4, 0)
SSS_X1_TAPS = (1, 0)
GOLD_X1_TAPS = (3, 0)
GOLD_X2_TAPS = (3, 2, 1, 0)

# x(0..6), lowest index first
PSS_SEED = (0, 1, 1, 0, 1, 1, 1)
SSS_SEED = (1, 0, 0, 0, 0, 0, 0)
GOLD_X1_SEED = 1


# SEQUENCES

def pss_base():
    return lfsr_bits(bits_to_state(PSS_SEED), PSS_TAPS, 7, 127)


def sss_x0_base():
    return lfsr_bits(bits_to_state(SSS_SEED), SSS_X0_TAPS, 7, 127)


def sss_x1_base():
    return lfsr_bits(bits_to_state(SSS_SEED), SSS_X1_TAPS, 7, 127)


def split_cell_id(cell_id):
    return cell_id // 3, cell_id % 3


def pss_bits(cell_id):
    _, n_id2 = split_cell_id(cell_id)
    x = pss_base()
    return [x[(n + 43 * n_id2) % 127] for n in range(127)]


def sss_shifts(cell_id):
    n_id1, n_id2 = split_cell_id(cell_id)
    m0 = 15 * (n_id1 // 112) + 5 * n_id2
    m1 = n_id1 % 112
    return m0, m1


def sss_bits(cell_id):
    m0, m1 = sss_shifts(cell_id)
    x0 = sss_x0_base()
    x1 = sss_x1_base()
    return [x0[(n + m0) % 127] ^ x1[(n + m1) % 127] for n in range(127)]


def dmrs_c_init(cell_id, hypothesis):
    return ((hypothesis + 1) * (cell_id // 4 + 1) << 11) \
        + ((hypothesis + 1) << 6) + cell_id % 4


def gold_sequence(c_init, length):
    x1 = lfsr_advance(GOLD_X1_SEED, GOLD_X1_TAPS, 31, 1600)
    x2 = lfsr_advance(c_init, GOLD_X2_TAPS, 31, 1600)
    bits = []
    for _ in range(length):
        bits.append((x1 ^ x2) & 1)
        x1 = lfsr_step(x1, GOLD_X1_TAPS, 31)
        x2 = lfsr_step(x2, GOLD_X2_TAPS, 31)
    return bits


def dmrs_bits(cell_id, hypothesis):
    c = gold_sequence(dmrs_c_init(cell_id, hypothesis), 288)
    return [(c[2 * m], c[2 * m + 1]) for m in range(144)]


# REFERENCE GENERATOR CONSTANTS

def window_table(base):
    return [bits_to_state([base[(m + j) % 127] for j in range(7)])
            for m in range(127)]


def pss_windows():
    x = pss_base()
    return [bits_to_state([x[(43 * n_id2 + j) % 127] for j in range(7)])
            for n_id2 in range(3)]


def gold_x1_states():
    return [lfsr_advance(GOLD_X1_SEED, GOLD_X1_TAPS, 31, offset)
            for offset in GOLD_OFFSETS]


def gold_x2_jumps():
    return [[lfsr_advance(1 << b, GOLD_X2_TAPS, 31, offset) for b in range(31)]
            for offset in GOLD_OFFSETS]


def gold_x2_jump(c_init, offset_index, jumps=None):
    jumps = jumps or gold_x2_jumps()
    state = 0
    for b in range(31):
        if (c_init >> b) & 1:
            state ^= jumps[offset_index][b]
    return state


def quarter_sine():
    return [int(math.floor(32767 * math.sin((i + 0.5) * math.pi / 2048) + 0.5))
            for i in range(1024)]


# BANK LAYOUT

def dmrs_subcarriers(cell_id):
    v = cell_id % 4
    lower = [v + 4 * j for j in range(12)]
    return v, lower, [192 + k for k in lower]


def word_segment(word):
    if word < 64:
        return 0
    if word < 94:
        return 1
    return 2


def word_spacing(word):
    return 1 if word < 64 else 4


def re_position(word, position, v):
    """Subcarrier k, symbol l, reference kind and sequence index of one RE."""
    half = position & 1
    odd_bank = position >= 2
    segment = word_segment(word)
    if segment == 0:
        n = 2 * word + half
        if n == 127:
            return 56 + n, 2 if odd_bank else 0, KIND_PAD, 0
        return 56 + n, 2 if odd_bank else 0, KIND_BPSK, n
    j = 2 * (word - (64 if segment == 1 else 94)) + half
    k = v + 4 * j
    if segment == 1:
        return (k, 3, KIND_QPSK, 84 + j) if odd_bank else (k, 1, KIND_QPSK, j)
    return (192 + k, 2, KIND_QPSK, 72 + j) if odd_bank else (k, 2, KIND_QPSK, 60 + j)


def bank_layout(cell_id):
    """Arrays [word, position] of k, l, reference kind and sequence index."""
    v = cell_id % 4
    shape = (WORDS, POSITIONS)
    k = np.zeros(shape, np.int64)
    l = np.zeros(shape, np.int64)
    kind = np.zeros(shape, np.int64)
    index = np.zeros(shape, np.int64)
    for word in range(WORDS):
        for position in range(POSITIONS):
            at = (word, position)
            k[at], l[at], kind[at], index[at] = re_position(word, position, v)
    return {"k": k, "l": l, "kind": kind, "index": index}


# INGEST AND STORE

def unpack_beat(tdata):
    """Four (I, Q) pairs of one data beat, RE 0 first."""
    values = []
    for n in range(4):
        field = (tdata >> (32 * n)) & 0xFFFFFFFF
        values.append((wrap(field & 0xFFFF, 16), wrap(field >> 16, 16)))
    return values


def beats_to_grid(data_beats):
    """I and Q arrays [symbol, subcarrier] from the 240 data beats."""
    grid_i = np.zeros((SYMBOLS, SUBCARRIERS), np.int64)
    grid_q = np.zeros((SYMBOLS, SUBCARRIERS), np.int64)
    for beat, tdata in enumerate(data_beats):
        symbol = beat // 60
        for n, (value_i, value_q) in enumerate(unpack_beat(tdata)):
            k = 4 * (beat % 60) + n
            grid_i[symbol, k] = value_i
            grid_q[symbol, k] = value_q
    return grid_i, grid_q


def fill_banks(grid_i, grid_q, layout):
    """Stored I and Q per [word, position]; the pad RE is written as zero."""
    pad = layout["kind"] == KIND_PAD
    k = np.where(pad, 0, layout["k"])
    y_i = np.where(pad, 0, grid_i[layout["l"], k])
    y_q = np.where(pad, 0, grid_q[layout["l"], k])
    return y_i.astype(np.int64), y_q.astype(np.int64)


def bank_words(y_i, y_q):
    """64-bit words of the even and odd bank, as the store holds them."""
    fields = (y_i & 0xFFFF) | ((y_q & 0xFFFF) << 16)
    even = [int(fields[w, 0]) | (int(fields[w, 1]) << 32) for w in range(WORDS)]
    odd = [int(fields[w, 2]) | (int(fields[w, 3]) << 32) for w in range(WORDS)]
    return even, odd


# REFERENCE VALUES

def reference(cell_id, hypothesis, layout):
    """Reference I and Q per [word, position] under one DMRS hypothesis."""
    pss = pss_bits(cell_id)
    sss = sss_bits(cell_id)
    dmrs = dmrs_bits(cell_id, hypothesis)
    ref_i = np.zeros((WORDS, POSITIONS), np.int64)
    ref_q = np.zeros((WORDS, POSITIONS), np.int64)
    for word in range(WORDS):
        for position in range(POSITIONS):
            kind = layout["kind"][word, position]
            index = layout["index"][word, position]
            if kind == KIND_BPSK:
                bit = pss[index] if position < 2 else sss[index]
                ref_i[word, position] = -BPSK_LEVEL if bit else BPSK_LEVEL
            elif kind == KIND_QPSK:
                bit_i, bit_q = dmrs[index]
                ref_i[word, position] = -QPSK_LEVEL if bit_i else QPSK_LEVEL
                ref_q[word, position] = -QPSK_LEVEL if bit_q else QPSK_LEVEL
    return ref_i, ref_q


# PHASOR AND DEROTATION

QUARTER_SINE = np.array(quarter_sine(), np.int64)


def re_phase(tau, nu, k, l):
    return (tau * k + nu * l) & PHASE_MASK


def phasor(phase):
    quadrant = (phase >> 22) & 3
    index = (phase >> 12) & 1023
    u = QUARTER_SINE[index]
    w = QUARTER_SINE[1023 - index]
    c = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [w, -u, -w], u)
    s = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [u, w, -u], -w)
    return c, s


def derotate(y_i, y_q, c, s):
    return rnd(y_i * c + y_q * s, 14), rnd(y_q * c - y_i * s, 14)


def remove_reference(z_i, z_q, ref_i, ref_q):
    return rnd(z_i * ref_i + z_q * ref_q, 15), rnd(z_q * ref_i - z_i * ref_q, 15)


def scale_reference(gain, ref_i, ref_q):
    gain_i, gain_q = gain
    return rnd(gain_i * ref_i - gain_q * ref_q, 15), rnd(gain_i * ref_q + gain_q * ref_i, 15)


def conj_product(a_i, a_q, b_i, b_q):
    """a times the conjugate of b."""
    return a_i * b_i + a_q * b_q, a_q * b_i - a_i * b_q


def complex_sum(parts):
    return wrap48(sum(int(np.sum(p[0])) for p in parts)), \
        wrap48(sum(int(np.sum(p[1])) for p in parts))


# PASSES

def pass_words(first, last):
    return np.arange(first, last + 1)


def derotated_words(store, words, tau, nu):
    layout = store["layout"]
    phase = re_phase(tau, nu, layout["k"][words], layout["l"][words])
    c, s = phasor(phase)
    return derotate(store["y_i"][words], store["y_q"][words], c, s)


def slope_pairs(m_i, m_q, words, across_words=True):
    """Slope products per bank stream, split by spacing into S1 and S4."""
    spacing = np.array([word_spacing(w) for w in words])
    s1, s4 = [], []
    for low, high in ((0, 1), (2, 3)):
        inside = conj_product(m_i[:, high], m_q[:, high], m_i[:, low], m_q[:, low])
        s1.append(tuple(np.where(spacing == 1, part, 0) for part in inside))
        s4.append(tuple(np.where(spacing == 4, part, 0) for part in inside))
        if not across_words:
            continue
        follows = np.array([w not in SEGMENT_STARTS for w in words[1:]])
        across = conj_product(m_i[1:, low], m_q[1:, low], m_i[:-1, high], m_q[:-1, high])
        across = tuple(np.where(follows, part, 0) for part in across)
        s1.append(tuple(np.where(spacing[1:] == 1, part, 0) for part in across))
        s4.append(tuple(np.where(spacing[1:] == 4, part, 0) for part in across))
    return complex_sum(s1), complex_sum(s4)


def cross_pairs(m_i, m_q, words, cross_last_word=CROSS_LAST_WORD):
    keep = words <= cross_last_word
    parts = []
    for even, odd in ((0, 2), (1, 3)):
        product = conj_product(m_i[:, odd], m_q[:, odd], m_i[:, even], m_q[:, even])
        parts.append(tuple(np.where(keep, part, 0) for part in product))
    return complex_sum(parts)


def fit_pass(store, ref, words, tau, nu, across_words=True,
             cross_last_word=CROSS_LAST_WORD):
    z_i, z_q = derotated_words(store, words, tau, nu)
    m_i, m_q = remove_reference(z_i, z_q, ref[0][words], ref[1][words])
    correlation = complex_sum([(m_i, m_q)])
    s1, s4 = slope_pairs(m_i, m_q, words, across_words)
    cross = cross_pairs(m_i, m_q, words, cross_last_word)
    return {"C": correlation, "S1": s1, "S4": s4, "X": cross}


def residual_pass(store, ref, words, tau, nu, gain):
    z_i, z_q = derotated_words(store, words, tau, nu)
    q_i, q_q = scale_reference(gain, ref[0][words], ref[1][words])
    e_i = z_i - q_i
    e_q = z_q - q_q
    return {"E": wrap48(np.sum(e_i * e_i + e_q * e_q)),
            "P": wrap48(np.sum(q_i * q_i + q_q * q_q))}


def search_pass(store, references, tau, nu):
    words = pass_words(64, 99)
    z_i, z_q = derotated_words(store, words, tau, nu)
    correlations = []
    for ref_i, ref_q in references:
        a = ref_i[words] // QPSK_LEVEL
        b = ref_q[words] // QPSK_LEVEL
        correlations.append(complex_sum([conj_product(z_i, z_q, a, b)]))
    return correlations


def search_scores(correlations):
    return [saturate(c_i >> 8, 18) ** 2 + saturate(c_q >> 8, 18) ** 2
            for c_i, c_q in correlations]


def search_index(correlations):
    scores = search_scores(correlations)
    return scores.index(max(scores))


# GAIN

def gain_from_correlation(correlation, word_count):
    reciprocal = GAIN_RECIPROCAL[word_count]
    gain = []
    for part in correlation:
        clipped = saturate(part, 27)
        gain.append(saturate(round_half_even(clipped * reciprocal, 24), 18))
    return tuple(gain)


# TIMING AND FREQUENCY

def cordic_angle(x, y):
    """Angle of (x, y) in signed 24-bit turn units."""
    x = wrap48(x)
    y = wrap48(y)
    length = (abs(x) | abs(y)).bit_length()
    if length == 0:
        return 0
    if length > 30:
        x >>= length - 30
        y >>= length - 30
    else:
        x <<= 30 - length
        y <<= 30 - length
    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = 1 << 23
    for i, step in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y = wrap(x + (y >> i), 34), wrap(y - (x >> i), 34)
            angle += step
        else:
            x, y = wrap(x - (y >> i), 34), wrap(y + (x >> i), 34)
            angle -= step
    return wrap(angle, 24)


def corrections(fit, word_count):
    angle_1 = cordic_angle(*fit["S1"])
    angle_x = cordic_angle(*fit["X"])
    if word_count == 64:
        timing = angle_1
    else:
        angle_4 = cordic_angle(*fit["S4"])
        timing = (4 * angle_1 + 3 * angle_4 + 8) >> 4
    frequency = (angle_x + 1) >> 1
    return timing, frequency


# MEASUREMENT SCHEDULE

def iteration_count(configured):
    return min(max(configured, 1), 4)


def load_store(cell_id, data_beats):
    layout = bank_layout(cell_id)
    grid_i, grid_q = beats_to_grid(data_beats)
    y_i, y_q = fill_banks(grid_i, grid_q, layout)
    return {"layout": layout, "y_i": y_i, "y_q": y_q}


def iteration(store, ref, word_count, tau, nu, **variant):
    words = pass_words(0, word_count - 1)
    fit = fit_pass(store, ref, words, tau, nu, **variant)
    gain = gain_from_correlation(fit["C"], word_count)
    residual = residual_pass(store, ref, words, tau, nu, gain)
    timing, frequency = corrections(fit, word_count)
    return {"fit": fit, "gain": gain, "residual": residual, "tau": tau, "nu": nu,
            "next_tau": (tau + timing) & PHASE_MASK,
            "next_nu": (nu + frequency) & PHASE_MASK}


def measure_ssb(config, data_beats, **variant):
    """Run the passes of one SSB; returns the record fields and each iteration."""
    cell_id = config["cell_id"]
    iterations = iteration_count(config["iterations"])
    store = load_store(cell_id, data_beats)
    references = [reference(cell_id, h, store["layout"]) for h in range(8)]

    history = [iteration(store, references[0], 64, 0, 0, **variant)]
    correlations = search_pass(store, references, history[0]["next_tau"],
                               history[0]["next_nu"])
    index = search_index(correlations)
    for _ in range(2, iterations + 1):
        history.append(iteration(store, references[index], 100,
                                 history[-1]["next_tau"], history[-1]["next_nu"],
                                 **variant))

    last = history[-1]
    gain_i, gain_q = last["gain"]
    record = {
        "evm_numerator": last["residual"]["E"],
        "evm_denominator": last["residual"]["P"],
        "cell_id": cell_id,
        "burst_position": config["burst_position"],
        "index": index,
        "iterations": iterations,
        "drops": 0,
        "power": gain_i * gain_i + gain_q * gain_q,
        "tau": last["next_tau"],
        "nu": last["next_nu"],
    }
    return {"record": record, "history": history, "search": correlations}


# RECORD

def record_beats(record):
    mask48 = (1 << 48) - 1
    beat0 = (record["evm_numerator"] & mask48) | (record["cell_id"] << 48) \
        | (record["burst_position"] << 58)
    beat1 = (record["evm_denominator"] & mask48) | (record["index"] << 48) \
        | (record["iterations"] << 51) | (min(record["drops"], 15) << 54)
    beat2 = record["power"] & ((1 << 36) - 1)
    beat3 = (record["tau"] & PHASE_MASK) | ((record["nu"] & PHASE_MASK) << 24)
    return [beat0, beat1, beat2, beat3]


def unpack_record(beats):
    beat0, beat1, beat2, beat3 = beats
    return {
        "evm_numerator": beat0 & ((1 << 48) - 1),
        "cell_id": (beat0 >> 48) & 0x3FF,
        "burst_position": beat0 >> 58,
        "evm_denominator": beat1 & ((1 << 48) - 1),
        "index": (beat1 >> 48) & 7,
        "iterations": (beat1 >> 51) & 7,
        "drops": (beat1 >> 54) & 15,
        "power": beat2 & ((1 << 36) - 1),
        "tau": wrap(beat3 & PHASE_MASK, 24),
        "nu": wrap((beat3 >> 24) & PHASE_MASK, 24),
    }


# RE STREAM

def decode_config(tdata):
    return {"cell_id": tdata & 0x3FF,
            "iterations": (tdata >> 16) & 7,
            "burst_position": (tdata >> 24) & 0x3F}


def ingest(beats):
    """Good SSBs in arrival order as (config, data beats, drops before it)."""
    ssbs = []
    drops = 0
    config = None
    data = []
    discarding = False
    for tuser, tlast, tdata in beats:
        if tuser:
            if config is not None:
                drops += 1
            config = decode_config(tdata)
            data = []
            discarding = False
            continue
        if discarding:
            discarding = not tlast
            continue
        if config is None:
            drops += 1
            discarding = not tlast
            continue
        data.append(tdata)
        if len(data) < DATA_BEATS and not tlast:
            continue
        if len(data) == DATA_BEATS and tlast:
            ssbs.append((config, data, drops))
            drops = 0
        else:
            drops += 1
            discarding = not tlast
        config = None
        data = []
    return ssbs


def process_stream(beats, **variant):
    """Records, in order, for a list of (tuser, tlast, tdata) beats."""
    records = []
    for config, data, drops in ingest(beats):
        record = measure_ssb(config, data, **variant)["record"]
        record["drops"] = min(drops, 15)
        records.append(record_beats(record))
    return records


def compare_records(expected, actual):
    """Raise AssertionError at the first record that differs."""
    if len(expected) != len(actual):
        raise AssertionError(f"{len(actual)} records, expected {len(expected)}")
    for number, (want, got) in enumerate(zip(expected, actual)):
        if list(want) != list(got):
            raise AssertionError(
                f"record {number}: got {[f'{b:016x}' for b in got]}, "
                f"expected {[f'{b:016x}' for b in want]}")
