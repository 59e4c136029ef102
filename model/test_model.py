import functools
import math

import numpy as np
import pytest

import gen_cases
import gen_tables
import ssb_signal as signal
import ssba_model as model

NS_PER_TAU = 1e9 / (2 ** 24 * signal.SUBCARRIER_SPACING)
HZ_PER_NU = 1 / (2 ** 24 * signal.SYMBOL_PERIOD)


def measure(cell_id, index, iterations=4, **options):
    beats = signal.ssb_beats(cell_id, index, iterations=iterations, **options)
    config = model.decode_config(beats[0][2])
    return model.measure_ssb(config, [tdata for _, _, tdata in beats[1:]])


def measure_variant(cell_id, index, variant, **options):
    beats = signal.ssb_beats(cell_id, index, **options)
    config = model.decode_config(beats[0][2])
    return model.measure_ssb(config, [tdata for _, _, tdata in beats[1:]], **variant)


def evm(record):
    return math.sqrt(record["evm_numerator"] / record["evm_denominator"])


def signed_error(value, target):
    return model.wrap(value - target, 24)


# SEQUENCES AND TABLES

C_INIT_SAMPLES = [1, 0x7FFFFFFF, 0x2AAAAAAA, 0x12345678,
                  model.dmrs_c_init(0, 0), model.dmrs_c_init(101, 3),
                  model.dmrs_c_init(1007, 7), model.dmrs_c_init(503, 5)]


@pytest.mark.parametrize("c_init", C_INIT_SAMPLES)
def test_gold_jump_matches_direct_run(c_init):
    jumps = model.gold_x2_jumps()
    x1_states = model.gold_x1_states()
    for offset_index, offset in enumerate(model.GOLD_OFFSETS):
        direct = model.lfsr_advance(c_init, model.GOLD_X2_TAPS, 31, offset)
        assert model.gold_x2_jump(c_init, offset_index, jumps) == direct
        assert x1_states[offset_index] == model.lfsr_advance(
            model.GOLD_X1_SEED, model.GOLD_X1_TAPS, 31, offset)


@pytest.mark.parametrize("c_init", C_INIT_SAMPLES)
def test_gold_streams_from_jumped_states(c_init):
    # even stream from c(0); odd stream from c(168), reloaded at c(144)
    expected = model.gold_sequence(c_init, 288)
    streams = {0: (0, 144), 1: (144, 24), 2: (168, 120)}
    for offset_index, (start, length) in streams.items():
        x1 = model.gold_x1_states()[offset_index]
        x2 = model.gold_x2_jump(c_init, offset_index)
        bits = [a ^ b for a, b in zip(model.lfsr_bits(x1, model.GOLD_X1_TAPS, 31, length),
                                      model.lfsr_bits(x2, model.GOLD_X2_TAPS, 31, length))]
        assert bits == expected[start:start + length]


def test_pss_and_sss_from_windows():
    x0_windows = model.window_table(model.sss_x0_base())
    x1_windows = model.window_table(model.sss_x1_base())
    for cell_id in (0, 1, 2, 335, 503, 1007):
        _, n_id2 = model.split_cell_id(cell_id)
        pss = model.lfsr_bits(model.pss_windows()[n_id2], model.PSS_TAPS, 7, 127)
        assert pss == model.pss_bits(cell_id)

        m0, m1 = model.sss_shifts(cell_id)
        x0 = model.lfsr_bits(x0_windows[m0], model.SSS_X0_TAPS, 7, 127)
        x1 = model.lfsr_bits(x1_windows[m1], model.SSS_X1_TAPS, 7, 127)
        assert [a ^ b for a, b in zip(x0, x1)] == model.sss_bits(cell_id)


def test_pss_start_of_sequence():
    # first ten symbols of d_PSS for N_ID2 = 0
    symbols = [1 - 2 * bit for bit in model.pss_bits(0)[:10]]
    assert symbols == [1, -1, -1, 1, -1, -1, -1, -1, 1, 1]


def test_tables_package_is_current():
    assert gen_tables.PACKAGE.read_text() == gen_tables.package_text()


def test_case_files_are_current():
    for name, text in gen_cases.generate().items():
        assert (gen_cases.CASES / name).read_text() == text, name


# CORDIC

def test_cordic_against_atan2():
    rng = np.random.default_rng(7)
    worst = 0.0
    for _ in range(5000):
        magnitude = 2.0 ** rng.uniform(10, 47)
        angle = rng.uniform(-math.pi, math.pi)
        x = int(magnitude * math.cos(angle))
        y = int(magnitude * math.sin(angle))
        exact = math.atan2(y, x) / (2 * math.pi) * 2 ** 24
        error = (model.cordic_angle(x, y) - exact + 2 ** 23) % 2 ** 24 - 2 ** 23
        worst = max(worst, abs(error))
    print(f"\nCORDIC worst error against atan2: {worst:.1f} LSB of 2^-24 turn")
    assert worst <= 10


def test_cordic_edges():
    assert model.cordic_angle(0, 0) == 0
    assert abs(model.cordic_angle(-(1 << 47), 0)) >= 2 ** 23 - 10
    assert abs(model.cordic_angle(-(1 << 47), -(1 << 47)) + 3 * 2 ** 21) <= 10
    assert abs(model.cordic_angle(5, 0)) <= 10
    assert abs(model.cordic_angle(0, -3) + 2 ** 22) <= 10


# R13: PHASOR AND DEROTATION

def test_r13_phasor_full_size_everywhere():
    top = np.arange(4096, dtype=np.int64)
    c, s = model.phasor(top << 12)
    magnitude = np.hypot(c, s)
    angle = np.angle(c + 1j * s) / (2 * math.pi) * 4096
    step_error = (angle - (top + 0.5) + 2048) % 4096 - 2048
    assert magnitude.min() > 32766 and magnitude.max() < 32768
    assert np.abs(step_error).max() < 0.03


@pytest.mark.parametrize("edge", [0, 1 << 22, 1 << 23, 3 << 22])
def test_r13_phasor_edges(edge):
    for phase in (edge, (edge - 1) & model.PHASE_MASK):
        c, s = model.phasor(np.array([phase]))
        assert abs(math.hypot(c[0], s[0]) - 32767) < 1

        # a full-scale RE at that phase comes back to the real axis
        turns = phase / 2 ** 24
        y_i = np.array([round(32767 * math.cos(2 * math.pi * turns))])
        y_q = np.array([round(32767 * math.sin(2 * math.pi * turns))])
        z_i, z_q = model.derotate(y_i, y_q, c, s)
        assert abs(z_i[0] - 65534) <= 3
        assert abs(z_q[0]) <= 60
    if edge == 0:
        c, s = model.phasor(np.array([0]))
        assert (c[0], s[0]) == (32767, 25)


@pytest.mark.parametrize("degrees", [0, 90, 180, 270])
def test_r13_measurement_at_gain_phase(degrees):
    gain = complex(math.cos(math.radians(degrees)), math.sin(math.radians(degrees)))
    result = measure(211, 6, gain=gain, evm=0.005, seed=degrees)
    record = result["record"]
    gain_i, gain_q = result["history"][-1]["gain"]
    assert record["index"] == 6
    assert evm(record) < 0.01
    assert abs(math.degrees(math.atan2(gain_q, gain_i)) - 0.044 - degrees + 180) % 360 - 180 < 0.5


def test_r13_lowlevel_case_covers_quadrant_edges():
    used = set()
    for kind, value in gen_cases.lowlevel():
        if kind == "beats":
            used |= gen_cases.edge_entries(value)
    assert used == {0, 1023, 1024, 2047, 2048, 3071, 3072, 4095}


# R19: CROSS-SYMBOL PAIRS

def test_r19_cross_pairs_share_subcarrier():
    for cell_id in (0, 1, 2, 3, 101, 1007):
        layout = model.bank_layout(cell_id)
        k, l = layout["k"], layout["l"]
        for even, odd in ((0, 2), (1, 3)):
            assert (k[:94, even] == k[:94, odd]).all()
            assert (l[:94, odd] - l[:94, even] == 2).all()
            assert (k[94:, odd] - k[94:, even] == 192).all()
            assert (l[94:, odd] == l[94:, even]).all()


def test_r19_words_94_to_99_left_out_of_cross_sum():
    beats = signal.ssb_beats(101, 2, evm=0.03, seed=5)
    store = model.load_store(101, [tdata for _, _, tdata in beats[1:]])
    ref = model.reference(101, 2, store["layout"])
    words = model.pass_words(0, 99)
    before = model.fit_pass(store, ref, words, 0, 0)

    store["y_q"][94:, 2:] = -store["y_q"][94:, 2:]
    after = model.fit_pass(store, ref, words, 0, 0)
    assert after["X"] == before["X"]
    assert after["S4"] != before["S4"]
    assert model.fit_pass(store, ref, words, 0, 0, cross_last_word=99)["X"] != before["X"]


# R1: DMRS INDEX AT TIMING OFFSETS UP TO THE CYCLIC PREFIX

def test_r1_index_found_up_to_cp():
    timings = (0.0, 0.14, -0.14, 0.3, -0.3, 0.7, -0.7, 1.2, -1.2, 2.3, -2.3)
    misses = []
    count = 0
    for cell_id in (0, 101, 503, 1007):
        for index in range(8):
            for number, timing in enumerate(timings):
                result = measure(cell_id, index, iterations=1, evm=0.03,
                                 timing_offset=timing * 1e-6,
                                 frequency_offset=(-300.0, 0.0, 300.0)[number % 3],
                                 seed=count)
                count += 1
                if result["record"]["index"] != index:
                    misses.append((cell_id, index, timing))
    print(f"\nR1: {count} SSBs up to 2.3 us, {len(misses)} wrong indices")
    assert not misses


# R2: CONVERGENCE

@pytest.mark.parametrize("timing, frequency", [(2.3e-6, 1500.0), (-2.3e-6, -1500.0),
                                               (1.2e-6, -300.0), (-0.7e-6, 300.0)])
def test_r2_error_falls_every_iteration(timing, frequency):
    tau_target = signal.timing_word(timing)
    nu_target = signal.frequency_word(frequency)
    result = measure(101, 3, timing_offset=timing, frequency_offset=frequency, seed=9)
    tau_errors = [abs(tau_target)] + [abs(signed_error(h["next_tau"], tau_target))
                                      for h in result["history"]]
    nu_errors = [abs(nu_target)] + [abs(signed_error(h["next_nu"], nu_target))
                                    for h in result["history"]]
    print(f"\nR2 at {timing * 1e6:+.1f} us, {frequency:+.0f} Hz, no noise: "
          f"timing error by iteration {[round(e * NS_PER_TAU, 3) for e in tau_errors]} ns, "
          f"frequency error {[round(e * HZ_PER_NU, 3) for e in nu_errors]} Hz")

    # a floor of 0.05 ns and 0.25 Hz covers the rounding of the datapath
    tau_floor = 0.05 / NS_PER_TAU
    nu_floor = 0.25 / HZ_PER_NU
    for before, after in zip(tau_errors, tau_errors[1:]):
        assert after <= max(before, tau_floor)
    for before, after in zip(nu_errors, nu_errors[1:]):
        assert after <= max(before, nu_floor)
    assert tau_errors[1] < tau_errors[0] and nu_errors[1] < nu_errors[0]


def test_r2_convergence_with_noise():
    rows = []
    for seed in range(8):
        result = measure(17 + seed, seed, evm=0.01, seed=seed,
                         timing_offset=2.3e-6, frequency_offset=1500.0)
        rows.append([(signed_error(h["next_tau"], signal.timing_word(2.3e-6)) * NS_PER_TAU,
                      signed_error(h["next_nu"], signal.frequency_word(1500.0)) * HZ_PER_NU)
                     for h in result["history"]])
    rms = np.sqrt(np.mean(np.square(rows), axis=0))
    print("\nR2 at 2.3 us, 1500 Hz, 1% EVM, 8 seeds, RMS error by iteration: "
          + ", ".join(f"{t:.2f} ns / {f:.2f} Hz" for t, f in rms))
    assert rms[-1][0] < 1.0 and rms[-1][1] < 10.0


# R3: LOW LEVEL

def float_evm(store, ref, tau, nu):
    """Same measurement in floating point at the given corrections."""
    layout = store["layout"]
    used = layout["kind"] != model.KIND_PAD
    phase = (tau * layout["k"] + nu * layout["l"]) / 2 ** 24
    y = (store["y_i"] + 1j * store["y_q"]) / 2 ** 15
    z = y * np.exp(-2j * math.pi * phase)
    r = (ref[0] + 1j * ref[1]) / 2 ** 15
    gain = np.sum(z[used] * np.conj(r[used])) / np.sum(np.abs(r[used]) ** 2)
    error = z[used] - gain * r[used]
    return math.sqrt(np.sum(np.abs(error) ** 2) / np.sum(np.abs(gain * r[used]) ** 2))


def test_r3_low_level_evm():
    differences = []
    for seed in range(6):
        beats = signal.ssb_beats(300 + seed, seed, level_dbfs=-24.0, evm=0.01, seed=seed,
                                 timing_offset=0.2e-6, frequency_offset=200.0)
        data = [tdata for _, _, tdata in beats[1:]]
        result = model.measure_ssb(model.decode_config(beats[0][2]), data)
        last = result["history"][-1]
        store = model.load_store(300 + seed, data)
        ref = model.reference(300 + seed, result["record"]["index"], store["layout"])
        reference_evm = float_evm(store, ref, model.wrap(last["tau"], 24),
                                  model.wrap(last["nu"], 24))
        differences.append((evm(result["record"]), reference_evm))
    print("\nR3 at -24 dBFS, 1% EVM: model against float EVM (%): "
          + ", ".join(f"{100 * a:.3f}/{100 * b:.3f}" for a, b in differences))
    for model_evm, reference_evm in differences:
        assert abs(model_evm - reference_evm) < 0.001


# S1: SLOPE PAIRS ACROSS WORDS

def test_s1_evm_not_inflated_by_slope_noise():
    seeds = range(40)
    reported = {}
    found = {}
    for name, variant in (("across", {}), ("inside", {"across_words": False})):
        values = []
        hits = []
        for seed in seeds:
            result = measure_variant(17 + seed, seed % 8, variant, evm=0.10, seed=seed)
            values.append(evm(result["record"]))
            hits.append(result["record"]["index"] == seed % 8)
        reported[name] = np.array(values)
        found[name] = np.array(hits)
    across, inside = reported["across"], reported["inside"]
    for name, label in (("across", "inside and across words"), ("inside", "inside words only")):
        values = reported[name]
        print(f"\n10% EVM, 40 seeds, pairs {label}: mean {100 * values.mean():.2f}%, "
              f"median {100 * np.median(values):.2f}%, "
              f"mean where the index was found {100 * values[found[name]].mean():.2f}%, "
              f"wrong indices {np.sum(~found[name])}", end="")
    print()
    assert found["across"].all()
    assert abs(across.mean() - 0.10) < 0.005
    assert np.median(inside) > 1.3 * np.median(across)


# S2: CROSS SUM AT ITERATION 2

def test_s2_cross_sum_ignores_symbol2():
    timing = 0.5e-6
    residual = 0.008 / (2 * math.pi * signal.SUBCARRIER_SPACING)
    beats = signal.ssb_beats(101, 3, timing_offset=timing, evm=0.0, seed=2)
    store = model.load_store(101, [tdata for _, _, tdata in beats[1:]])
    ref = model.reference(101, 3, store["layout"])
    tau = signal.timing_word(timing - residual) & model.PHASE_MASK

    estimates = {}
    for name, variant in (("words 0 to 93", {}), ("words 0 to 99", {"cross_last_word": 99})):
        step = model.iteration(store, ref, 100, tau, 0, **variant)
        estimates[name] = model.wrap(step["next_nu"], 24) * HZ_PER_NU
    print(f"\niteration 2 with 0.008 rad a subcarrier ({residual * 1e9:.1f} ns) of timing left "
          "and no frequency offset: "
          + ", ".join(f"{name} in X give {value:+.2f} Hz" for name, value in estimates.items()))
    assert abs(estimates["words 0 to 93"]) < 1.0
    assert abs(estimates["words 0 to 99"]) > 50.0


# RE STREAM

def stream_of(*parts):
    return [beat for part in parts for beat in part]


def test_stream_drop_rules():
    good = [signal.ssb_beats(10 + n, n, seed=n, evm=0.03) for n in range(5)]
    short = [(tuser, int(b == 100), tdata) for b, (tuser, _, tdata) in enumerate(good[1][:101])]
    long_ssb = good[2] + [(0, int(n == 9), 0) for n in range(10)]
    long_ssb[240] = (0, 0, long_ssb[240][2])
    beats = stream_of(good[0][1:], good[0][:1], good[1][:1], good[2],
                      short, long_ssb, good[3][:121], good[4])
    records = [model.unpack_record(r) for r in model.process_stream(beats)]
    assert [(r["cell_id"], r["drops"]) for r in records] == [(12, 3), (14, 3)]


def test_iteration_count_clamp():
    assert [model.iteration_count(n) for n in range(8)] == [1, 1, 2, 3, 4, 4, 4, 4]


def test_wrong_expectation_is_caught():
    beats = signal.ssb_beats(57, 5, seed=3, evm=0.03)
    records = model.process_stream(beats)
    model.compare_records(records, model.process_stream(beats))

    wrong = [list(records[0])]
    wrong[0][0] ^= 1
    with pytest.raises(AssertionError, match="record 0"):
        model.compare_records(wrong, records)
    with pytest.raises(AssertionError, match="records"):
        model.compare_records(records + records, records)


# T2: EARLY RELOAD OF THE REFERENCE GENERATOR
# Two lanes read even word w and odd word w in consecutive cycles. A generator
# that reloads its registers on the even read of word 63 or word 99 gives the
# odd word values from the start states: SSS n = 0 in place of n = 126, and
# DMRS bits from x1 and x2 registers of which either or both are reloaded.

RELOAD_CASES = ("workload", "offsets")
UPPER_WORDS_TO_99 = 5


def case_ssbs(name):
    """Beats of a committed case and, for each good SSB, its cell ID, index and iteration count."""
    beats = []
    for line in (gen_cases.CASES / f"{name}.stim").read_text().splitlines():
        if line.startswith("B "):
            _, tuser, tlast, tdata = line.split()
            beats.append((int(tuser), int(tlast), int(tdata, 16)))
    records = [model.unpack_record([int(beat, 16) for beat in line.split()[1:]])
               for line in (gen_cases.CASES / f"{name}.exp").read_text().splitlines()
               if line.startswith("REC ")]
    configs = [config for config, _, _ in model.ingest(beats)]
    assert len(configs) == len(records), name
    ssbs = []
    for config, record in zip(configs, records):
        assert record["cell_id"] == config["cell_id"], name
        ssbs.append((config["cell_id"], record["index"], record["iterations"]))
    return beats, ssbs


@functools.lru_cache(maxsize=None)
def gold_tables():
    return model.gold_x1_states(), model.gold_x2_jumps()


def upper_dmrs_states(cell_id, hypothesis):
    """x1 and x2 of the upper DMRS stream at its start (c(144)) and at odd word 99."""
    x1_states, x2_jumps = gold_tables()
    x1_start = x1_states[1]
    x2_start = model.gold_x2_jump(model.dmrs_c_init(cell_id, hypothesis), 1, x2_jumps)
    steps = 4 * UPPER_WORDS_TO_99
    return {"start": (x1_start, x2_start),
            "word 99": (model.lfsr_advance(x1_start, model.GOLD_X1_TAPS, 31, steps),
                        model.lfsr_advance(x2_start, model.GOLD_X2_TAPS, 31, steps))}


def dmrs_word_bits(x1, x2):
    bits = [a ^ b for a, b in zip(model.lfsr_bits(x1, model.GOLD_X1_TAPS, 31, 4),
                                  model.lfsr_bits(x2, model.GOLD_X2_TAPS, 31, 4))]
    return (bits[0], bits[1]), (bits[2], bits[3])


@functools.lru_cache(maxsize=None)
def early_dmrs_values(cell_id, hypothesis):
    """DMRS bits of odd word 99 with x1, x2 or both reloaded, keyed by what reloaded."""
    states = upper_dmrs_states(cell_id, hypothesis)
    x1_start, x2_start = states["start"]
    x1_word, x2_word = states["word 99"]
    return {"x1": dmrs_word_bits(x1_start, x2_word),
            "x2": dmrs_word_bits(x1_word, x2_start),
            "x1 and x2": dmrs_word_bits(x1_start, x2_start)}


def sss_differs_at_63(cell_id):
    sss = model.sss_bits(cell_id)
    return sss[126] != sss[0]


def dmrs_differs_at_99(cell_id, hypothesis):
    right = tuple(model.dmrs_bits(cell_id, hypothesis)[82:84])
    return all(value != right for value in early_dmrs_values(cell_id, hypothesis).values())


def early_reload_coverage(ssbs):
    """SSBs whose reference an early reload changes, for each kind of reload."""
    return {
        "word 63": sum(sss_differs_at_63(cell_id) for cell_id, _, _ in ssbs),
        "word 99 under the index": sum(iterations >= 2 and dmrs_differs_at_99(cell_id, index)
                                       for cell_id, index, iterations in ssbs),
        "word 99 under every hypothesis": sum(all(dmrs_differs_at_99(cell_id, h) for h in range(8))
                                              for cell_id, _, _ in ssbs),
    }


def check_early_reload_coverage(name, ssbs):
    coverage = early_reload_coverage(ssbs)
    missing = [kind for kind, count in coverage.items() if count == 0]
    assert not missing, f"{name}: no SSB differs after an early reload at {'; '.join(missing)}"
    return coverage


@pytest.mark.parametrize("name", RELOAD_CASES)
def test_t2_cases_differ_after_early_reload(name):
    _, ssbs = case_ssbs(name)
    coverage = check_early_reload_coverage(name, ssbs)
    print(f"\n{name}: {len(ssbs)} SSBs, " + ", ".join(f"{count} differ at {kind}"
                                                   for kind, count in coverage.items()))


def test_t2_coverage_check_fails_on_agreeing_cells():
    # SSS n = 126 equals n = 0 in both cells. Under hypothesis 6 of cell 1 the
    # reloaded x1 and x2 give the right bits, and under hypothesis 5 of cell 10
    # a reloaded x2 alone does.
    agreeing = [(1, 6, 4), (10, 5, 4)]
    assert not any(sss_differs_at_63(cell_id) for cell_id, _, _ in agreeing)
    with pytest.raises(AssertionError, match="word 63; word 99 under the index; word 99 under every"):
        check_early_reload_coverage("agreeing cells", agreeing)


def early_reference(kind):
    """The model's reference with the odd word of word 63 or 99 from an early reload."""
    right = model.reference

    def reference(cell_id, hypothesis, layout):
        ref_i, ref_q = right(cell_id, hypothesis, layout)
        ref_i, ref_q = ref_i.copy(), ref_q.copy()
        if kind == "sss":
            bit = model.sss_bits(cell_id)[0]
            ref_i[63, 2] = -model.BPSK_LEVEL if bit else model.BPSK_LEVEL
        else:
            for position, (bit_i, bit_q) in zip((2, 3), early_dmrs_values(cell_id, hypothesis)[kind]):
                ref_i[99, position] = -model.QPSK_LEVEL if bit_i else model.QPSK_LEVEL
                ref_q[99, position] = -model.QPSK_LEVEL if bit_q else model.QPSK_LEVEL
        return ref_i, ref_q

    return reference


@pytest.mark.parametrize("kind", ["sss", "x1", "x2", "x1 and x2"])
@pytest.mark.parametrize("name", RELOAD_CASES)
def test_t2_early_reload_changes_records(name, kind, monkeypatch):
    beats, ssbs = case_ssbs(name)
    expected = model.process_stream(beats)
    monkeypatch.setattr(model, "reference", early_reference(kind))
    changed = {number for number, (want, got) in enumerate(zip(expected, model.process_stream(beats)))
               if list(want) != list(got)}
    if kind == "sss":
        flagged = {number for number, (cell_id, _, _) in enumerate(ssbs) if sss_differs_at_63(cell_id)}
    else:
        flagged = {number for number, (cell_id, index, iterations) in enumerate(ssbs)
                   if iterations >= 2
                   and early_dmrs_values(cell_id, index)[kind] != tuple(model.dmrs_bits(cell_id, index)[82:84])}
    assert flagged and flagged <= changed
