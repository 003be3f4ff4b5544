#!/usr/bin/env python3
# ============================================================================
# self_test.py  Checks of the reference model and its vectors
# ============================================================================

import filecmp
import pathlib
import sys
import tempfile
from fractions import Fraction

import numpy as np

import timc_model as model
import closed_loop
import make_vectors
from plant import InterleavedDac, Observer

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


# ----------------------------------------------------------------------------
# Correction
# ----------------------------------------------------------------------------
def direct_correction(stream, phase_of, coefficients, taps):
    """Sample-by-sample form of the correction with exact fractions."""
    output = []
    for position, sample in enumerate(stream):
        total = Fraction(0)
        for tap, offset in enumerate(model.offsets(taps)):
            neighbour = position + offset
            value = stream[neighbour] if 0 <= neighbour < len(stream) else 0
            total += Fraction(int(coefficients[phase_of(position), tap]) * int(value), 1 << 15)
        rounded = (total + Fraction(1, 2)).__floor__()
        output.append(max(-8192, min(8191, int(sample) + rounded)))
    return output


@check
def correction_matches_direct_form():
    random = np.random.default_rng(11)
    for taps in (4, 5, 6, 7):
        words = random.integers(-8192, 8192, size=(40, 8))
        valid = random.random(40) < 0.8
        coefficients = random.integers(-32768, 32768, size=(8, taps))
        coefficients[0] = 0x4000
        expected = direct_correction(np.where(valid[:, None], words, 0).reshape(-1),
                                     lambda position: position % 8, coefficients, taps)
        expected = np.where(valid[:, None], np.array(expected).reshape(-1, 8), 0)
        assert np.array_equal(model.correct(words, valid, coefficients, taps), expected)


@check
def rounding_is_half_up():
    coefficients = np.zeros((8, model.TAPS), np.int64)
    coefficients[:, 3] = 0x4000
    words = np.array([[3, -3, 1, -1, 5, -5, 0, 2]])
    output = model.correct(words, np.array([True]), coefficients)
    assert output.tolist() == [[5, -4, 2, -1, 8, -7, 0, 3]]


@check
def saturation_at_both_rails():
    words = np.full((3, 8), 8191)
    output = model.correct(words, np.ones(3, bool), np.full((8, model.TAPS), 0x7FFF))
    assert (output == 8191).all()
    output = model.correct(words, np.ones(3, bool), np.full((8, model.TAPS), -0x8000))
    assert (output == -8192).all()


@check
def muted_words_enter_as_zero():
    random = np.random.default_rng(12)
    words = random.integers(-8192, 8192, size=(20, 8))
    valid = np.array([True, False] * 10)
    coefficients = random.integers(-32768, 32768, size=(8, model.TAPS))
    cleaned = np.where(valid[:, None], words, 0)
    assert np.array_equal(model.correct(words, valid, coefficients),
                          model.correct(cleaned, valid, coefficients))
    assert (model.correct(words, valid, coefficients)[~valid] == 0).all()


# ----------------------------------------------------------------------------
# Feedback widths
# ----------------------------------------------------------------------------
@check
def residual_and_accumulator_widths():
    largest_residual = 32767 - 4 * -8192
    smallest_residual = -32768 - 4 * 8191
    assert largest_residual < (1 << 16) and smallest_residual >= -(1 << 16)
    replayed = (model.OBS_LAST - model.OBS_FIRST + 1) // 2
    assert replayed == 496
    assert replayed * largest_residual < (1 << (model.ACC_BITS - 1))
    lowest = 4 * model.OBS_FIRST + 4 * min(model.LAGS) + min(model.offsets())
    highest = 4 * model.OBS_LAST + 3 + 4 * max(model.LAGS) + max(model.offsets())
    assert (lowest, highest) == (37, 4058)
    assert lowest >= 0 and highest < model.REF_SAMPLES


def periodic_block(phi, lag, scale=1):
    period = make_vectors.periodic_input(np.random.default_rng(5)) * scale
    observed = 4 * period
    return make_vectors.block_views(period, observed, phi, 0, lag)


def random_block(phi, lag, seed):
    """Reference block and observation of an aperiodic input at one lag."""
    margin = 32
    stream = np.random.default_rng(seed).integers(-7000, 7001, size=model.REF_SAMPLES + 2 * margin)
    reference = stream[margin:margin + model.REF_SAMPLES]
    observed = 4 * stream[margin + 4 * (np.arange(model.OBS_SAMPLES) + lag) + phi]
    return reference, observed


@check
def lag_search_finds_the_lag():
    settings = dict(model.RESET_SETTINGS)
    for phi in range(4):
        for lag in model.LAGS:
            reference, observed = random_block(phi, lag, 20 + phi)
            measure = model.first_pass(reference, observed, phi, settings)
            assert measure["lag"] == lag
            edge = lag in (model.LAGS[0], model.LAGS[-1])
            outcome = model.LAG_EDGE if edge else model.ACCEPTED
            assert model.judge(measure, phi, 0, None, settings) == outcome


@check
def every_path_delay_has_a_delay_setting():
    # The lag of a block is one of two values 4 apart, fixed modulo 4 by the path
    inside = list(model.LAGS)[1:-1]
    for residue in range(4):
        assert any(lag % 4 == residue and lag + 4 in inside for lag in inside), residue


@check
def periodic_input_settles_every_inner_lag():
    # An eight-word period repeats every 16 lags, so every lag inside the
    # search is found without a tie, and only the edges freeze.
    settings = dict(model.RESET_SETTINGS)
    for lag in range(-6, 7):
        reference, observed = periodic_block(1, lag)
        measure = model.first_pass(reference, observed, 1, settings)
        wanted = model.LAG_EDGE if abs(lag) == 6 else model.ACCEPTED
        assert model.judge(measure, 1, 0, None, settings) == wanted, lag


@check
def lag_ties_take_the_lowest_and_freeze():
    settings = dict(model.RESET_SETTINGS)
    reference = np.resize(np.array([3000, -3000] * 4 + [-3000, 3000] * 4), model.REF_SAMPLES)
    observed = 4 * reference[np.arange(model.OBS_SAMPLES) * 4 % model.REF_SAMPLES]
    measure = model.first_pass(reference, observed, 0, settings)
    assert measure["best"] == measure["second"] and measure["lag"] == -4
    settings["lag_margin"] = 0
    assert model.judge(measure, 0, 0, None, settings) == model.ACCEPTED
    settings["lag_margin"] = 1
    assert model.judge(measure, 0, 0, None, settings) == model.LAG_MARGIN


@check
def judgement_order_and_level_window():
    settings = dict(model.RESET_SETTINGS)
    measure = {"excitation": 100, "level": 1000, "lag": 6, "best": 10, "second": 10}
    assert model.judge(measure, 1, 0b00100010, None, settings) == model.REPEATED
    assert model.judge(measure, 1, 0, None, settings) == model.EXCITATION
    measure["excitation"] = 512
    assert model.judge(measure, 1, 0, None, settings) == model.LAG_EDGE
    measure["lag"] = -6
    assert model.judge(measure, 1, 0, None, settings) == model.LAG_EDGE
    measure["lag"] = 5
    assert model.judge(measure, 1, 0, None, settings) == model.LAG_MARGIN
    measure["best"] = 26
    assert model.judge(measure, 1, 0, 1000, settings) == model.ACCEPTED
    for level, outcome in ((1062, model.ACCEPTED), (1063, model.LEVEL),
                           (938, model.ACCEPTED), (937, model.LEVEL)):
        measure["level"] = level
        assert model.judge(measure, 1, 0, 1000, settings) == outcome


@check
def sweep_fills_every_phase_once():
    adaptation = model.Adaptation()
    outcomes = []
    for phi in (0, 1, 0, 2, 3):
        reference, observed = periodic_block(phi, 0)
        outcomes.append(adaptation.block(reference, observed, phi)[0])
        if phi == 2:
            assert adaptation.filled == 0b01110111
    assert outcomes == [model.ACCEPTED, model.ACCEPTED, model.REPEATED, model.ACCEPTED, model.ACCEPTED]
    assert adaptation.counts["update"] == 1 and adaptation.counts["repeat"] == 1
    assert adaptation.filled == 0 and adaptation.sweep_level is None


@check
def level_of_the_first_accepted_block_holds():
    adaptation = model.Adaptation()
    reference, observed = periodic_block(0, 0)
    adaptation.block(reference, observed, 0)
    reference, observed = periodic_block(1, 0, scale=2)
    assert adaptation.block(reference, observed, 1)[0] == model.LEVEL
    assert adaptation.counts["level"] == 1 and adaptation.filled == 0b00010001


# ----------------------------------------------------------------------------
# Tap update
# ----------------------------------------------------------------------------
@check
def phase_sum_is_constant_over_updates():
    random = np.random.default_rng(13)
    updates = 100_000
    scale = random.integers(0, model.ACC_BITS, size=updates)
    accumulators = random.integers(-(1 << 25), 1 << 25, size=(updates, 8, model.TAPS)) >> (25 - scale)[:, None, None]
    step_size = random.integers(0, model.MU_MAX + 1, size=updates)
    master = random.integers(-(1 << 30), 1 << 30, size=(8, model.TAPS))
    start = master.sum(axis=0)
    held = 0
    for index in range(updates):
        master, count = model.update_taps(master, accumulators[index], int(step_size[index]))
        held += count
        assert master.min() >= model.MASTER_LOW and master.max() <= model.MASTER_HIGH
    assert np.array_equal(master.sum(axis=0), start), master.sum(axis=0) - start
    assert 0 < held < updates * model.TAPS


@check
def saturation_holds_all_phases_of_a_tap():
    master = np.zeros((8, model.TAPS), np.int64)
    master[0, 0] = model.MASTER_HIGH - (1 << 17)
    accumulators = np.zeros((8, model.TAPS), np.int64)
    accumulators[0, 0] = -1
    accumulators[1, 1] = 1
    new, held = model.update_taps(master, accumulators, 15)
    assert held == 0 and new[0, 0] == master[0, 0] + 7 and new[1, 1] == -7
    new, held = model.update_taps(master, accumulators, 0)
    assert held == 1 and np.array_equal(new[:, 0], master[:, 0]) and new[1, 1] == -7 << 15


@check
def step_size_change_keeps_the_taps():
    adaptation = model.Adaptation()
    adaptation.tap_write(2, 3, -1234)
    for mu in range(model.MU_MAX + 1):
        adaptation.settings["mu"] = mu
        adaptation.update()
        assert adaptation.tap_read(2, 3) == -1234


@check
def rounding_of_master_taps():
    coefficients = np.arange(-32768, 32768)
    assert np.array_equal(model.round_master(model.master_from_coefficient(coefficients)), coefficients)
    assert model.round_master(model.MASTER_HIGH) == 32767
    assert model.round_master(model.MASTER_LOW) == -32768
    assert model.round_master(1 << 17) == 1 and model.round_master(-(1 << 17)) == 0
    assert model.round_master((1 << 17) - 1) == 0 and model.round_master(-(1 << 17) - 1) == -1


@check
def commit_slots_and_bank_round_trip():
    random = np.random.default_rng(14)
    adaptation = model.Adaptation()
    adaptation.master = random.integers(model.MASTER_LOW, model.MASTER_HIGH, size=(8, model.TAPS))
    adaptation.commit()
    rounded = model.round_master(adaptation.master)
    assert adaptation.shadow[1][2] & 0xFFFF == rounded[3, 0] & 0xFFFF
    assert (adaptation.shadow[3][1] >> 16) & 0xFFFF == rounded[6, 5] & 0xFFFF
    assert adaptation.shadow[3][1] >> (16 * (model.TAPS - 4)) == 0
    adaptation.swap()
    assert np.array_equal(adaptation.active, rounded)
    adaptation.store(63)
    adaptation.master[:] = 0
    adaptation.load(63)
    assert np.array_equal(adaptation.master, rounded << model.MASTER_FRACTION)


# ----------------------------------------------------------------------------
# Swap in a muted slot
# ----------------------------------------------------------------------------
@check
def held_swap_needs_ten_muted_cycles():
    for gap, wanted in ((9, None), (10, 4 + 12), (30, 4 + 12)):
        valid = np.array([True] * 5 + [False] * gap + [True] * 20)
        assert model.held_swap_cycle(valid, 5) == wanted, gap
    valid = np.array([True] * 5 + [False] * 40 + [True] * 5)
    assert model.held_swap_cycle(valid, 30) == 31
    assert model.held_swap_cycle(valid, 46) is None
    assert model.held_swap_cycle(np.zeros(5, bool), 0) == 1


@check
def swap_in_a_muted_slot_keeps_each_burst_on_one_set():
    random = np.random.default_rng(15)
    valid = np.array([True] * 30 + [False] * 10 + [True] * 30)
    words = random.integers(-8192, 8192, size=(len(valid), 8))
    old, new = (random.integers(-4000, 4001, size=(8, model.TAPS)) for _ in range(2))
    assert model.held_swap_cycle(valid, 0) == 1
    swap_cycle = model.held_swap_cycle(valid, 1)
    assert swap_cycle == 29 + 12
    output = model.correct_across_swap(words, valid, old, new, swap_cycle)
    assert np.array_equal(output[:40], model.correct(words, valid, old)[:40])
    assert np.array_equal(output[40:], model.correct(words, valid, new)[40:])


@check
def held_swap_pauses_captures_commits_and_loads():
    adaptation = model.Adaptation(swap_in_mute=True)
    adaptation.tap_write(0, 0, 100)
    adaptation.store(5)
    adaptation.request_commit()
    adaptation.request_swap()
    assert adaptation.swap_held and not adaptation.active.any()
    reference, observed = periodic_block(0, 0)
    adaptation.block(reference, observed, 0)
    assert adaptation.filled
    assert not adaptation.request_capture() and adaptation.counts["ignored"] == 1

    adaptation.tap_write(0, 0, 200)
    adaptation.request_commit()
    adaptation.request_load(5)
    assert adaptation.commit_held and adaptation.tap_write_refused()
    adaptation.store(6)
    assert adaptation.banks[0][24] & 0xFFFF == 200
    assert model.coefficients_from_words(adaptation.shadow)[0, 0] == 100

    adaptation.muted_slot()
    assert adaptation.active[0, 0] == 100 and adaptation.filled == 0 and adaptation.sweep_level is None
    assert adaptation.tap_read(0, 0) == 100
    assert model.coefficients_from_words(adaptation.shadow)[0, 0] == 100
    assert not adaptation.swap_held and not adaptation.tap_write_refused() and adaptation.request_capture()


@check
def clearing_the_bit_releases_a_held_swap():
    adaptation = model.Adaptation(swap_in_mute=True)
    adaptation.tap_write(3, 2, -77)
    adaptation.commit()
    adaptation.request_swap()
    adaptation.request_swap()
    adaptation.set_swap_in_mute(False)
    assert adaptation.active[3, 2] == -77 and not adaptation.swap_held
    adaptation.request_swap()
    assert not adaptation.swap_held


def burst_loop(mu, bursts, requests, seed):
    """AUTO_COMMIT and SWAP_IN_MUTE over bursts of capture requests."""
    random = np.random.default_rng(seed)
    dac = InterleavedDac(gain=random.normal(0.0, 0.005, model.PHASES),
                         skew=random.normal(0.0, 0.01, model.PHASES))
    observer = Observer(gain=1.002, noise=1.0, seed=seed + 1)
    signal = closed_loop.SIGNALS["broadband"]
    adaptation = model.Adaptation(settings=dict(model.RESET_SETTINGS, mu=mu), auto_commit=True,
                                  swap_in_mute=True)
    test = closed_loop.band_noise(np.random.default_rng(seed + 2), closed_loop.TEST_SAMPLES, **signal)
    block_samples = (model.REF_WORDS + 2 * closed_loop.PAD_WORDS) * model.PHASES
    start = closed_loop.PAD_WORDS * model.PHASES

    figures = [closed_loop.mismatch_db(dac, adaptation.active, test)]
    steps = []
    for _ in range(bursts):
        updates = adaptation.counts["update"]
        for _ in range(requests):
            if not adaptation.request_capture():
                continue
            phi = next(pair for pair in range(4) if not adaptation.filled & (1 << pair))
            stimulus = closed_loop.band_noise(random, block_samples, **signal)
            words = stimulus.reshape(-1, model.PHASES)
            corrected = model.correct(words, np.ones(len(words), bool), adaptation.active)
            observed = observer.block(dac.output(corrected.reshape(-1)), start, phi, int(random.integers(-2, 3)))
            adaptation.block(stimulus[start:start + model.REF_SAMPLES], observed, phi)
        steps.append(adaptation.counts["update"] - updates)
        adaptation.muted_slot()
        figures.append(closed_loop.mismatch_db(dac, adaptation.active, test))
    return steps, figures, adaptation


@check
def bursts_with_held_swaps_step_once_each():
    steps, figures, adaptation = burst_loop(12, 20, 12, 7)
    assert steps == [1] * 20
    assert adaptation.counts["ignored"] == 20 * 8
    assert figures[-1] < figures[0] - 3.0


# ----------------------------------------------------------------------------
# Vectors and closed loop
# ----------------------------------------------------------------------------
@check
def committed_vectors_are_current():
    with tempfile.TemporaryDirectory() as directory:
        fresh = pathlib.Path(directory)
        make_vectors.generate(fresh)
        names = sorted(path.name for path in fresh.iterdir())
        match, mismatch, errors = filecmp.cmpfiles(make_vectors.CASES, fresh, names, shallow=False)
        assert not mismatch and not errors, mismatch + errors


@check
def repeated_sweeps_reduce_the_mismatch():
    figures, outcomes, _, floor = closed_loop.run(12, 20, "broadband", 7, [20])
    assert figures[20][0] < figures[0][0] - 3.0
    assert floor < figures[20][0]
    assert outcomes[model.ACCEPTED] == 80


def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
            passed += 1
        except AssertionError as error:
            failed += 1
            print(f"FAILED {function.__name__} {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
