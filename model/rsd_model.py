#!/usr/bin/env python3
"""Ondes-RSD reference model: GF(2^8), RS(64,54), decoding outcome and the track front end.

The decoder here finds the error locator by Peterson's method on the Forney
syndromes and the errata values by Gaussian elimination, so it shares no step
with the Berlekamp-Massey and Forney units of the RTL.
"""

import argparse
import random
import sys

# Field GF(2^8), p(x) = x^8 + x^4 + x^3 + x^2 + 1

PRIMITIVE = 0x11D
EXP = [0] * 510
LOG = [0] * 256
_value = 1
for _i in range(255):
    EXP[_i] = _value
    LOG[_value] = _i
    _value <<= 1
    if _value & 0x100:
        _value ^= PRIMITIVE
for _i in range(255, 510):
    EXP[_i] = EXP[_i - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of 0")
    return EXP[(255 - LOG[a]) % 255]


def gf_div(a, b):
    return gf_mul(a, gf_inv(b))


def gf_pow(a, n):
    if a == 0:
        return 0 if n else 1
    return EXP[(LOG[a] * n) % 255]


def alpha(n):
    return EXP[n % 255]


def poly_eval(coefficients, x):
    """Coefficients lowest degree first."""
    result = 0
    for coefficient in reversed(coefficients):
        result = gf_mul(result, x) ^ coefficient
    return result


def poly_mul(a, b):
    result = [0] * (len(a) + len(b) - 1)
    for i, ai in enumerate(a):
        if ai:
            for j, bj in enumerate(b):
                result[i + j] ^= gf_mul(ai, bj)
    return result


# Code RS(64,54), position p holds the coefficient of x^(63-p)

N = 64
K = 54
PARITY = N - K
FIRST_ROOT = 1


def locator(position):
    return alpha(63 - position)


def generator():
    result = [1]
    for j in range(FIRST_ROOT, FIRST_ROOT + PARITY):
        result = poly_mul(result, [alpha(j), 1])
    return result


GENERATOR = generator()


def encode(data):
    """Systematic encoder: data in positions 0..53, parity in 54..63."""
    assert len(data) == K
    remainder = [0] * PARITY
    for symbol in data:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for i in range(PARITY):
                remainder[i] ^= gf_mul(feedback, GENERATOR[PARITY - 1 - i])
    return list(data) + remainder


def encode_plain(data):
    """Long division of d(x) x^10 by g(x), written the slow way."""
    dividend = [0] * PARITY + list(reversed(data))
    for degree in range(len(dividend) - 1, PARITY - 1, -1):
        coefficient = dividend[degree]
        if coefficient:
            for i, g in enumerate(GENERATOR):
                dividend[degree - PARITY + i] ^= gf_mul(coefficient, g)
    parity = list(reversed(dividend[:PARITY]))
    return list(data) + parity


def syndromes(word):
    return [poly_eval_word(word, alpha(j)) for j in range(FIRST_ROOT, FIRST_ROOT + PARITY)]


def poly_eval_word(word, x):
    result = 0
    for symbol in word:
        result = gf_mul(result, x) ^ symbol
    return result


# Linear algebra over the field

def solve(matrix, rhs):
    """Gaussian elimination on an m x n system, m >= n.

    Returns the solution, or None when the system is singular or inconsistent.
    """
    rows = [list(row) + [value] for row, value in zip(matrix, rhs)]
    unknowns = len(matrix[0]) if matrix else 0
    pivot_row = 0
    for column in range(unknowns):
        pivot = None
        for r in range(pivot_row, len(rows)):
            if rows[r][column]:
                pivot = r
                break
        if pivot is None:
            return None
        rows[pivot_row], rows[pivot] = rows[pivot], rows[pivot_row]
        scale = gf_inv(rows[pivot_row][column])
        rows[pivot_row] = [gf_mul(scale, v) for v in rows[pivot_row]]
        for r in range(len(rows)):
            if r != pivot_row and rows[r][column]:
                factor = rows[r][column]
                rows[r] = [v ^ gf_mul(factor, w) for v, w in zip(rows[r], rows[pivot_row])]
        pivot_row += 1
    for r in range(pivot_row, len(rows)):
        if rows[r][-1]:
            return None
    return [rows[i][-1] for i in range(unknowns)]


# Decoder

class Outcome:
    def __init__(self, corrected, word, changed, erasures):
        self.corrected = corrected
        self.word = word
        self.changed = changed
        self.erasures = erasures

    @property
    def uncorr(self):
        return 0 if self.corrected else 1

    @property
    def ncorr(self):
        return len(self.changed) if self.corrected else 0


def errata_values(word, positions):
    """Values at the given positions that bring the syndromes to zero, or None."""
    if not positions:
        return [] if not any(syndromes(word)) else None
    syndrome = syndromes(word)
    matrix = []
    for j in range(FIRST_ROOT, FIRST_ROOT + PARITY):
        matrix.append([gf_pow(locator(p), j) for p in positions])
    return solve(matrix, syndrome)


def error_locator(word, erasures):
    """Error locator sigma(x) from Peterson's method on the Forney syndromes."""
    syndrome = syndromes(word)
    gamma = [1]
    for p in erasures:
        gamma = poly_mul(gamma, [1, locator(p)])
    product = poly_mul(gamma, syndrome)[:PARITY]
    product += [0] * (PARITY - len(product))
    e = len(erasures)
    forney = product[e:]
    for nu in range((PARITY - e) // 2, 0, -1):
        matrix = [[forney[i + j] for j in range(nu)] for i in range(nu)]
        rhs = [forney[i + nu] for i in range(nu)]
        solution = solve(matrix, rhs)
        if solution is None:
            continue
        # s_(j+nu) = sum sigma_k s_(j+nu-k); solution[j] multiplies s_(i+j)
        sigma = [1] + [solution[nu - k] for k in range(1, nu + 1)]
        return sigma
    return [1]


def decode(received, erasures):
    """Bounded-distance decoding, as the specification's section Decoding defines it."""
    erasures = sorted(set(erasures))
    e = len(erasures)
    if e > PARITY:
        return Outcome(False, None, [], erasures)
    sigma = error_locator(received, erasures)
    errors = [p for p in range(N) if poly_eval(sigma, gf_inv(locator(p))) == 0]
    if len(errors) != len(sigma) - 1 or set(errors) & set(erasures):
        return Outcome(False, None, [], erasures)
    positions = sorted(set(errors) | set(erasures))
    values = errata_values(received, positions)
    if values is None:
        return Outcome(False, None, [], erasures)
    word = list(received)
    for p, v in zip(positions, values):
        word[p] ^= v
    if any(syndromes(word)):
        return Outcome(False, None, [], erasures)
    changed = [p for p in range(N) if word[p] != received[p]]
    nu = len([p for p in changed if p not in erasures])
    if 2 * nu + e > PARITY:
        return Outcome(False, None, [], erasures)
    return Outcome(True, word, changed, erasures)


def decode_brute(received, erasures, max_errors):
    """Exhaustive search over error positions, for small error counts only."""
    from itertools import combinations
    erasures = sorted(set(erasures))
    free = [p for p in range(N) if p not in erasures]
    for nu in range(0, max_errors + 1):
        if 2 * nu + len(erasures) > PARITY:
            break
        for errors in combinations(free, nu):
            positions = sorted(set(errors) | set(erasures))
            values = errata_values(received, positions)
            if values is None:
                continue
            value_at = dict(zip(positions, values))
            if any(value_at[p] == 0 for p in errors):
                continue
            word = list(received)
            for p, v in value_at.items():
                word[p] ^= v
            return word
    return None


def omega_high(received, erasures, errors):
    """Errata locator and the high-order evaluator (Lambda S) div x^10."""
    syndrome = syndromes(received)
    lam = [1]
    for p in sorted(set(erasures) | set(errors)):
        lam = poly_mul(lam, [1, locator(p)])
    product = poly_mul(lam, syndrome)
    product += [0] * (2 * PARITY - len(product))
    return lam, product[PARITY:2 * PARITY]


def value_by_omega_high(lam, omega, position):
    """e = X^-10 Omega_h(X^-1) / Lambda'(X^-1), the specification's formula."""
    x = locator(position)
    x_inverse = gf_inv(x)
    derivative = [lam[k] if k % 2 else 0 for k in range(1, len(lam))]
    return gf_mul(gf_pow(x_inverse, PARITY), gf_div(poly_eval(omega, x_inverse), poly_eval(derivative, x_inverse)))


def value_by_odd_sum(lam, omega, position):
    """e = X^-11 Omega_h(X^-1) / Lambda_odd(X^-1), as the Chien search forms it."""
    x_inverse = gf_inv(locator(position))
    odd = [lam[k] if k % 2 else 0 for k in range(len(lam))]
    return gf_mul(gf_pow(x_inverse, PARITY + 1), gf_div(poly_eval(omega, x_inverse), poly_eval(odd, x_inverse)))


def value_plain_ratio(lam, omega, position):
    """Omega_h / Lambda' without the X^-10 factor, the rejected formula."""
    x_inverse = gf_inv(locator(position))
    derivative = [lam[k] if k % 2 else 0 for k in range(1, len(lam))]
    return gf_div(poly_eval(omega, x_inverse), poly_eval(derivative, x_inverse))


# Classes and the erasure choice of each revision

CLASS_ABSENT = 7
CLASS_DROPOUT = 6


def position_class(absent, mask_at_arrival, dropout, quality, threshold):
    if absent or mask_at_arrival:
        return CLASS_ABSENT
    if dropout:
        return CLASS_DROPOUT
    if quality < threshold:
        return 5 - quality
    return 0


def stored_class(word):
    """Class of a word from the bits stored at arrival."""
    if word["mask"]:
        return CLASS_ABSENT
    if word["dropout"]:
        return CLASS_DROPOUT
    if word["flag"]:
        return 5 - word["quality"]
    return 0


def choose_erasures(classes, revision, erase_limit):
    """Erasure set and ranked bit; None as the set means uncorrectable at selection."""
    flagged = [p for p in range(N) if classes[p]]
    if len(flagged) <= PARITY:
        return flagged, 0
    if revision == "base":
        return None, 0
    order = sorted(flagged, key=lambda p: (-classes[p], p))
    return sorted(order[:erase_limit]), 1


def decode_codeword(received, classes, revision="base", erase_limit=8):
    """Expected output of one released codeword.

    received holds the symbols after zero-forcing of absent positions.
    Returns a dict with data (54 symbols or None), ncorr, nerase, uncorr, ranked.
    """
    nerase = len([c for c in classes if c])
    erasures, ranked = choose_erasures(classes, revision, erase_limit)
    if erasures is None:
        return {"data": None, "ncorr": 0, "nerase": nerase, "uncorr": 1, "ranked": 0}
    outcome = decode(received, erasures)
    if not outcome.corrected:
        return {"data": None, "ncorr": 0, "nerase": nerase, "uncorr": 1, "ranked": ranked}
    return {"data": outcome.word[:K], "ncorr": outcome.ncorr, "nerase": nerase,
            "uncorr": 0, "ranked": ranked}


# Track format

TRACKS = 32


def position_of(track, m):
    n = m // 2
    return 2 * ((track + n) % TRACKS) + (m % 2)


def track_positions(track, n):
    base = 2 * ((track + n) % TRACKS)
    return base, base + 1


# Front end and slot control
#
# The model works on symbol events in cycle order.  It keeps each track's
# state, base and pointer, the 64 slots with their words and laps, and the
# release pointer R, and releases slots by completion, the skew rule and the
# idle flush.  Release timing is only as exact as the order of events; the
# fixed delay after the completing symbol is left out.  A release judges the
# tracks as they stood before any data-set start of the same cycle.  The idle
# flush takes effect at once, so a start that the hardware sees while a flush
# drains comes after the flush here as well.  A start in the last cycle before
# the flush postpones it in revision final_eco (release 1.1).  In base and
# final the flush ends that start, so the track stays pending (review D8).
# Other symbols in that cycle never postpone the flush, but the model still
# counts them in its releases and end point, which the hardware's flush does
# not.  Released slots wait in a queue
# and are handed over one every HANDOVER_INTERVAL cycles, because a TRACK_MASK
# write can fall between the release and the hand-over.  The wait of R while a
# track is held absent is left out.

PENDING, ACTIVE, ABSENT = "pending", "active", "absent"
HANDOVER_INTERVAL = 12


class Registers:
    def __init__(self):
        self.qual_thr = 1
        self.skew_limit = 48
        self.ds_len = 128
        self.idle_limit = 64
        self.erase_limit = 8
        self.track_mask = 0


class Track:
    def __init__(self):
        self.state = PENDING
        self.base = None
        self.data_set = None
        self.m = 0
        self.pointer = None
        self.last_cycle = None
        self.returning = False


class Slot:
    def __init__(self):
        self.words = {}
        self.delivered = [0] * TRACKS
        self.tag = None


class FrontEnd:
    def __init__(self, registers=None, revision="base"):
        self.registers = registers or Registers()
        self.revision = revision
        self.start_postpones_flush = revision == "final_eco"
        self.reset()

    def reset(self):
        self.tracks = [Track() for _ in range(TRACKS)]
        self.slots = {}
        self.release = 0
        self.head_base = None
        self.head_data_set = None
        self.data_set_count = 0
        self.last_symbol_cycle = None
        self.last_tag = None
        self.released = []
        self.queue = []
        self.next_handover = None
        self.drop_count = 0
        self.skew_count = 0
        self.idle_count = 0
        self.erased = [0] * TRACKS
        self.cycle = None
        self.before_start = {}

    def masked(self, track):
        return (self.registers.track_mask >> track) & 1

    def slot(self, pointer):
        return self.slots.setdefault(pointer % 256, Slot())

    @staticmethod
    def ahead(pointer, reference):
        """Signed distance pointer - reference in the 8-bit space."""
        difference = (pointer - reference) % 256
        return difference - 256 if difference >= 128 else difference

    def view(self, track):
        """State and pointer of a track as a release sees them, before a start of this cycle."""
        if track in self.before_start:
            return self.before_start[track]
        state = self.tracks[track]
        return state.state, state.pointer

    def set_mask(self, cycle, mask):
        """TRACK_MASK write that takes effect at the given cycle."""
        self.advance_time(cycle)
        self.hand_over_due(cycle - 1)
        self.registers.track_mask = mask
        for entry in self.queue:
            entry["mask"] |= mask

    def symbol(self, cycle, track, value, dropout, quality, dss):
        if cycle != self.cycle:
            self.cycle = cycle
            self.before_start = {}
        self.advance_time(cycle)
        self.hand_over_due(cycle)
        state = self.tracks[track]
        last_cycle = self.flush_follows(cycle)
        flagged = bool(dropout or quality < self.registers.qual_thr or self.masked(track))
        if dss and last_cycle and not self.start_postpones_flush:
            if flagged:
                self.erased[track] = min(self.erased[track] + 1, 0xFFFF)
            return
        if dss:
            self.before_start[track] = (state.state, state.pointer)
            state.returning = state.state == ABSENT
            if state.base is not None:
                state.base = (state.base + self.registers.ds_len) % 256
                state.data_set = (state.data_set + 1) % 256
            elif self.head_base is not None:
                state.base = self.head_base
                state.data_set = self.head_data_set
            else:
                state.base = self.release
                state.data_set = self.data_set_count
            if self.head_base is None or self.ahead(state.base, self.head_base) > 0:
                self.head_base = state.base
                self.head_data_set = state.data_set
            state.state = ACTIVE
            state.m = 0
        elif state.base is None or state.state == PENDING:
            return
        n = state.m // 2
        k = state.m % 2
        pointer = (state.base + n) % 256
        state.m += 1
        state.pointer = pointer if k == 0 else (pointer + 1) % 256
        state.last_cycle = cycle
        if state.state == ACTIVE and not self.masked(track) and (dss or not last_cycle):
            self.last_symbol_cycle = cycle
        if flagged:
            self.erased[track] = min(self.erased[track] + 1, 0xFFFF)
        distance = self.ahead(pointer, self.release)
        if distance < 0 or distance >= 64:
            self.drop_count += 1
            return
        slot = self.slot(pointer)
        position = 2 * ((track + n) % TRACKS) + k
        slot.words[position] = {"symbol": value, "flag": flagged, "quality": quality,
                                "dropout": bool(dropout), "mask": self.masked(track),
                                "lap": (pointer >> 6) & 3}
        slot.delivered[track] += 1
        if slot.tag is None:
            slot.tag = (state.data_set, n)
        self.settle(cycle)

    def past(self, track, pointer):
        state, track_pointer = self.view(track)
        if track_pointer is None or state == PENDING:
            return False
        return self.ahead(track_pointer, pointer) > 0

    def complete(self, pointer):
        any_active = False
        for t in range(TRACKS):
            if self.masked(t):
                continue
            state = self.view(t)[0]
            if state in (PENDING, ACTIVE) and not self.past(t, pointer):
                return False
            if state == ACTIVE and self.past(t, pointer):
                any_active = True
        return any_active

    def leading(self):
        best = None
        for t in range(TRACKS):
            state, pointer = self.view(t)
            if self.masked(t) or state != ACTIVE or pointer is None:
                continue
            distance = self.ahead(pointer, self.release)
            best = distance if best is None else max(best, distance)
        return best

    def settle(self, cycle):
        while True:
            if self.complete(self.release):
                self.release_slot(cycle, "complete")
                continue
            lead = self.leading()
            if lead is not None and lead >= self.registers.skew_limit:
                self.skew_count += 1
                for t in range(TRACKS):
                    if self.masked(t):
                        continue
                    if not self.past(t, self.release) and self.view(t)[0] in (PENDING, ACTIVE):
                        # a track that starts in this cycle returns instead
                        if t in self.before_start:
                            self.tracks[t].returning = True
                        else:
                            self.tracks[t].state = ABSENT
                self.release_slot(cycle, "skew")
                continue
            return

    def flush_follows(self, cycle):
        """True in the last cycle before the idle time runs out."""
        limit = self.registers.idle_limit * 16
        return limit > 0 and self.last_symbol_cycle is not None and cycle == self.last_symbol_cycle + limit - 1

    def advance_time(self, cycle):
        limit = self.registers.idle_limit * 16
        if limit == 0 or self.last_symbol_cycle is None:
            return
        if cycle - self.last_symbol_cycle >= limit:
            self.flush(self.last_symbol_cycle + limit)

    def flush(self, cycle):
        # End point: the newest slot written by an unmasked active track
        newest = None
        for t, state in enumerate(self.tracks):
            if state.state != ACTIVE or self.masked(t) or state.pointer is None:
                continue
            written = (state.pointer - 1 + state.m % 2) % 256
            distance = self.ahead(written, self.release)
            if distance >= 0:
                newest = distance if newest is None else max(newest, distance)
        if newest is not None:
            for _ in range(newest + 1):
                self.release_slot(cycle, "flush")
        for state in self.tracks:
            state.state = PENDING
            state.base = None
            state.pointer = None
            state.returning = False
        if self.head_data_set is not None:
            self.data_set_count = (self.head_data_set + 1) % 256
        # every start from now on adopts the slot after the flush's last slot
        self.head_base = self.release
        self.head_data_set = self.data_set_count
        self.idle_count += 1
        self.last_symbol_cycle = None

    def release_slot(self, cycle, reason):
        pointer = self.release
        slot = self.slots.pop(pointer, Slot())
        # a slot that no track wrote, which a start has jumped past, follows the previous one
        if slot.tag is None and self.last_tag is not None:
            data_set, n = self.last_tag
            slot.tag = (data_set, n + 1) if n + 1 < self.registers.ds_len else ((data_set + 1) % 256, 0)
        self.last_tag = slot.tag
        absent = 0
        for t in range(TRACKS):
            missing = slot.delivered[t] < 2
            track = self.tracks[t]
            below_base = (t not in self.before_start and track.returning and track.base is not None
                          and self.ahead(track.base, pointer) > 0)
            if (self.view(t)[0] == ABSENT or (reason != "complete" and missing and not self.masked(t))
                    or below_base):
                absent |= 1 << t
        due = cycle if self.next_handover is None else max(cycle, self.next_handover)
        self.next_handover = due + HANDOVER_INTERVAL
        self.queue.append({"pointer": pointer, "slot": slot, "absent": absent, "reason": reason,
                           "cycle": due, "mask": self.registers.track_mask})
        self.release = (self.release + 1) % 256

    def hand_over_due(self, cycle):
        while self.queue and self.queue[0]["cycle"] <= cycle:
            self.decode_entry(self.queue.pop(0))

    def finish(self):
        """Hands over every queued slot."""
        while self.queue:
            self.decode_entry(self.queue.pop(0))

    def decode_entry(self, entry):
        # A track is absent wherever its mask was set at any time from the release on,
        # also when the bit was cleared before the hand-over.
        pointer = entry["pointer"]
        slot = entry["slot"]
        absent = entry["absent"] | entry["mask"] | self.registers.track_mask
        received = [0] * N
        classes = [0] * N
        lap = (pointer >> 6) & 3
        for p in range(N):
            word = slot.words.get(p)
            track = self.track_of(p, slot)
            is_absent = track is not None and (absent >> track) & 1
            if word is None or is_absent or word["lap"] != lap:
                received[p] = 0
                classes[p] = CLASS_ABSENT
                continue
            received[p] = word["symbol"]
            classes[p] = stored_class(word)
        result = decode_codeword(received, classes, self.revision, self.registers.erase_limit)
        result["tag"] = slot.tag
        result["absent"] = absent
        result["reason"] = entry["reason"]
        result["cycle"] = entry["cycle"]
        result["received"] = received
        result["classes"] = classes
        self.released.append(result)

    @staticmethod
    def track_of(position, slot):
        if slot.tag is None:
            return None
        n = slot.tag[1]
        return ((position // 2) - n) % TRACKS


def stream_events(codewords, tracks=range(TRACKS), period=8, offsets=None, start=10):
    """Symbol events of one aligned data set: (cycle, track, value, dropout, quality, dss)."""
    offsets = offsets or {}
    events = []
    for t in tracks:
        for m in range(2 * len(codewords)):
            n = m // 2
            p = position_of(t, m)
            value, dropout, quality = codewords[n][p]
            events.append((start + offsets.get(t, 0) + m * period, t, value, dropout, quality, m == 0))
    events.sort()
    return events


# Self-test

def check(condition, message):
    if not condition:
        raise AssertionError(message)


def random_codeword(rng):
    return encode([rng.randrange(256) for _ in range(K)])


def selftest_field():
    check(EXP[8] == 0x1D, "alpha^8 must be 0x1D")
    for a in range(1, 256):
        check(gf_mul(a, gf_inv(a)) == 1, "inverse of %02X" % a)
    check(len(set(EXP[:255])) == 255, "alpha must be primitive")


def selftest_encoder(rng):
    for _ in range(200):
        data = [rng.randrange(256) for _ in range(K)]
        word = encode(data)
        check(word == encode_plain(data), "encoders disagree")
        check(not any(syndromes(word)), "codeword with nonzero syndromes")
    for j in range(FIRST_ROOT, FIRST_ROOT + PARITY):
        check(poly_eval(GENERATOR, alpha(j)) == 0, "generator root alpha^%d" % j)


def corrupt(rng, word, errors, erasures, wrong_erasures=True):
    positions = rng.sample(range(N), errors + erasures)
    error_positions = positions[:errors]
    erasure_positions = positions[errors:]
    received = list(word)
    for p in error_positions:
        received[p] ^= rng.randrange(1, 256)
    for p in erasure_positions:
        if wrong_erasures:
            received[p] = rng.randrange(256)
    return received, sorted(error_positions), sorted(erasure_positions)


def selftest_decoder(rng):
    cases = 0
    for nu in range(0, 6):
        for e in range(0, PARITY - 2 * nu + 1):
            for _ in range(6):
                word = random_codeword(rng)
                received, errors, erasures = corrupt(rng, word, nu, e)
                outcome = decode(received, erasures)
                check(outcome.corrected and outcome.word == word,
                      "within capacity: nu=%d e=%d not corrected" % (nu, e))
                changed = [p for p in range(N) if received[p] != word[p]]
                check(outcome.changed == changed, "changed positions differ")
                if nu <= 1:
                    check(decode_brute(received, erasures, nu) == word, "brute force disagrees")
                lam, omega = omega_high(received, erasures, errors)
                for p in changed:
                    value = received[p] ^ word[p]
                    check(value_by_omega_high(lam, omega, p) == value, "X^-10 formula at %d" % p)
                    check(value_by_odd_sum(lam, omega, p) == value, "X^-11 formula at %d" % p)
                cases += 1
    # beyond capacity: bounded distance, compared with the exhaustive search where it is small
    beyond = 0
    miscorrected = 0
    for _ in range(300):
        word = random_codeword(rng)
        e = rng.choice([10, 9, 8, 8, 7, 6, 4, 0])
        nu = (PARITY - e) // 2 + 1
        received, errors, erasures = corrupt(rng, word, nu, e)
        outcome = decode(received, erasures)
        check(not (outcome.corrected and outcome.word == word), "beyond capacity decoded to the sent word")
        if outcome.corrected:
            miscorrected += 1
            check(not any(syndromes(outcome.word)), "miscorrection is not a codeword")
        if e >= 8:
            brute = decode_brute(received, erasures, (PARITY - e) // 2)
            check(brute == (outcome.word if outcome.corrected else None),
                  "exhaustive search disagrees beyond capacity")
        beyond += 1
    # nine erasures and one error can never be corrected
    for _ in range(100):
        word = random_codeword(rng)
        received, errors, erasures = corrupt(rng, word, 1, 9)
        check(not decode(received, erasures).corrected, "9 erasures and 1 error corrected")
    # more than 10 flags is uncorrectable in the base revision
    classes = [6 if p < 11 else 0 for p in range(N)]
    check(decode_codeword(random_codeword(rng), classes)["uncorr"] == 1, "11 flags in base")
    return cases, beyond, miscorrected


def worked_case(rng=None):
    """Erasures at 16 and 17, errors at 7 and 58, values 5A, D9, E1, 03."""
    rng = rng or random.Random(9)
    word = random_codeword(rng)
    values = {7: 0x5A, 16: 0xD9, 17: 0xE1, 58: 0x03}
    received = list(word)
    for p, v in values.items():
        received[p] ^= v
    erasures = [16, 17]
    outcome = decode(received, erasures)
    lam, omega = omega_high(received, erasures, [7, 58])
    right = {p: value_by_omega_high(lam, omega, p) for p in values}
    odd = {p: value_by_odd_sum(lam, omega, p) for p in values}
    wrong = {p: value_plain_ratio(lam, omega, p) for p in values}
    return word, received, erasures, outcome, right, odd, wrong


def selftest_worked():
    word, received, erasures, outcome, right, odd, wrong = worked_case()
    check(outcome.corrected and outcome.word == word, "worked case not corrected")
    check([right[p] for p in (7, 16, 17, 58)] == [0x5A, 0xD9, 0xE1, 0x03], "worked case values")
    check(odd == right, "odd-term sum disagrees on the worked case")
    check([wrong[p] for p in (7, 16, 17, 58)] == [0x2F, 0x5D, 0x35, 0x0F], "rejected formula values")
    print("worked case (erasures 16 17, errors 7 58)")
    print("  position   sent  received  X^-10 Oh/L'  X^-11 Oh/Lodd  Oh/L' (rejected)")
    for p in (7, 16, 17, 58):
        print("  %8d     %02X        %02X           %02X             %02X               %02X"
              % (p, word[p], received[p], right[p], odd[p], wrong[p]))


def selftest_ranking(rng):
    # 4 quality-2 tracks at low positions (correct), 2 quality-0 tracks at high positions (wrong)
    word = random_codeword(rng)
    received = list(word)
    classes = [0] * N
    for p in range(8):
        classes[p] = 3
    for p in (40, 41, 60, 61):
        classes[p] = 5
        received[p] ^= 0x33
    base = decode_codeword(received, classes, "base")
    final = decode_codeword(received, classes, "final", 8)
    check(base["uncorr"] == 1 and base["ranked"] == 0 and base["nerase"] == 12, "class case, base")
    check(final["uncorr"] == 0 and final["ranked"] == 1 and final["data"] == word[:K], "class case, final")
    # with one low-quality class and ties by position the wrong symbols stay unerased
    flat = [4 if c else 0 for c in classes]
    check(decode_codeword(received, flat, "final", 8)["data"] != word[:K], "flat classes should fail")
    # five dead tracks: 10 flags, corrected by both revisions without ranking
    received = list(word)
    classes = [0] * N
    for p in range(10):
        classes[p] = CLASS_DROPOUT
        received[p] = rng.randrange(256)
    for revision in ("base", "final"):
        result = decode_codeword(received, classes, revision, 8)
        check(result["uncorr"] == 0 and result["ranked"] == 0 and result["data"] == word[:K], "five dead tracks")


def selftest_front_end(rng):
    def run(events, registers=None, end=None, revision="base"):
        front = FrontEnd(registers, revision)
        for event in sorted(events):
            front.symbol(*event)
        if end is not None:
            front.advance_time(end)
        front.finish()
        return front

    codewords = [[(v, 0, 3) for v in random_codeword(rng)] for _ in range(30)]

    # aligned stream: every codeword complete and clean
    front = run(stream_events(codewords))
    check(len(front.released) == 30, "aligned stream released %d" % len(front.released))
    check(all(r["uncorr"] == 0 and r["nerase"] == 0 and r["ncorr"] == 0 for r in front.released), "aligned")
    check([r["tag"] for r in front.released] == [(0, n) for n in range(30)], "aligned tags")

    # tracks 16..31 start 20 codewords late: pending, every codeword decodes clean
    offsets = {t: (20 * 16 if t >= 16 else 0) for t in range(TRACKS)}
    front = run(stream_events(codewords, offsets=offsets))
    check(len(front.released) == 30 and all(r["nerase"] == 0 for r in front.released), "late half")

    # with a plain "absent until started" rule the first 20 would be lost; check that the
    # skew rule does fire when the late half is beyond the skew limit
    registers = Registers()
    registers.skew_limit = 8
    front = run(stream_events(codewords, offsets=offsets), registers)
    # the late half starts behind R, so its writes are late and it is made absent again
    check(front.released[0]["reason"] == "skew" and front.drop_count > 0, "late half beyond the skew limit")
    check(all(r["nerase"] == 32 and r["uncorr"] == 1 for r in front.released), "late half absent")

    # a track that stops is released by the skew rule and erased from then on
    long_words = [[(v, 0, 3) for v in random_codeword(rng)] for _ in range(200)]
    events = [ev for ev in stream_events(long_words) if not (ev[1] == 9 and ev[0] >= 10 + 2 * 40 * 8)]
    front = run(events)
    check(front.skew_count == 1, "stalled track skew count %d" % front.skew_count)
    check(all(r["absent"] == (1 << 9) for r in front.released[40:]), "stalled track absent")
    check(all(r["uncorr"] == 0 and r["nerase"] == 2 for r in front.released[40:]), "stalled track decodes")
    check(front.tracks[9].state == ABSENT, "track 9 absent")

    # masked afterwards, more than 128 codewords later: still two erasures a codeword
    registers = Registers()
    front = FrontEnd(registers)
    for event in events:
        if event[0] >= 10 + 2 * 175 * 8:
            registers.track_mask = 1 << 9
        front.symbol(*event)
    front.finish()
    check(all(r["nerase"] == 2 and r["uncorr"] == 0 for r in front.released[40:]), "masked after stall")

    # a returning leading track takes its own base plus DS_LEN
    registers = Registers()
    registers.ds_len = 60
    sets = [[[(v, 0, 3) for v in random_codeword(rng)] for _ in range(60)] for _ in range(2)]
    events = []
    for d in range(2):
        lead = {5: -20 * 16}
        for ev in stream_events(sets[d], start=1000 + d * 60 * 16, offsets=lead):
            cycle, t = ev[0], ev[1]
            if t == 5 and d == 0 and cycle >= 1000 - 320 + 2 * 10 * 8:
                continue
            events.append(ev)
    front = run(events, registers)
    tags = [r["tag"] for r in front.released]
    check(tags[:60] == [(0, n) for n in range(60)], "returning track: first data set tags")
    check(tags[60:] == [(1, n) for n in range(len(tags) - 60)], "returning track: second set tags")
    check(len(tags) >= 100, "returning track: %d released" % len(tags))
    check(all(r["absent"] == 0 for r in front.released[60:]), "returning track is back")
    check(all(r["uncorr"] == 0 for r in front.released), "returning track: decoding")

    # three-group start with the leading track stopping early: it is alone for about
    # 104 cycles, which an IDLE_LIMIT of 4 (64 cycles) takes for the end of the read
    starts = [[(v, 0, 3) for v in random_codeword(rng)] for _ in range(60)]
    offsets = {t: (0 if t == 5 else 16 * 16 if t < 16 else 36 * 16) for t in range(TRACKS)}
    events = [ev for ev in stream_events(starts, offsets=offsets) if not (ev[1] == 5 and ev[0] >= 10 + 2 * 10 * 8)]
    registers = Registers()
    registers.idle_limit = 4
    front = run(events, registers)
    check(front.idle_count == 1, "short idle limit: %d flushes" % front.idle_count)
    check([r["reason"] for r in front.released[:10]] == ["flush"] * 10, "short idle limit flushes the start")
    check(front.released[0]["absent"] == 0xFFFFFFDF, "short idle limit: absent %08x" % front.released[0]["absent"])
    registers = Registers()
    registers.idle_limit = 8
    front = run(events, registers)
    check(front.idle_count == 0 and front.skew_count == 1, "three-group start: flush or skew count")
    check(all(r["absent"] == 0 and r["nerase"] == 0 for r in front.released[:10]), "three-group start waits")
    check(front.released[10]["reason"] == "skew" and front.released[10]["absent"] == 1 << 5, "leading track stops")
    check(all(r["uncorr"] == 0 for r in front.released), "three-group start decodes")

    # idle flush releases the last codewords when a track stops near the end of a read
    registers = Registers()
    registers.idle_limit = 4
    events = [ev for ev in stream_events(codewords) if not (ev[1] == 3 and ev[0] >= 10 + 2 * 28 * 8)]
    front = run(events, registers, end=10 + 30 * 16 + 200)
    check(len(front.released) == 30, "idle flush released %d" % len(front.released))
    check(front.released[28]["absent"] == 1 << 3 and front.released[29]["absent"] == 1 << 3, "flush absent")
    check(front.idle_count == 1 and front.data_set_count == 1, "flush counts")
    check(all(t.state == PENDING for t in front.tracks), "flush leaves every track pending")

    # a start right after the flush (the hardware is still draining it) takes the slot after
    # the flush's last slot and the next data set number, and the later tracks adopt it
    registers = Registers()
    registers.idle_limit = 1
    registers.ds_len = 8
    first_read = [[(v, 0, 3) for v in random_codeword(rng)] for _ in range(6)]
    second_read = [[(v, 0, 3) for v in random_codeword(rng)] for _ in range(6)]
    last = 10 + 11 * 8
    events = [ev for ev in stream_events(first_read) if not (ev[1] == 6 and ev[0] > 10 + 6 * 8)]
    offsets = {t: last + 60 - 10 for t in range(TRACKS)}
    offsets[6] = last + 20 - 10
    events += stream_events(second_read, offsets=offsets)
    front = run(events, registers)
    check(front.idle_count == 1 and len(front.released) == 12, "start after a flush: %d released" % len(front.released))
    check([r["reason"] for r in front.released[3:6]] == ["flush"] * 3, "start after a flush: flushed slots")
    check(all(r["absent"] == 1 << 6 for r in front.released[3:6]), "start after a flush: stopped track absent")
    check([r["tag"] for r in front.released[6:]] == [(1, n) for n in range(6)], "start after a flush: tags")
    check(all(r["absent"] == 0 and r["uncorr"] == 0 for r in front.released[6:]), "start after a flush: decoding")
    check(front.tracks[6].base == 6 and all(t.base == 6 for t in front.tracks), "start after a flush: bases")

    # a symbol other than a start in the last cycle before the flush does not postpone it
    late = [ev for ev in stream_events(first_read) if ev[1] == 6 and ev[0] == 10 + 7 * 8]
    late = [(last + 15,) + late[0][1:]]
    front = run(events + late, registers)
    check(front.idle_count == 1 and len(front.released) == 12 and front.tracks[6].base == 6,
          "symbol in the last cycle: %d flushes, %d released" % (front.idle_count, len(front.released)))

    # the same track starts in the last cycle before the flush (review D8)
    events = [ev for ev in stream_events(first_read) if not (ev[1] == 6 and ev[0] > 10 + 6 * 8)]
    offsets[6] = last + 15 - 10
    events += stream_events(second_read, offsets=offsets)
    end = last + 60 + 12 * 8 + 100
    front = run(events, registers, end)
    check(front.idle_count == 2 and len(front.released) == 12, "start ended by the flush: %d released" % len(front.released))
    check([r["reason"] for r in front.released[3:6]] == ["flush"] * 3, "start ended by the flush: flushed slots")
    check([r["tag"] for r in front.released[6:]] == [(1, n) for n in range(6)], "start ended by the flush: tags")
    check(all(r["absent"] == 1 << 6 and r["nerase"] == 2 and r["uncorr"] == 0 for r in front.released[3:]),
          "start ended by the flush: track 6 absent")
    # Release 1.1: no flush between the reads. Track 6 takes base 8, so slots 3 to 7 complete with
    # it present, its unwritten words are erasures, and slots 6 and 7 hold no word at all.
    front = run(events, registers, end, "final_eco")
    check(front.idle_count == 1 and len(front.released) == 14, "start in the last cycle: %d released" % len(front.released))
    check([r["tag"] for r in front.released] == [(0, n) for n in range(8)] + [(1, n) for n in range(6)],
          "start in the last cycle: tags")
    check([r["reason"] for r in front.released[3:8]] == ["complete"] * 5, "start in the last cycle: completed slots")
    check(all(r["absent"] == 0 and r["uncorr"] == 0 for r in front.released), "start in the last cycle: track 6 present")
    check([r["nerase"] for r in front.released[3:8]] == [1, 2, 2, 64, 64], "start in the last cycle: erasures")
    check(all(r["ranked"] == 1 and r["data"] == [0] * K for r in front.released[6:8]), "start in the last cycle: empty slots")
    check(all(r["nerase"] == 0 for r in front.released[8:]), "start in the last cycle: the next read")

    # a skew release and a data-set start in one cycle: the release comes first, so the track
    # is absent in the released slot and returns with the start. Track 0 sends only the first
    # symbol of codeword 7, the others reach SKEW_LIMIT past it at cycle 242.
    registers = Registers()
    registers.skew_limit = 8
    registers.ds_len = 8
    registers.idle_limit = 0
    sets = [[[(v, 0, 3) for v in random_codeword(rng)] for _ in range(8)] for _ in range(2)]
    others = []
    for d in range(2):
        others += [ev for ev in stream_events(sets[d], start=10 + d * 128) if ev[1] != 0]
    stopped = [ev for ev in stream_events(sets[0], tracks=[0]) if ev[0] <= 10 + 14 * 8]
    outcomes = {}
    for restart in (241, 242, 243):
        front = FrontEnd(registers)
        events = sorted(others + stopped + stream_events(sets[1], tracks=[0], period=4, start=restart))
        for event in events:
            if event[0] > 270:
                break
            front.symbol(*event)
        front.finish()
        slot_7 = [r for r in front.released if r["tag"] == (0, 7)][0]
        slot_8 = [r for r in front.released if r["tag"] == (1, 0)][0]
        outcomes[restart] = (slot_7["reason"], slot_7["absent"] & 1, slot_8["absent"], front.tracks[0].state)
    check(outcomes[241] == ("complete", 0, 0, ACTIVE), "start before the skew release: %s" % (outcomes[241],))
    check(outcomes[242] == ("skew", 1, 0, ACTIVE), "start in the skew release cycle: %s" % (outcomes[242],))
    # one cycle later the track is absent while the slots that only waited for it complete
    check(outcomes[243] == ("skew", 1, 1, ACTIVE), "start after the skew release: %s" % (outcomes[243],))

    # mask cleared while slots released under it wait for hand-over. Track 9 stops after
    # codeword 2 and is masked, track 4 stops after codeword 10. The skew release of slot 10
    # at cycle 290 lets slots 11 to 17 complete at once, and the mask is cleared two cycles
    # later, while seven of them are still queued. Track 9 stays absent in all of them.
    registers = Registers()
    registers.skew_limit = 8
    registers.idle_limit = 0
    codewords = [[(v, 0, 3) for v in random_codeword(rng)] for _ in range(40)]
    events = [ev for ev in stream_events(codewords)
              if not (ev[1] == 9 and ev[0] >= 10 + 6 * 8) and not (ev[1] == 4 and ev[0] >= 10 + 20 * 8)]
    changes = [(60, 1 << 9), (292, 0)]
    front = FrontEnd(registers)
    for event in events:
        while changes and changes[0][0] <= event[0]:
            front.set_mask(*changes.pop(0))
        front.symbol(*event)
    front.finish()
    backlog = [r for r in front.released if r["tag"] in [(0, n) for n in range(10, 18)]]
    check(len(backlog) == 8 and backlog[0]["reason"] == "skew" and backlog[0]["cycle"] == 290,
          "mask cleared in a backlog: release of slot 10")
    check(sum(r["cycle"] > 292 for r in backlog) == 7, "mask cleared in a backlog: queued slots")
    check(all(r["absent"] == (1 << 4) | (1 << 9) and r["nerase"] == 4 and r["uncorr"] == 0 for r in backlog),
          "mask cleared in a backlog: absent %s" % ["%08x" % r["absent"] for r in backlog])
    later = [r for r in front.released if r["tag"] == (0, 18)][0]
    check(later["reason"] == "skew" and later["absent"] == (1 << 4) | (1 << 9), "mask cleared: track 9 behind R")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if not arguments.selftest:
        parser.print_help()
        return 2
    rng = random.Random(arguments.seed)
    selftest_field()
    selftest_encoder(rng)
    cases, beyond, miscorrected = selftest_decoder(rng)
    print("decoder: %d cases within capacity, %d beyond (%d miscorrected, confirmed)"
          % (cases, beyond, miscorrected))
    selftest_worked()
    selftest_ranking(rng)
    selftest_front_end(rng)
    print("selftest passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
