# ============================================================================
# timc_model.py  Bit-exact reference model of the precorrector
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
TAPS            = 7
PHASES          = 8
LANES           = 4
SAMPLE_BITS     = 14
COEF_BITS       = 16
COEF_FRACTION   = 15
COEF_SLOTS      = 16
OBS_BITS        = 16
RESIDUAL_BITS   = 17
ACC_BITS        = 26
MU_MAX          = 15
MASTER_FRACTION = MU_MAX + 3
MASTER_BITS     = COEF_BITS + MASTER_FRACTION

REF_WORDS       = 512
REF_SAMPLES     = REF_WORDS * PHASES
OBS_WORDS       = 256
OBS_SAMPLES     = OBS_WORDS * 4
OBS_FIRST       = 16
OBS_LAST        = 1007
LAGS            = range(-6, 7)

MASTER_LOW      = -(1 << (MASTER_BITS - 1))
MASTER_HIGH     = (1 << (MASTER_BITS - 1)) - (1 << (MASTER_FRACTION - 1)) - 1

# ----------------------------------------------------------------------------
# Register reset values
# ----------------------------------------------------------------------------
RESET_SETTINGS = {
    "mu":            12,
    "exc_threshold": 1024,
    "exc_min":       512,
    "lag_margin":    16,
    "level_tol":     4,
}

# ----------------------------------------------------------------------------
# Block outcomes
# ----------------------------------------------------------------------------
ACCEPTED   = 0
EXCITATION = 1
LAG_EDGE   = 2
LAG_MARGIN = 3
LEVEL      = 4
REPEATED   = 5
DISCARDED  = 6


def offsets(taps=TAPS):
    return [t - taps // 2 for t in range(taps)]


def saturate(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def wrap(values, bits):
    values = np.asarray(values, dtype=np.int64)
    return ((values + (1 << (bits - 1))) & ((1 << bits) - 1)) - (1 << (bits - 1))


def sign_bits(values):
    return (np.asarray(values) < 0).astype(np.int64)


# ----------------------------------------------------------------------------
# Word packing
# ----------------------------------------------------------------------------
def pack(samples, bits):
    word = 0
    for index, sample in enumerate(samples):
        word |= (int(sample) & ((1 << bits) - 1)) << (bits * index)
    return word


def unpack(word, count, bits):
    samples = []
    for index in range(count):
        field = (word >> (bits * index)) & ((1 << bits) - 1)
        samples.append(field - (1 << bits) if field >> (bits - 1) else field)
    return samples


# ----------------------------------------------------------------------------
# Correction
# ----------------------------------------------------------------------------
def correct(words, valid, coefficients, taps=TAPS):
    """Corrected samples of every word, zero where valid is low.

    words is (count, 8) and coefficients (8, taps), both integer codes.
    Words before the first and after the last count as muted.
    """
    words = np.asarray(words, dtype=np.int64)
    valid = np.asarray(valid, dtype=bool)
    coefficients = np.asarray(coefficients, dtype=np.int64)[:, :taps]
    count = len(words)

    stream = np.where(valid[:, None], words, 0).reshape(-1)
    margin = taps
    padded = np.concatenate([np.zeros(margin, np.int64), stream, np.zeros(margin, np.int64)])
    index = np.arange(count * PHASES) + margin
    phase = np.arange(count * PHASES) % PHASES

    product_sum = np.zeros(count * PHASES, dtype=np.int64)
    for tap, offset in enumerate(offsets(taps)):
        product_sum += coefficients[phase, tap] * padded[index + offset]

    rounded = (product_sum + (1 << (COEF_FRACTION - 1))) >> COEF_FRACTION
    corrected = saturate(stream + rounded, SAMPLE_BITS).reshape(count, PHASES)
    return np.where(valid[:, None], corrected, 0)


# ----------------------------------------------------------------------------
# First replay pass
# ----------------------------------------------------------------------------
def observed_indices():
    return np.arange(OBS_FIRST, OBS_LAST + 1)


def first_pass(reference, observed, phi, settings):
    """Excitation, level and lag scores of one captured block."""
    reference = np.asarray(reference, dtype=np.int64)
    observed = np.asarray(observed, dtype=np.int64)
    magnitude = np.abs(reference)
    excitation = int(np.count_nonzero(magnitude > settings["exc_threshold"]))
    level = int(magnitude.sum())

    sample = observed_indices()
    observed_sign = sign_bits(observed[sample])
    scores = []
    for lag in LAGS:
        reference_sign = sign_bits(reference[4 * sample + phi + 4 * lag])
        scores.append(int(np.count_nonzero(observed_sign == reference_sign)))

    best = int(np.argmax(scores))
    second = max(score for index, score in enumerate(scores) if index != best)
    return {
        "excitation": excitation,
        "level":      level,
        "scores":     scores,
        "lag":        LAGS[best],
        "best":       scores[best],
        "second":     second,
    }


def judge(measure, phi, filled, sweep_level, settings):
    if filled & (1 << phi):
        return REPEATED
    if measure["excitation"] < settings["exc_min"]:
        return EXCITATION
    if measure["lag"] in (LAGS[0], LAGS[-1]):
        return LAG_EDGE
    if measure["best"] - measure["second"] < settings["lag_margin"]:
        return LAG_MARGIN
    if sweep_level is not None:
        tolerance = sweep_level >> settings["level_tol"]
        if abs(measure["level"] - sweep_level) > tolerance:
            return LEVEL
    return ACCEPTED


# ----------------------------------------------------------------------------
# Second replay pass
# ----------------------------------------------------------------------------
def residuals(reference, observed, phi, lag, taps=TAPS):
    """Residual, phase and regressor signs of every replayed sample."""
    reference = np.asarray(reference, dtype=np.int64)
    observed = np.asarray(observed, dtype=np.int64)
    sample = observed_indices()
    position = 4 * sample + phi + 4 * lag
    residual = observed[sample] - 4 * reference[position]
    limit = 1 << (RESIDUAL_BITS - 1)
    assert residual.min() >= -limit and residual.max() < limit
    signs = np.stack([sign_bits(reference[position + offset]) for offset in offsets(taps)], axis=1)
    return residual, position % PHASES, signs


def accumulate(accumulators, residual, phase, signs):
    """Sign-regressor accumulation, wrapping in the accumulator width."""
    terms = np.where(signs == 1, -residual[:, None], residual[:, None])
    added = np.zeros_like(accumulators)
    np.add.at(added, phase, terms)
    return wrap(accumulators + added, ACC_BITS)


# ----------------------------------------------------------------------------
# Tap update
# ----------------------------------------------------------------------------
def update_taps(master, accumulators, mu):
    """One engine run. Returns the new master taps and the taps held."""
    new_master = np.array(master, dtype=np.int64)
    held = 0
    for tap in range(new_master.shape[1]):
        column = np.asarray(accumulators[:, tap], dtype=np.int64)
        difference = PHASES * column - column.sum()
        stepped = new_master[:, tap] - (difference << (MU_MAX - mu))
        if stepped.min() < MASTER_LOW or stepped.max() > MASTER_HIGH:
            held += 1
        else:
            new_master[:, tap] = stepped
    return new_master, held


def round_master(master):
    master = np.asarray(master, dtype=np.int64)
    return (master + (1 << (MASTER_FRACTION - 1))) >> MASTER_FRACTION


def master_from_coefficient(coefficient):
    return np.asarray(coefficient, dtype=np.int64) << MASTER_FRACTION


# ----------------------------------------------------------------------------
# Coefficient slots
# ----------------------------------------------------------------------------
def commit_words(coefficients):
    """Four 64-bit shadow words for each lane from (8, taps) coefficients."""
    coefficients = np.asarray(coefficients, dtype=np.int64)
    taps = coefficients.shape[1]
    lanes = []
    for lane in range(LANES):
        slots = []
        for slot in range(COEF_SLOTS):
            phase = 2 * lane + slot // 8
            tap = slot % 8
            slots.append(int(coefficients[phase, tap]) if tap < taps else 0)
        lanes.append([pack(slots[4 * word:4 * word + 4], COEF_BITS) for word in range(4)])
    return lanes


def coefficients_from_words(lanes, taps=TAPS):
    coefficients = np.zeros((PHASES, taps), dtype=np.int64)
    for lane, words in enumerate(lanes):
        slots = []
        for word in words:
            slots.extend(unpack(word, 4, COEF_BITS))
        for slot, value in enumerate(slots):
            tap = slot % 8
            if tap < taps:
                coefficients[2 * lane + slot // 8, tap] = value
    return coefficients


# ----------------------------------------------------------------------------
# Swap in a muted slot
# ----------------------------------------------------------------------------
LATENCY      = 10
WINDOW_DELAY = 3


def muted_slots(valid):
    """True for every cycle whose ten previous in_valid samples were low.

    Cycles before the first count as low, as they do after a reset.
    """
    low = np.concatenate([np.ones(LATENCY, bool), ~np.asarray(valid, bool)])
    return np.lib.stride_tricks.sliding_window_view(low, LATENCY)[:len(low) - LATENCY].all(axis=1)


def held_swap_cycle(valid, ready):
    """Cycle in which coef_swap is high for a held swap ready from cycle ready on."""
    slots = np.flatnonzero(muted_slots(valid)[ready:])
    return ready + int(slots[0]) + 1 if len(slots) else None


def correct_across_swap(words, valid, old, new, swap_cycle, taps=TAPS):
    """Correction with the active set loaded at the end of cycle swap_cycle.

    Word w is at in_data in cycle w. The window presented in the swap cycle,
    that of word swap_cycle - 3, is the first one computed with the new set.
    """
    first_new = np.arange(len(words)) >= swap_cycle - WINDOW_DELAY
    return np.where(first_new[:, None], correct(words, valid, new, taps), correct(words, valid, old, taps))


# ----------------------------------------------------------------------------
# Adaptation state
# ----------------------------------------------------------------------------
class Adaptation:
    """Capture judgement, correlators, engine and tap banks after a reset.

    The request methods follow the register interface. With swap_in_mute set,
    a swap is held until muted_slot() is called, captures are refused while it
    is held, and commits and loads wait for it.
    """

    def __init__(self, taps=TAPS, settings=None, auto_commit=False, swap_in_mute=False):
        self.taps = taps
        self.settings = dict(RESET_SETTINGS if settings is None else settings)
        self.auto_commit = auto_commit
        self.swap_in_mute = swap_in_mute
        self.swap_held = False
        self.commit_held = False
        self.load_held = None
        self.master = np.zeros((PHASES, taps), dtype=np.int64)
        self.shadow = commit_words(np.zeros((PHASES, taps), dtype=np.int64))
        self.active = np.zeros((PHASES, taps), dtype=np.int64)
        self.banks = [dict() for _ in range(LANES)]
        self.counts = {name: 0 for name in
                       ("freeze", "level", "repeat", "discard", "update", "hold", "ignored")}
        self.clear_sweep()

    def clear_sweep(self):
        self.accumulators = np.zeros((PHASES, self.taps), dtype=np.int64)
        self.filled = 0
        self.sweep_level = None

    def block(self, reference, observed, phi):
        """Judge and replay one block. Returns the outcome and the measure."""
        measure = first_pass(reference, observed, phi, self.settings)
        outcome = judge(measure, phi, self.filled, self.sweep_level, self.settings)
        if outcome in (EXCITATION, LAG_EDGE, LAG_MARGIN):
            self.counts["freeze"] += 1
        elif outcome == LEVEL:
            self.counts["level"] += 1
        elif outcome == REPEATED:
            self.counts["repeat"] += 1
        else:
            if self.sweep_level is None:
                self.sweep_level = measure["level"]
            residual, phase, signs = residuals(reference, observed, phi, measure["lag"], self.taps)
            self.accumulators = accumulate(self.accumulators, residual, phase, signs)
            self.filled |= (1 << phi) | (1 << (phi + 4))
            if self.filled == (1 << PHASES) - 1:
                self.update()
        return outcome, measure

    def discard(self):
        self.counts["discard"] += 1
        return DISCARDED

    def update(self):
        self.master, held = update_taps(self.master, self.accumulators, self.settings["mu"])
        self.counts["update"] += 1
        self.counts["hold"] += held
        self.clear_sweep()
        if self.auto_commit:
            self.commit()
            self.request_swap()

    def commit(self):
        self.shadow = commit_words(round_master(self.master))

    def swap(self):
        self.active = coefficients_from_words(self.shadow, self.taps)

    def store(self, bank_set):
        words = commit_words(round_master(self.master))
        for lane in range(LANES):
            for word in range(4):
                self.banks[lane][4 * bank_set + word] = words[lane][word]

    def load(self, bank_set):
        lanes = [[self.banks[lane].get(4 * bank_set + word, 0) for word in range(4)]
                 for lane in range(LANES)]
        self.master = master_from_coefficient(coefficients_from_words(lanes, self.taps))

    def tap_read(self, phase, tap):
        return int(round_master(self.master[phase, tap]))

    def tap_write(self, phase, tap, value):
        self.master[phase, tap] = int(value) << MASTER_FRACTION

    # Register requests
    def request_capture(self, with_swap=False):
        """False for a capture refused and counted because a swap is held.

        with_swap marks a capture written together with a swap request.
        """
        if self.swap_held or (with_swap and self.swap_in_mute):
            self.counts["ignored"] += 1
            return False
        return True

    def request_swap(self):
        if self.swap_in_mute:
            self.swap_held = True
        else:
            self.swap()

    def request_commit(self):
        if self.swap_held:
            self.commit_held = True
        else:
            self.commit()

    def request_load(self, bank_set):
        if self.swap_held:
            self.load_held = bank_set
        else:
            self.load(bank_set)

    def tap_write_refused(self):
        return self.load_held is not None

    def set_swap_in_mute(self, value):
        self.swap_in_mute = bool(value)
        if not self.swap_in_mute and self.swap_held:
            self.release()

    def muted_slot(self):
        if self.swap_held:
            self.release()

    def release(self):
        """The held swap takes effect, clears the sweep and frees held requests."""
        self.swap()
        self.clear_sweep()
        self.swap_held = False
        if self.load_held is not None:
            self.load(self.load_held)
            self.load_held = None
        if self.commit_held:
            self.commit()
            self.commit_held = False
