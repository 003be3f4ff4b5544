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
