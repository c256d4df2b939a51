#!/usr/bin/env python3
# =============================================================================
# fsync_model.py  Bit-exact reference model of the synchronizer
# =============================================================================

import argparse
import re
import os
import json
import math
import random
import sys

import numpy as np

# =============================================================================
# Code
# =============================================================================

CIRCULANT       = 511
BLOCK_COLUMNS   = 16
BLOCK_ROWS      = 2
CODE_LENGTH     = CIRCULANT * BLOCK_COLUMNS     # 8176
CHECKS          = CIRCULANT * BLOCK_ROWS        # 1022
TERMS           = 32
GROUPS          = 32
LANES           = 32
LANES_PER_BEAT  = 4
PERIOD_BEATS    = CODE_LENGTH // LANES_PER_BEAT # 2044
SNAPSHOT_LENGTH = 2 * CODE_LENGTH               # 16352
SNAPSHOT_BEATS  = 2 * PERIOD_BEATS              # 4088
PASS_LENGTH     = GROUPS * TERMS                # 1024 cycles
WINDOW_BANKS    = 4
WINDOW_DEPTH    = 512
MIN_CANDIDATES  = 4
MAX_CANDIDATES  = 24
SCORE_MIN       = -32768
SCORE_MAX       = 32767
FULL_SCALE      = 32

OFFSETS = (
    ((60, 349), (331, 415), (458, 297), (215, 29), (225, 258), (41, 220),
     (50, 87), (456, 228), (160, 395), (192, 486), (366, 45), (236, 314),
     (444, 182), (318, 79), (453, 294), (357, 290)),
    ((163, 457), (440, 75), (307, 112), (401, 202), (122, 468), (56, 506),
     (230, 168), (350, 218), (107, 267), (381, 228), (295, 339), (216, 452),
     (59, 350), (219, 323), (62, 452), (245, 482)),
)


def pass_count(candidates):
    """Number of passes NPASS = ceil(8176 / K)."""
    return -(-CODE_LENGTH // candidates)


def check_positions(offsets=OFFSETS):
    """Codeword bit of every check and term, shape (1022, 32).

    Row 511 r + i is check i of block row r; column j = 2 b + e is the term
    of block column b and circulant edge e.
    """
    positions = np.zeros((CHECKS, TERMS), dtype=np.int64)
    for r in range(BLOCK_ROWS):
        for i in range(CIRCULANT):
            for b in range(BLOCK_COLUMNS):
                for e in range(2):
                    shift = (offsets[r][b][e] + i) % CIRCULANT
                    positions[r * CIRCULANT + i, 2 * b + e] = CIRCULANT * b + shift
    return positions


def check_table(offsets=OFFSETS):
    """Check the two table properties; return the findings (empty when both hold)."""
    failures = []

    # circulant distance
    for r in range(BLOCK_ROWS):
        for b in range(BLOCK_COLUMNS):
            distance = (offsets[r][b][1] - offsets[r][b][0]) % CIRCULANT
            if not 32 <= distance <= 479:
                failures.append(f"row {r} column {b}: circulant distance {distance} "
                                f"outside [32, 479]")

    # no two checks share two bits
    positions = np.sort(check_positions(offsets), axis=1)
    first, second = np.triu_indices(TERMS, k=1)
    low = positions[:, first]
    high = positions[:, second]
    if np.any(low == high):
        failures.append("a check holds the same bit twice")
    pairs = (low * CODE_LENGTH + high).ravel()
    values, counts = np.unique(pairs, return_counts=True)
    shared = values[counts > 1]
    for pair in shared[:4]:
        failures.append(f"4-cycle: bits {pair // CODE_LENGTH} and {pair % CODE_LENGTH} "
                        f"share {counts[values == pair][0]} checks")
    if len(shared) > 4:
        failures.append(f"{len(shared)} bit pairs in more than one check")
    return failures


def load_table(path):
    """Read an offset table from a JSON file ([[[p, p], ...16], [...16]])."""
    with open(path) as handle:
        table = json.load(handle)
    return tuple(tuple(tuple(int(x) for x in pair) for pair in row) for row in table)


POSITIONS = check_positions()
assert not check_table(), "offset table: " + "; ".join(check_table())


def syndrome(bits):
    """Syndrome (1022 bits) of a hard-decision word of 8176 bits."""
    return np.bitwise_xor.reduce(np.asarray(bits, dtype=np.uint8)[POSITIONS], axis=1)


# =============================================================================
# Encoder
# =============================================================================

class Encoder:
    """Systematic encoder from a reduced echelon form of the check matrix."""

    def __init__(self, positions=POSITIONS):
        basis = {}
        for row in positions:
            word = 0
            for bit in row:
                word |= 1 << int(bit)
            while word:
                top = word.bit_length() - 1
                if top in basis:
                    word ^= basis[top]
                else:
                    basis[top] = word
                    break

        # full reduction, pivots ascending
        pivots = sorted(basis)
        for index, pivot in enumerate(pivots):
            word = basis[pivot]
            for lower in pivots[:index]:
                if (word >> lower) & 1:
                    word ^= basis[lower]
            basis[pivot] = word

        self.rank = len(pivots)
        self.rows = [(pivot, basis[pivot]) for pivot in pivots]
        pivot_mask = 0
        for pivot in pivots:
            pivot_mask |= 1 << pivot
        self.free_mask = ((1 << CODE_LENGTH) - 1) ^ pivot_mask

    def encode(self, seed):
        """Codeword (uint8 array of 8176 bits) with random information bits."""
        rng = random.Random(seed)
        word = rng.getrandbits(CODE_LENGTH) & self.free_mask
        for pivot, row in self.rows:
            if (row & word).bit_count() & 1:
                word |= 1 << pivot
        data = word.to_bytes(CODE_LENGTH // 8, "little")
        bits = np.unpackbits(np.frombuffer(data, dtype=np.uint8), bitorder="little")
        return bits.astype(np.uint8)


_ENCODER = None


def encoder():
    """Shared encoder instance, built on first use."""
    global _ENCODER
    if _ENCODER is None:
        _ENCODER = Encoder()
    return _ENCODER


# =============================================================================
# Stream and quantization
# =============================================================================

def channel_llr(codeword, amplitude, sigma, seed):
    """6-bit LLR per codeword bit: BPSK, AWGN, scaled by amplitude, rounded.

    A noise-free bit maps to +amplitude (bit 0) or -amplitude (bit 1);
    amplitude FULL_SCALE gives +31 and -32. Noise is drawn per codeword bit,
    so every offset of the same codeword sees the same noise.
    """
    rng = random.Random(seed)
    llr = np.zeros(CODE_LENGTH, dtype=np.int64)
    for j in range(CODE_LENGTH):
        symbol = -1.0 if codeword[j] else 1.0
        noise = rng.gauss(0.0, sigma) if sigma > 0 else 0.0
        llr[j] = math.floor(amplitude * (symbol + noise) + 0.5)
    return np.clip(llr, -32, 31)


def stream_llr(codeword_llr, offset):
    """Stream LLRs (8176 positions): position x carries bit (x - t) mod 8176."""
    return np.roll(np.asarray(codeword_llr, dtype=np.int64), offset)


def stream_beats(llr):
    """Pack stream LLRs into 2044 beats of 24 bits, lane 0 in bits 5:0."""
    lanes = (np.asarray(llr, dtype=np.int64) & 0x3F).reshape(PERIOD_BEATS, LANES_PER_BEAT)
    beats = lanes[:, 0] | (lanes[:, 1] << 6) | (lanes[:, 2] << 12) | (lanes[:, 3] << 18)
    return [int(beat) for beat in beats]


def beats_llr(beats):
    """Unpack 24-bit beats into signed 6-bit LLRs, lane order."""
    words = np.asarray(beats, dtype=np.int64)
    lanes = np.stack([(words >> (6 * lane)) & 0x3F for lane in range(4)], axis=1)
    lanes = np.where(lanes >= 32, lanes - 64, lanes)
    return lanes.reshape(-1)


def quantize4(llr):
    """4-bit snapshot LLR: clamp(v >>> 1, -7, +7)."""
    return np.clip(np.right_shift(np.asarray(llr, dtype=np.int64), 1), -7, 7)


def snapshot(llr):
    """Snapshot (16352 q4 values) taken from a periodic stream of 8176 LLRs."""
    return np.tile(quantize4(llr), 2).astype(np.int8)


def snapshot_words(snapshot_q4):
    """Snapshot as 2044 window words: LLR 8w + i in bits [4i+3:4i] of word w.

    Word w is stored in bank w mod 4 at address w div 4.
    """
    nibbles = (np.asarray(snapshot_q4, dtype=np.int64) & 0xF).reshape(-1, 8)
    return [sum(int(nibble) << (4 * lane) for lane, nibble in enumerate(row)) for row in nibbles]


def posterior_words(posterior):
    """Confirmation window: posterior j in byte j mod 4 of word j div 4."""
    octets = (np.asarray(posterior, dtype=np.int64) & 0xFF).reshape(-1, 4)
    return [sum(int(octet) << (8 * lane) for lane, octet in enumerate(row)) for row in octets]


def score_location(offset):
    """(score bank, address, low bit) of the score of an offset."""
    slot = offset % 16
    return slot // 2, offset // 16, 16 * (slot % 2)


def message_location(r, i):
    """(address, low bit in the 96-bit word) of the message of check (r, i).

    Bank k holds bits [32k+31:32k] of the word.
    """
    return 256 * r + i // 2, 48 * (i % 2)


# =============================================================================
# Sweep
# =============================================================================

def offset_sums(snapshot_q4, offsets, chunk=256):
    """Pass sums (sum over the 1022 checks of +-min) for the given offsets.

    Offsets must be below 8176. The snapshot positions are t + 511 b +
    ((p + i) mod 511), the same positions the array reads.
    """
    offsets = np.asarray(offsets, dtype=np.int64)
    flat = POSITIONS.ravel()
    sums = np.zeros(len(offsets), dtype=np.int64)
    for start in range(0, len(offsets), chunk):
        part = offsets[start:start + chunk]
        values = snapshot_q4[part[:, None] + flat[None, :]]
        values = values.reshape(len(part), CHECKS, TERMS)
        parity = np.count_nonzero(values < 0, axis=2) & 1
        minimum = np.abs(values).min(axis=2).astype(np.int64)
        sums[start:start + chunk] = np.where(parity == 1, -minimum, minimum).sum(axis=1)
    return sums


def pass_offsets(candidates, pass_index):
    """Offsets t0 .. t0 + K - 1 of a pass and their validity (t < 8176)."""
    offsets = candidates * pass_index + np.arange(candidates)
    return offsets, offsets < CODE_LENGTH


def pass_sums(snapshot_q4, candidates, pass_index):
    """Pass sums of one pass: (offsets, sums, valid); invalid offsets sum to 0."""
    offsets, valid = pass_offsets(candidates, pass_index)
    sums = np.zeros(candidates, dtype=np.int64)
    sums[valid] = offset_sums(snapshot_q4, offsets[valid])
    return offsets, sums, valid


def term_shift(r, g, b, e):
    """Circulant shift s = (p[r][b][e] + 32 g) mod 511 of a term."""
    return (OFFSETS[r][b][e] + 32 * g) % CIRCULANT


def pass_sums_lanes(snapshot_q4, candidates, pass_index):
    """Pass sums of one pass built lane by lane (run and head elements).

    Slow reference for offset_sums; offsets >= 8176 return 0.
    """
    t0 = candidates * pass_index
    lane = np.arange(LANES)[:, None]
    candidate = np.arange(candidates)[None, :]
    enabled_all = np.ones((LANES, 1), dtype=bool)
    totals = np.zeros(candidates, dtype=np.int64)
    for group in range(GROUPS):
        r, g = divmod(group, 16)
        parity = np.zeros((LANES, candidates), dtype=np.int64)
        minimum = np.zeros((LANES, candidates), dtype=np.int64)
        for term in range(TERMS):
            b, e = divmod(term, 2)
            s = term_shift(r, g, b, e)
            width = CIRCULANT - s
            start = t0 + CIRCULANT * b + s
            run = start + lane + candidate
            head = t0 + CIRCULANT * b + lane - width + candidate
            position = np.where(lane < width, run, head)
            position = np.minimum(position, SNAPSHOT_LENGTH - 1)
            value = snapshot_q4[position].astype(np.int64)
            sign = (value < 0).astype(np.int64)
            magnitude = np.abs(value)
            if term == 0:
                parity, minimum = sign, magnitude
            else:
                parity ^= sign
                minimum = np.minimum(minimum, magnitude)
        enabled = enabled_all.copy()
        if g == 15:
            enabled[31] = False
        lane_value = np.where(parity == 1, -minimum, minimum) * enabled
        totals += lane_value.sum(axis=0)
    _, valid = pass_offsets(candidates, pass_index)
    return np.where(valid, totals, 0)


def sat16(value):
    """Saturate to the signed 16-bit range."""
    return np.clip(value, SCORE_MIN, SCORE_MAX)


class ScoreMemory:
    """Score banks: one signed 16-bit score per offset (None until written)."""

    def __init__(self):
        self.score = np.zeros(CODE_LENGTH, dtype=np.int64)
        self.written = np.zeros(CODE_LENGTH, dtype=bool)

    def probe(self, offset):
        """PROBE_DATA[15:0] value of an offset, or None if never written."""
        if not self.written[offset]:
            return None
        return int(self.score[offset])


def sweep(snapshots, candidates, pass_first, pass_last, memory=None):
    """Score every valid offset of passes pass_first..pass_last over snapshots.

    snapshots is a list of q4 snapshot arrays (one per snapshot). Returns a
    dict with best_offset, best_score, the per-snapshot pass sums, the final
    scores of the range, whether sat16 ever clipped, and the memory.
    """
    if memory is None:
        memory = ScoreMemory()
    first = candidates * pass_first
    last = min(candidates * (pass_last + 1), CODE_LENGTH)
    offsets = np.arange(first, last)
    sums_per_snapshot = []
    clipped = False
    for index, snap in enumerate(snapshots):
        sums = offset_sums(snap, offsets)
        sums_per_snapshot.append(sums)
        if index == 0:
            total = sums
        else:
            total = memory.score[offsets] + sums
            clipped |= bool(np.any((total < SCORE_MIN) | (total > SCORE_MAX)))
        memory.score[offsets] = sat16(total)
        memory.written[offsets] = True

    # best offset, strict compare in offset order
    best_score = SCORE_MIN
    best_offset = first
    for offset in offsets:
        if memory.score[offset] > best_score:
            best_score = int(memory.score[offset])
            best_offset = int(offset)

    return {
        "offsets": offsets,
        "sums": sums_per_snapshot,
        "scores": memory.score[offsets].copy(),
        "best_offset": best_offset,
        "best_score": best_score,
        "clipped": clipped,
        "memory": memory,
    }


# =============================================================================
# Head buffer fill schedule
# =============================================================================

def _term_bases():
    """Run start a - t0 = 511 b + s of the 1024 terms of a pass, in cycle order."""
    bases = np.zeros(PASS_LENGTH, dtype=np.int64)
    for group in range(GROUPS):
        r, g = divmod(group, 16)
        for term in range(TERMS):
            b, e = divmod(term, 2)
            bases[group * TERMS + term] = CIRCULANT * b + term_shift(r, g, b, e)
    return bases


TERM_BASES = _term_bases()


def free_port1_banks(candidates, pass_index):
    """Boolean (1024, 4): bank has a free port 1 in that cycle of the pass."""
    start = candidates * pass_index + TERM_BASES
    first_word = start // 8
    words = -(-((start % 8) + 31 + candidates) // 8)
    free = np.zeros((PASS_LENGTH, WINDOW_BANKS), dtype=bool)
    for index in range(8):
        unused = index >= words
        bank = (first_word + index) % WINDOW_BANKS
        free[np.arange(PASS_LENGTH), bank] |= unused
    return free


def fill_words(candidates, pass_index):
    """Pending fill list of a pass: snapshot words, columns ascending."""
    pending = []
    for b in range(BLOCK_COLUMNS):
        base = candidates * pass_index + CIRCULANT * b
        first = (base + 30 + candidates) // 8
        last = (base + 29 + 2 * candidates) // 8
        pending.extend(range(first, last + 1))
    return pending


def preload_bank_load(candidates, pass_index):
    """Largest number of words one bank serves in a column's preload."""
    worst = 0
    for b in range(BLOCK_COLUMNS):
        base = candidates * pass_index + CIRCULANT * b
        words = range(base // 8, (base + 29 + 2 * candidates) // 8 + 1)
        load = np.bincount([word % WINDOW_BANKS for word in words], minlength=WINDOW_BANKS)
        worst = max(worst, int(load.max()))
    return worst


def fill_pass(candidates, pass_index):
    """Simulate the fill engine over one pass, cycle by cycle.

    Returns (late words, slack cycles, free cycles, free slots, pending
    words). Slack is the number of pass cycles left after the cycle of the
    last fill read (negative when late). Free cycles have at least one free
    port 1; free slots count every free bank and cycle.
    """
    free = free_port1_banks(candidates, pass_index)
    pending = fill_words(candidates, pass_index)
    total = len(pending)
    free_cycles = int(np.count_nonzero(free.any(axis=1)))
    free_slots = int(np.count_nonzero(free))
    last_issue = -1
    for cycle in range(PASS_LENGTH):
        if not pending:
            break
        row = free[cycle]
        for position, word in enumerate(pending):
            if row[word % WINDOW_BANKS]:
                del pending[position]
                last_issue = cycle
                break
    late = len(pending)
    slack = PASS_LENGTH - 1 - last_issue if not late else -late
    return late, slack, free_cycles, free_slots, total


def fill_schedule(candidates):
    """Fill check over every pass of a full sweep at K candidates.

    Every pass is simulated with its full pending list, which covers every
    pass range start (the first pass after the preload has less to fill).
    """
    cache = {}
    late_total = 0
    slack_min = PASS_LENGTH
    free_min = PASS_LENGTH
    slots_min = WINDOW_BANKS * PASS_LENGTH
    pending_max = 0
    preload_max = 0
    for pass_index in range(pass_count(candidates)):
        # the schedule depends on t0 mod 32 only
        key = (candidates * pass_index) % 32
        if key not in cache:
            cache[key] = fill_pass(candidates, pass_index) + (
                preload_bank_load(candidates, pass_index),)
        late, slack, free_cycles, free_slots, total, preload = cache[key]
        late_total += late
        slack_min = min(slack_min, slack)
        free_min = min(free_min, free_cycles)
        slots_min = min(slots_min, free_slots)
        pending_max = max(pending_max, total)
        preload_max = max(preload_max, preload)
    return {
        "candidates": candidates,
        "passes": pass_count(candidates),
        "late": late_total,
        "slack": slack_min,
        "free_cycles": free_min,
        "free_slots": slots_min,
        "pending": pending_max,
        "preload_words": preload_max,
    }


# =============================================================================
# Confirmation
# =============================================================================

def _group_layout():
    """Posterior positions (32 lanes x 32 terms), check index, lane enable per group."""
    layout = []
    lane = np.arange(LANES)
    for group in range(GROUPS):
        r, g = divmod(group, 16)
        positions = np.zeros((LANES, TERMS), dtype=np.int64)
        for term in range(TERMS):
            b, e = divmod(term, 2)
            s = term_shift(r, g, b, e)
            positions[:, term] = CIRCULANT * b + (s + lane) % CIRCULANT
        enabled = lane < (31 if g == 15 else 32)
        checks = r * CIRCULANT + 32 * g + lane
        layout.append((positions[enabled], checks[enabled]))
    return layout


GROUP_LAYOUT = _group_layout()
HEADS = CIRCULANT * np.arange(BLOCK_COLUMNS)
TAILS = HEADS + CIRCULANT - 1


def sat8(value):
    """Saturate to the signed 8-bit range."""
    return np.clip(value, -128, 127)


class Messages:
    """Check messages: signs, idx, min1, min2 per check."""

    def __init__(self):
        self.signs = np.zeros((CHECKS, TERMS), dtype=bool)
        self.index = np.zeros(CHECKS, dtype=np.int64)
        self.min1 = np.full(CHECKS, 31, dtype=np.int64)
        self.min2 = np.full(CHECKS, 31, dtype=np.int64)

    def word(self, check):
        """48-bit stored form: signs, idx, min1, min2, spare 0."""
        signs = sum(int(bit) << term for term, bit in enumerate(self.signs[check]))
        return (signs | (int(self.index[check]) << 32) | (int(self.min1[check]) << 37)
                | (int(self.min2[check]) << 42))


def message_values(signs, index, min1, min2):
    """R(M, j) for every term of a set of checks, shape (n, 32)."""
    parity = np.bitwise_xor.reduce(signs, axis=1)
    negative = signs ^ parity[:, None]
    chosen = np.where(np.arange(TERMS)[None, :] == index[:, None], min2[:, None], min1[:, None])
    magnitude = (3 * chosen) >> 2
    return np.where(negative, -magnitude, magnitude)


def check_update(q_values):
    """Read-phase result of checks from Q, shape (n, 32): signs, idx, min1, min2."""
    signs = q_values < 0
    magnitude = np.minimum(np.abs(q_values), 31)
    index = np.argmin(magnitude, axis=1)
    rows = np.arange(len(q_values))
    min1 = magnitude[rows, index]
    others = magnitude.copy()
    others[rows, index] = 31
    min2 = others.min(axis=1)
    return signs, index, min1, min2


def check_update_serial(q_row):
    """Term-serial read phase of one check (reference for check_update)."""
    min1, min2, index = 31, 31, 0
    signs = []
    for term, q in enumerate(q_row):
        q = int(q)
        signs.append(q < 0)
        magnitude = min(abs(q), 31)
        if magnitude < min1:
            min2, min1, index = min1, magnitude, term
        elif magnitude < min2:
            min2 = magnitude
    return signs, index, min1, min2


def iterate(posterior, messages, first):
    """One layered iteration in place; returns the number of unsatisfied checks."""
    unsatisfied = 0
    for positions, checks in GROUP_LAYOUT:
        values = posterior[positions]
        unsatisfied += int(np.count_nonzero(np.bitwise_xor.reduce(values < 0, axis=1)))
        if first:
            old = np.zeros_like(values)
        else:
            old = message_values(messages.signs[checks], messages.index[checks],
                                 messages.min1[checks], messages.min2[checks])
        q_values = sat8(values - old)
        signs, index, min1, min2 = check_update(q_values)
        messages.signs[checks] = signs
        messages.index[checks] = index
        messages.min1[checks] = min1
        messages.min2[checks] = min2
        posterior[positions] = sat8(q_values + message_values(signs, index, min1, min2))
    return unsatisfied


def iterate_serial(posterior, messages, first):
    """Lane- and term-serial form of iterate (slow reference)."""
    unsatisfied = 0
    for group in range(GROUPS):
        r, g = divmod(group, 16)
        lanes = range(31 if g == 15 else 32)
        old = {}
        fresh = {}

        # read phase
        for c in lanes:
            check = r * CIRCULANT + 32 * g + c
            stored = (messages.signs[check].copy(), int(messages.index[check]),
                      int(messages.min1[check]), int(messages.min2[check]))
            q_row = []
            parity = 0
            for term in range(TERMS):
                b, e = divmod(term, 2)
                position = CIRCULANT * b + (term_shift(r, g, b, e) + c) % CIRCULANT
                value = int(posterior[position])
                parity ^= int(value < 0)
                previous = 0 if first else _message_value(stored, term)
                q_row.append(max(-128, min(127, value - previous)))
            unsatisfied += parity
            old[c] = stored
            signs, index, min1, min2 = check_update_serial(q_row)
            fresh[c] = (np.array(signs), index, min1, min2)

        # write phase
        for c in lanes:
            check = r * CIRCULANT + 32 * g + c
            signs, index, min1, min2 = fresh[c]
            messages.signs[check] = signs
            messages.index[check] = index
            messages.min1[check] = min1
            messages.min2[check] = min2
            for term in range(TERMS):
                b, e = divmod(term, 2)
                position = CIRCULANT * b + (term_shift(r, g, b, e) + c) % CIRCULANT
                previous = 0 if first else _message_value(old[c], term)
                q = max(-128, min(127, int(posterior[position]) - previous))
                posterior[position] = max(-128, min(127, q + _message_value(fresh[c], term)))
    return unsatisfied


def _message_value(message, term):
    signs, index, min1, min2 = message
    negative = (int(np.count_nonzero(signs)) & 1) ^ int(signs[term])
    magnitude = (3 * (min2 if term == index else min1)) >> 2
    return -magnitude if negative else magnitude


def confirm(load_llr, iterations):
    """One confirmation try on the 8176 loaded LLRs (P[j] = LLR at t + j).

    Returns a dict: success, iterations (ITERATIONS status), final_pass (the
    read-only pass ran), unsatisfied (per iteration, read phases), posterior.
    """
    posterior = np.asarray(load_llr, dtype=np.int64).copy()
    messages = Messages()
    history = []
    for count in range(1, iterations + 1):
        unsatisfied = iterate(posterior, messages, first=(count == 1))
        history.append(unsatisfied)
        if unsatisfied == 0:
            return {"success": True, "iterations": count, "final_pass": False,
                    "unsatisfied": history, "posterior": posterior}
    final = int(np.count_nonzero(syndrome(posterior < 0)))
    history.append(final)
    return {"success": final == 0, "iterations": iterations, "final_pass": True,
            "unsatisfied": history, "posterior": posterior}


def edge_check(posterior, load_llr):
    """Edge check: (dh, dt, verdict) with verdict lock, early, late or fail."""
    received = np.asarray(load_llr) < 0
    decoded = np.asarray(posterior) < 0
    dh = int(np.count_nonzero(decoded[HEADS] != received[HEADS]))
    dt = int(np.count_nonzero(decoded[TAILS] != received[TAILS]))
    if dh >= 4 and dt >= 4:
        verdict = "fail"
    elif dh >= 4:
        verdict = "early"
    elif dt >= 4:
        verdict = "late"
    else:
        verdict = "lock"
    return dh, dt, verdict


def load_window(stream, offset):
    """Loaded LLRs: P[j] = LLR at stream position t + j."""
    return np.roll(np.asarray(stream, dtype=np.int64), -offset)


# =============================================================================
# Acquisition
# =============================================================================

def acquire(candidates, config, capture_streams, load_streams, memory=None):
    """One acquisition from snapshot 0 to LOCK or ACQ_FAIL.

    config holds pass_first, pass_last, snapshots, confirm_iterations and
    confirm_tries. capture_streams[n] is the stream (8176 LLRs) seen by
    snapshot n, load_streams[n] the stream seen by the n-th load; the last
    entry of either list repeats. Returns a dict with the sweep, every try
    (offset, success, iterations, dh, dt, verdict) and the outcome.
    """
    snapshots = []
    for index in range(config["snapshots"]):
        stream = capture_streams[min(index, len(capture_streams) - 1)]
        snapshots.append(snapshot(stream))
    result = sweep(snapshots, candidates, config["pass_first"], config["pass_last"], memory)

    offset = result["best_offset"]
    tries_used = 0
    edge = 0
    loads = 0
    tries = []
    outcome = None
    while outcome is None:
        stream = load_streams[min(loads, len(load_streams) - 1)]
        loads += 1
        loaded = load_window(stream, offset)
        attempt = confirm(loaded, config["confirm_iterations"])
        record = {"offset": offset, "success": attempt["success"],
                  "iterations": attempt["iterations"], "dh": None, "dt": None,
                  "verdict": "fail", "unsatisfied": attempt["unsatisfied"],
                  "final_pass": attempt["final_pass"], "tries_used": tries_used}
        tries.append(record)
        if attempt["success"]:
            dh, dt, verdict = edge_check(attempt["posterior"], loaded)
            record.update(dh=dh, dt=dt, verdict=verdict)
            if verdict == "lock":
                outcome = "lock"
                continue
            if verdict in ("early", "late") and edge == 0:
                edge = 1
                offset = (offset + (1 if verdict == "early" else -1)) % CODE_LENGTH
                tries_used = 0
                continue
            record["verdict"] = "fail"
        tries_used += 1
        if tries_used >= config["confirm_tries"]:
            outcome = "acq_fail"

    return {"sweep": result, "tries": tries, "outcome": outcome, "offset": offset,
            "edge": edge, "tries_used": tries_used,
            "iterations": tries[-1]["iterations"]}


# =============================================================================
# Decoder port
# =============================================================================

def realign(previous, current, align):
    """Output beat from the previous and current input beats at alignment a."""
    return ((previous >> (6 * align)) | (current << (6 * (LANES_PER_BEAT - align)))) & 0xFFFFFF


def decoder_stream(beats, first_index, align, offset, locked=True):
    """Decoder port beats for consecutive valid input beats.

    beats[n] is the input beat with position counter first_index + n. The
    output produced by beats[n + 1] is (dec_llr, dec_start); dec_start marks
    the beat whose lane 0 is stream position offset, only when locked.
    """
    output = []
    for n in range(len(beats) - 1):
        word = realign(beats[n], beats[n + 1], align)
        lane0 = (LANES_PER_BEAT * (first_index + n) + align) % CODE_LENGTH
        output.append((word, bool(locked and lane0 == offset)))
    return output


def decoder_period(beats, offset):
    """One period of the locked decoder stream: line n is made from beats n and n + 1."""
    align = offset % LANES_PER_BEAT
    return [realign(beats[n], beats[(n + 1) % PERIOD_BEATS], align)
            for n in range(PERIOD_BEATS)]


# =============================================================================
# Self-checks
# =============================================================================

class Checker:
    """Collects named check results."""

    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, condition, detail=""):
        state = "PASS" if condition else "FAIL"
        print(f"{state}  {name}" + (f"  ({detail})" if detail else ""))
        if condition:
            self.passed += 1
        else:
            self.failed += 1
        return condition


def check_table_properties(checker, offsets):
    failures = check_table(offsets)
    for failure in failures:
        print(f"      {failure}")
    checker.expect("offset table: no 4-cycles, circulant distance in [32, 479]",
                   not failures, f"{len(failures)} findings")


def check_encoder(checker):
    coder = encoder()
    worst = 0
    for seed in range(4):
        worst = max(worst, int(syndrome(coder.encode(seed)).sum()))
    checker.expect("encoder: codewords satisfy every check", worst == 0,
                   f"rank {coder.rank}, information bits {CODE_LENGTH - coder.rank}")


def noisy_stream(seed, offset, sigma=0.4, amplitude=10):
    codeword = encoder().encode(seed)
    return codeword, stream_llr(channel_llr(codeword, amplitude, sigma, seed), offset)


def check_sweep(checker, candidates):
    _, stream = noisy_stream(1, 3000)
    snap = snapshot(stream)
    mismatches = 0
    last = pass_count(candidates) - 1
    for pass_index in (0, 1, 3000 // candidates, last):
        _, sums, valid = pass_sums(snap, candidates, pass_index)
        lanes = pass_sums_lanes(snap, candidates, pass_index)
        mismatches += int(np.count_nonzero(sums[valid] != lanes[valid]))
    checker.expect(f"sweep: lane-level and vectorized pass sums agree (K = {candidates})",
                   mismatches == 0, f"{mismatches} mismatches")


def check_confirmation(checker):
    rng = np.random.default_rng(5)
    q_values = rng.integers(-128, 128, size=(400, TERMS))
    q_values[:200] = rng.integers(-2, 3, size=(200, TERMS))
    q_values[200:220] = 127
    signs, index, min1, min2 = check_update(q_values)
    mismatches = 0
    for row in range(len(q_values)):
        serial = check_update_serial(q_values[row])
        if (list(signs[row]) != serial[0] or index[row] != serial[1]
                or min1[row] != serial[2] or min2[row] != serial[3]):
            mismatches += 1
    checker.expect("confirmation: vectorized and serial read phase agree", mismatches == 0,
                   f"{mismatches} of {len(q_values)} checks differ")

    _, stream = noisy_stream(2, 0, sigma=0.5)
    fast = np.asarray(stream, dtype=np.int64).copy()
    slow = fast.copy()
    fast_messages = Messages()
    slow_messages = Messages()
    agree = True
    for count in range(3):
        fast_count = iterate(fast, fast_messages, count == 0)
        slow_count = iterate_serial(slow, slow_messages, count == 0)
        agree &= fast_count == slow_count and bool(np.array_equal(fast, slow))
        agree &= all(fast_messages.word(check) == slow_messages.word(check)
                     for check in range(0, CHECKS, 7))
    checker.expect("confirmation: vectorized and serial iterations agree (3 iterations)", agree)

    codeword, stream = noisy_stream(3, 0, sigma=0.35)
    attempt = confirm(load_window(stream, 0), 8)
    decoded = (attempt["posterior"] < 0).astype(np.uint8)
    checker.expect("confirmation: moderate noise decodes to the codeword",
                   attempt["success"] and bool(np.array_equal(decoded, codeword)),
                   f"{attempt['iterations']} iterations")

    # early load: block heads carry the previous tail
    codeword, stream = noisy_stream(4, 100, sigma=0.3)
    loaded = load_window(stream, 99)
    attempt = confirm(loaded, 8)
    verdict = edge_check(attempt["posterior"], loaded) if attempt["success"] else None
    checker.expect("edge check: one LLR early is seen as early",
                   verdict is not None and verdict[2] == "early", f"{verdict}")
    loaded = load_window(stream, 101)
    attempt = confirm(loaded, 8)
    verdict = edge_check(attempt["posterior"], loaded) if attempt["success"] else None
    checker.expect("edge check: one LLR late is seen as late",
                   verdict is not None and verdict[2] == "late", f"{verdict}")


def check_fill(checker, candidates):
    report = fill_schedule(candidates)
    checker.expect(f"fill schedule: no late fill over a full sweep (K = {candidates})",
                   report["late"] == 0,
                   f"late {report['late']}, minimum slack {report['slack']} cycles, "
                   f"free cycles {report['free_cycles']}, free slots {report['free_slots']}, "
                   f"pending words {report['pending']}")
    checker.expect(f"preload: at most 4 words per bank and column (K = {candidates})",
                   report["preload_words"] <= 4, f"{report['preload_words']} words")


def check_full_scale(checker, candidates):
    offset = 1234
    codeword = encoder().encode(7)
    stream = stream_llr(channel_llr(codeword, FULL_SCALE, 0.0, 0), offset)
    checker.expect("full scale: noise-free stream is +31/-32",
                   set(np.unique(stream).tolist()) == {-32, 31})
    snap = snapshot(stream)
    result = sweep([snap] * 4, candidates, 0, pass_count(candidates) - 1)
    extreme = max(int(np.abs(sums).max()) for sums in result["sums"])
    peak = 4 * CHECKS * 7
    checker.expect("full scale: no score saturation at SNAPSHOTS = 4",
                   not result["clipped"] and extreme <= CHECKS * 7
                   and int(np.abs(result["scores"]).max()) <= peak,
                   f"largest pass sum {extreme}, best score {result['best_score']}")
    checker.expect("full scale: best offset is the true offset",
                   result["best_offset"] == offset and result["best_score"] == peak,
                   f"best {result['best_offset']}")


def check_decoder_port(checker):
    beats = [random.Random(9).getrandbits(24) for _ in range(8)]
    good = True
    for align in range(4):
        lanes = beats_llr(beats)
        output = decoder_stream(beats, 0, align, 0)
        for n, (word, start) in enumerate(output):
            expected = lanes[4 * n + align:4 * n + align + 4]
            good &= bool(np.array_equal(beats_llr([word]), expected))
            good &= start == (n == 0 and align == 0)
    checker.expect("decoder port: realignment takes lanes a..a+3", good)


def run_checks(candidates, offsets):
    checker = Checker()
    check_table_properties(checker, offsets)
    check_encoder(checker)
    check_sweep(checker, candidates)
    check_confirmation(checker)
    check_fill(checker, candidates)
    check_full_scale(checker, candidates)
    check_decoder_port(checker)
    print(f"{checker.passed} passed, {checker.failed} failed")
    return checker.failed == 0


def print_fill_table(first, last):
    """Fill schedule summary for K = first..last."""
    print(f"{'K':>3} {'passes':>6} {'late':>5} {'slack':>6} {'cycles':>6} {'slots':>5} "
          f"{'pending':>7} {'preload':>7}")
    worst_late = 0
    for candidates in range(first, last + 1):
        report = fill_schedule(candidates)
        worst_late = max(worst_late, report["late"])
        print(f"{candidates:>3} {report['passes']:>6} {report['late']:>5} {report['slack']:>6} "
              f"{report['free_cycles']:>6} {report['free_slots']:>5} {report['pending']:>7} "
              f"{report['preload_words']:>7}")
    return worst_late == 0



def rtl_candidates():
    """CANDIDATES as the top module's default sets it."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "fsync.sv")
    with open(path) as source:
        found = re.search(r"parameter\s+int\s+CANDIDATES\s*=\s*(\d+)", source.read())
    if not found:
        raise SystemExit("CANDIDATES not found in rtl/fsync.sv")
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description="Synchronizer reference model.")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="run every self-check")
    check.add_argument("--candidates", type=int, default=rtl_candidates())
    check.add_argument("--offset-table", help="JSON offset table to check instead of the built-in one")
    fill = commands.add_parser("fill", help="fill schedule table over a range of K")
    fill.add_argument("--first", type=int, default=MIN_CANDIDATES)
    fill.add_argument("--last", type=int, default=MAX_CANDIDATES)
    arguments = parser.parse_args()

    if arguments.command == "check":
        if not MIN_CANDIDATES <= arguments.candidates <= MAX_CANDIDATES:
            parser.error("candidates must be 4..24")
        offsets = load_table(arguments.offset_table) if arguments.offset_table else OFFSETS
        return 0 if run_checks(arguments.candidates, offsets) else 1
    return 0 if print_fill_table(arguments.first, arguments.last) else 1


if __name__ == "__main__":
    sys.exit(main())
