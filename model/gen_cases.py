#!/usr/bin/env python3
# =============================================================================
# gen_cases.py  Test vector generator for the testbench
# =============================================================================

import argparse
import re
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fsync_model as model  # noqa: E402

GENERATOR   = "model/gen_cases.py"
AMPLITUDE   = 10
MODERATE    = 0.40
MILD        = 0.35
HEAVY       = 0.52
LIMIT       = 0.50
GAP_PERCENT = 25
ATTEMPTS    = 200


# =============================================================================
# Case description
# =============================================================================

class Case:
    """One test case: codeword, variants, configuration and expected results."""

    def __init__(self, name, offset, pass_first, pass_last, snapshots=1,
                 iterations=8, tries=2, gaps=0):
        self.name = name
        self.offset = offset
        self.config = {"pass_first": pass_first, "pass_last": pass_last,
                       "snapshots": snapshots, "confirm_iterations": iterations,
                       "confirm_tries": tries}
        self.gaps = gaps
        self.variants = {}
        self.capture = []
        self.loads = []
        self.locked_variant = None
        self.channel = []
        self.result = None

    def streams(self, names):
        return [model.stream_llr(self.variants[name], self.offset) for name in names]

    def run(self, candidates):
        self.result = model.acquire(candidates, self.config, self.streams(self.capture),
                                    self.streams(self.loads))
        return self.result


def pass_range(candidates, offset, before, after):
    """Passes around the pass of an offset, clipped to 0 .. NPASS-1."""
    last_pass = model.pass_count(candidates) - 1
    centre = offset // candidates
    first = max(0, centre - before)
    last = min(last_pass, centre + after)
    return first, last


def search(build, accept, label):
    """Try attempts 0, 1, ... until accept(case) holds; fail loudly otherwise."""
    for attempt in range(ATTEMPTS):
        case = build(attempt)
        if accept(case):
            case.channel.append(f"seed search attempt {attempt}")
            return case
    raise SystemExit(f"gen_cases: no seed found for case {label}")


def locks_clean(case, offset):
    """Lock at the offset, best there, no failed try, no edge correction."""
    result = case.result
    return (result["outcome"] == "lock" and result["offset"] == offset
            and result["sweep"]["best_offset"] == offset and result["edge"] == 0
            and len(result["tries"]) == 1)


def noisy_variant(case, name, codeword, sigma, seed, amplitude=AMPLITUDE):
    case.variants[name] = model.channel_llr(codeword, amplitude, sigma, seed)
    case.channel.append(f"variant {name}: amplitude {amplitude}, sigma {sigma:.2f}, "
                        f"codeword seed {case.codeword_seed}, noise seed {seed}")


# =============================================================================
# Cases
# =============================================================================

def simple_case(candidates, name, index, offset, first, last, sigma, **options):
    """A case with one variant that must lock cleanly at its offset."""

    def build(attempt):
        case = Case(name, offset, first, last, **options)
        case.codeword_seed = 100 + index
        codeword = model.encoder().encode(case.codeword_seed)
        noisy_variant(case, "main", codeword, sigma, 1000 * index + attempt)
        case.capture = case.loads = ["main"]
        case.locked_variant = "main"
        case.run(candidates)
        return case

    return search(build, lambda case: locks_clean(case, offset), name)


def workload(candidates, index):
    offset = 5000
    last_pass = model.pass_count(candidates) - 1
    first = max(0, min(offset // candidates - 8, last_pass - 15))
    last = min(last_pass, first + 15)
    return simple_case(candidates, "workload", index, offset, first, last, MODERATE,
                       snapshots=2, gaps=1)


def first_pass(candidates, index):
    return simple_case(candidates, "first_pass", index, 3, 0, 1, MODERATE)


def first_pass_zero(candidates, index):
    return simple_case(candidates, "first_pass_zero", index, 0, 0, 1, MODERATE)


def gaps(candidates, index, residue):
    offset = 1001 * residue
    first, last = pass_range(candidates, offset, 1, 1)
    return simple_case(candidates, f"gaps_{residue}", index, offset, first, last,
                       MODERATE, gaps=1)


def scores(candidates, index):
    offset = 2 * candidates + 5
    return simple_case(candidates, "scores", index, offset, 0, 3, MODERATE, snapshots=2)


def last_pass(candidates, index):
    """True offset outside the last pass, so the one try fails: ACQ_FAIL."""
    offset = 3
    last = model.pass_count(candidates) - 1

    def build(attempt):
        case = Case("last_pass", offset, last, last, iterations=2, tries=1)
        case.codeword_seed = 100 + index
        codeword = model.encoder().encode(case.codeword_seed)
        noisy_variant(case, "main", codeword, MODERATE, 1000 * index + attempt)
        case.capture = case.loads = ["main"]
        case.run(candidates)
        return case

    def accept(case):
        result = case.result
        return (result["outcome"] == "acq_fail" and len(result["tries"]) == 1
                and not result["tries"][0]["success"])

    return search(build, accept, "last_pass")


def retry(candidates, index):
    """Variant bad fails the first try, variant clean locks on the second."""
    offset = 6003
    first, last = pass_range(candidates, offset, 1, 1)

    def build(attempt):
        case = Case("retry", offset, first, last, iterations=4, tries=2)
        case.codeword_seed = 100 + index
        codeword = model.encoder().encode(case.codeword_seed)
        noisy_variant(case, "bad", codeword, HEAVY, 1000 * index + attempt)
        noisy_variant(case, "clean", codeword, MILD, 1000 * index + 500 + attempt)

        # The realignment register can still hold a bad beat when the clean
        # variant resumes, so both variants carry the same first four LLRs.
        case.variants["clean"][:4] = case.variants["bad"][:4]
        case.capture = ["bad"]
        case.loads = ["bad", "clean"]
        case.locked_variant = "clean"
        case.run(candidates)
        return case

    def accept(case):
        result = case.result
        tries = result["tries"]
        if not (result["outcome"] == "lock" and result["offset"] == offset
                and result["sweep"]["best_offset"] == offset and result["edge"] == 0
                and len(tries) == 2 and not tries[0]["success"]):
            return False

        # bad stays bad even with the largest iteration count
        loaded = model.load_window(case.streams(["bad"])[0], offset)
        return not model.confirm(loaded, 8)["success"]

    return search(build, accept, "retry")


def iter8(candidates, index):
    """Decoding converges during iteration 8, seen only by the final pass."""
    offset = 7000
    first, last = pass_range(candidates, offset, 0, 0)

    def build(attempt):
        case = Case("iter8", offset, first, last, iterations=8)
        case.codeword_seed = 100 + index
        case.codeword = model.encoder().encode(case.codeword_seed)
        noisy_variant(case, "main", case.codeword, LIMIT, 1000 * index + attempt)
        case.capture = case.loads = ["main"]
        case.locked_variant = "main"
        case.run(candidates)
        return case

    def accept(case):
        if not locks_clean(case, offset):
            return False
        attempt = case.result["tries"][0]
        if not (attempt["iterations"] == 8 and min(attempt["unsatisfied"][:8]) > 0):
            return False
        loaded = model.load_window(case.streams(["main"])[0], offset)
        shorter = model.confirm(loaded, 7)
        full = model.confirm(loaded, 8)
        decoded = (full["posterior"] < 0).astype(int)
        return not shorter["success"] and bool((decoded == case.codeword).all())

    return search(build, accept, "iter8")


def iter1(candidates, index):
    """Noise-free stream with one weak wrong sign, one iteration."""
    offset = 4000
    first, last = pass_range(candidates, offset, 0, 0)

    def build(attempt):
        case = Case("iter1", offset, first, last, iterations=1)
        case.codeword_seed = 100 + index
        codeword = model.encoder().encode(case.codeword_seed)
        llr = model.channel_llr(codeword, AMPLITUDE, 0.0, 0)
        weak = 1234 + 97 * attempt
        llr[weak] = 1 if codeword[weak] else -1
        case.variants["main"] = llr
        case.channel.append(f"variant main: amplitude {AMPLITUDE}, noise-free, codeword seed "
                            f"{case.codeword_seed}, bit {weak} weak wrong sign "
                            f"({int(llr[weak])})")
        case.capture = case.loads = ["main"]
        case.locked_variant = "main"
        case.run(candidates)
        return case

    def accept(case):
        attempt = case.result["tries"][0]
        return (locks_clean(case, offset) and attempt["iterations"] == 1
                and attempt["final_pass"] and attempt["unsatisfied"][0] > 0)

    return search(build, accept, "iter1")


def full_scale(candidates, index):
    """Noise-free full-scale stream, four snapshots, no score clipping."""
    offset = 1234
    first, last = pass_range(candidates, offset, 1, 1)

    def build(attempt):
        case = Case("full_scale", offset, first, last, snapshots=4)
        case.codeword_seed = 100 + index + attempt
        codeword = model.encoder().encode(case.codeword_seed)
        case.variants["main"] = model.channel_llr(codeword, model.FULL_SCALE, 0.0, 0)
        case.channel.append(f"variant main: full scale (+31/-32), noise-free, codeword seed "
                            f"{case.codeword_seed}")
        case.capture = case.loads = ["main"]
        case.locked_variant = "main"
        case.run(candidates)
        return case

    def accept(case):
        sweep = case.result["sweep"]
        return (locks_clean(case, offset) and not sweep["clipped"]
                and sweep["best_score"] == 4 * model.CHECKS * 7)

    return search(build, accept, "full_scale")


def edge(candidates, index, direction):
    """Best offset one LLR off the true one, corrected by the edge check."""
    last_pass = model.pass_count(candidates) - 1
    if direction == "early":
        name = "edge_early"
        pass_index = 2500 // candidates
        offset = candidates * (pass_index + 1)
        first, last = max(0, pass_index - 1), pass_index
        best = offset - 1
    else:
        name = "edge_late"
        pass_index = 6500 // candidates
        offset = candidates * pass_index - 1
        first, last = pass_index, min(last_pass, pass_index + 1)
        best = offset + 1

    def build(attempt):
        case = Case(name, offset, first, last)
        case.codeword_seed = 100 + 10 * index + attempt
        codeword = model.encoder().encode(case.codeword_seed)
        noisy_variant(case, "main", codeword, MILD, 1000 * index + attempt)
        case.capture = case.loads = ["main"]
        case.locked_variant = "main"
        case.run(candidates)
        return case

    def accept(case):
        result = case.result
        tries = result["tries"]
        return (result["outcome"] == "lock" and result["offset"] == offset
                and result["sweep"]["best_offset"] == best and result["edge"] == 1
                and len(tries) == 2 and tries[0]["verdict"] == direction)

    return search(build, accept, name)


def all_cases(candidates):
    """Every case of the list, in a fixed order."""
    builders = [
        lambda k, i: workload(k, i),
        lambda k, i: first_pass(k, i),
        lambda k, i: first_pass_zero(k, i),
        lambda k, i: last_pass(k, i),
        lambda k, i: gaps(k, i, 1),
        lambda k, i: gaps(k, i, 2),
        lambda k, i: gaps(k, i, 3),
        lambda k, i: retry(k, i),
        lambda k, i: iter8(k, i),
        lambda k, i: iter1(k, i),
        lambda k, i: full_scale(k, i),
        lambda k, i: scores(k, i),
        lambda k, i: edge(k, i, "early"),
        lambda k, i: edge(k, i, "late"),
    ]
    return [builder(candidates, index + 1) for index, builder in enumerate(builders)]


# =============================================================================
# Expected values
# =============================================================================

def expectations(case, candidates, fill):
    """Key and value pairs of a case's expect file."""
    result = case.result
    sweep = result["sweep"]
    tries = result["tries"]
    locked = result["outcome"] == "lock"
    failed = [attempt for attempt in tries if attempt["verdict"] == "fail"]
    corrected = [attempt for attempt in tries if attempt["verdict"] in ("early", "late")]
    lock_offset = result["offset"] if locked else -1

    values = [
        ("candidates", candidates),
        ("true_offset", case.offset),
        ("pass_first", case.config["pass_first"]),
        ("pass_last", case.config["pass_last"]),
        ("snapshots", case.config["snapshots"]),
        ("confirm_iterations", case.config["confirm_iterations"]),
        ("confirm_tries", case.config["confirm_tries"]),
        ("best_offset", sweep["best_offset"]),
        ("best_score", sweep["best_score"]),
        ("lock", int(locked)),
        ("acq_fail", int(result["outcome"] == "acq_fail")),
        ("lock_offset", lock_offset),
        ("iterations", result["iterations"]),
        ("failed_tries", result["tries_used"]),
        ("fail_iterations", failed[0]["iterations"] if failed else 0),
        ("edge", result["edge"]),
        ("edge_offset", corrected[0]["offset"] if corrected else -1),
        ("edge_iterations", corrected[0]["iterations"] if corrected else 0),
        ("align", lock_offset % 4 if locked else -1),
        ("dec_start_line", lock_offset // 4 if locked else -1),
        ("gaps", case.gaps),
        ("gap_percent", GAP_PERCENT if case.gaps else 0),
        ("pass_cycles", model.PASS_LENGTH if fill["late"] == 0 else -1),
        ("variants", len(case.variants)),
    ]
    if case.name == "scores":
        for offset, score in zip(sweep["offsets"], sweep["scores"]):
            if offset < 4 * candidates:
                values.append((f"score_{offset}", int(score)))
    return values


# =============================================================================
# Output files
# =============================================================================

def header(candidates, case, what):
    return f"// generated by {GENERATOR}: candidates {candidates}, case {case.name}, {what}"


def write_hex(path, title, words):
    with open(path, "w") as handle:
        handle.write(title + "\n")
        for word in words:
            handle.write(f"{word:06x}\n")


def stream_name(case, variant):
    return "stream.hex" if len(case.variants) == 1 else f"stream_{variant}.hex"


def decoder_name(case, variant):
    return "decoder.hex" if len(case.variants) == 1 else f"decoder_{variant}.hex"


def write_case(root, case, candidates, fill):
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        os.remove(os.path.join(folder, name))

    # stimulus per variant
    for variant, llr in case.variants.items():
        beats = model.stream_beats(model.stream_llr(llr, case.offset))
        write_hex(os.path.join(folder, stream_name(case, variant)),
                  header(candidates, case, f"variant {variant}, stream beats 0..2043"), beats)

    # decoder port after lock
    result = case.result
    if result["outcome"] == "lock":
        variant = case.locked_variant
        beats = model.stream_beats(model.stream_llr(case.variants[variant], case.offset))
        lines = model.decoder_period(beats, result["offset"])
        write_hex(os.path.join(folder, decoder_name(case, variant)),
                  header(candidates, case, f"variant {variant}, decoder beats at offset "
                         f"{result['offset']}"), lines)

    # expected values
    values = expectations(case, candidates, fill)
    width = max(len(key) for key, _ in values)
    with open(os.path.join(folder, "expect.txt"), "w") as handle:
        handle.write(header(candidates, case, "expected results") + "\n")
        for line in case.channel:
            handle.write(f"// {line}\n")
        for key, value in values:
            handle.write(f"{key:<{width}} = {value}\n")
    return values


# =============================================================================
# Datasheet
# =============================================================================

README = """\
.. generated by {generator}: candidates {candidates}

=====================
Synchronizer vectors
=====================

1 Vector set
============

Every file in this folder is generated by {generator} for {candidates}
candidates and must not be edited, but for the folder netlists, which holds
hand-written netlists for the layout checks. The generator uses fixed seeds,
so a rerun gives identical files. Each case has its own folder with a
stimulus stream per noise variant, the expected decoder stream when the case
locks, and a file of expected results.

2 Stream files
==============

A stream file holds one codeword period of the demodulator input. The first
line is a comment. It is followed by exactly 2044 lines of six hexadecimal
digits, one beat per line (``dmd_llr[23:0]``). The earliest LLR of a beat is
in bits [5:0] and has stream position 4n for line n. The first beat after
reset is line 0, and the stream repeats after line 2043, so the position
counter keeps the phase of the file. Stream position x carries bit
(x - t) mod 8176 of the case's codeword, where t is the true offset.

The files are named as follows.

============================ ==============================================
File                         Content
============================ ==============================================
``stream.hex``               stimulus of a case with one variant
``stream_<variant>.hex``     stimulus of one variant (retry case)
``decoder.hex``              expected ``dec_llr`` while locked
``decoder_<variant>.hex``    expected ``dec_llr`` for the locked variant
``expect.txt``               expected results
============================ ==============================================

3 Decoder files
===============

A decoder file has the format of a stream file. Line n is the output beat
formed from input beats n and n + 1 at the alignment a = t mod 4 of the
locked offset t. Lanes 0 to 3 - a come from lanes a to 3 of beat n, and lanes
4 - a to 3 from lanes 0 to a - 1 of beat n + 1. The line given by
``dec_start_line`` carries ``dec_start``.

4 Expected results
==================

An expect file holds one ``key = value`` line per result, with decimal values
that may be negative. Lines that begin with ``//`` are comments and name the
channel settings. The keys are listed below.

====================== ========================================================
Key                    Meaning
====================== ========================================================
``candidates``         number of candidates K of the files
``true_offset``        stream position of the codeword start
``pass_first``         PASS_FIRST to program
``pass_last``          PASS_LAST to program
``snapshots``          SNAPSHOTS to program
``confirm_iterations`` CONFIRM_ITERATIONS to program
``confirm_tries``      CONFIRM_TRIES to program
``best_offset``        BEST_OFFSET after the last snapshot
``best_score``         BEST_SCORE after the last snapshot (signed)
``lock``               1 when the case locks
``acq_fail``           1 when the case ends in ACQ_FAIL
``lock_offset``        LOCK_OFFSET, or -1 without lock
``iterations``         ITERATIONS of the locking try, or of the last failed try
``failed_tries``       TRIES at lock, or CONFIRM_TRIES at ACQ_FAIL
``fail_iterations``    ITERATIONS of a failed try, 0 when no try fails
``edge``               EDGE at lock
``edge_offset``        offset whose confirmation was corrected, or -1
``edge_iterations``    ITERATIONS of the corrected try, 0 without correction
``align``              lock offset mod 4, or -1 without lock
``dec_start_line``     decoder file line that carries ``dec_start``, or -1
``gaps``               1 when ``dmd_valid`` is dropped at random
``gap_percent``        share of cycles without a beat when ``gaps`` is 1
``pass_cycles``        PASS_CYCLES after the sweep
``variants``           number of noise variants
``score_<t>``          score of offset t after the last snapshot (scores case)
====================== ========================================================

5 Cases
=======

The cases are summarized below for K = {candidates}. A pass range of m to n
covers offsets Km to K(n + 1) - 1.

{table}

In the retry case, the bad variant is sent from reset until the first try has
failed, and the clean variant from then on. The variant is switched only
while ``dmd_valid`` is held low. The best offset and score are those of the
bad variant. In the edge cases the pass range holds the neighbour of the true
offset but not the true offset, and the edge check moves the lock to the true
offset.
"""


def case_table(summaries):
    """RST simple table of the cases."""
    columns = ["Case", "t", "Passes", "Best", "Score", "Outcome", "Iterations"]
    rows = []
    for name, values in summaries:
        value = dict(values)
        outcome = (f"lock {value['lock_offset']}" if value["lock"] else "ACQ_FAIL")
        if value["edge"]:
            outcome += ", edge"
        if value["failed_tries"] and value["lock"]:
            outcome += f", {value['failed_tries']} failed"
        rows.append([name, str(value["true_offset"]),
                     f"{value['pass_first']}..{value['pass_last']}",
                     str(value["best_offset"]), str(value["best_score"]), outcome,
                     str(value["iterations"])])
    widths = [max(len(row[index]) for row in rows + [columns]) for index in range(len(columns))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(columns, widths)), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()
              for row in rows]
    lines.append(rule)
    return "\n".join(lines)


# =============================================================================
# Main
# =============================================================================


def rtl_candidates():
    """CANDIDATES as the top module's default sets it."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "fsync.sv")
    with open(path) as source:
        found = re.search(r"parameter\s+int\s+CANDIDATES\s*=\s*(\d+)", source.read())
    if not found:
        raise SystemExit("CANDIDATES not found in rtl/fsync.sv")
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description="Generate the synchronizer test vectors.")
    parser.add_argument("--candidates", type=int, default=rtl_candidates())
    parser.add_argument("--output", default=None, help="folder (default tests/cases)")
    arguments = parser.parse_args()

    candidates = arguments.candidates
    if not model.MIN_CANDIDATES <= candidates <= model.MAX_CANDIDATES:
        parser.error("candidates must be 4..24")
    root = arguments.output or os.path.join(
        os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    os.makedirs(root, exist_ok=True)

    started = time.time()
    fill = model.fill_schedule(candidates)
    summaries = []
    for case in all_cases(candidates):
        values = write_case(root, case, candidates, fill)
        summaries.append((case.name, values))
        summary = dict(values)
        print(f"{case.name:16s} t {summary['true_offset']:5d}  best {summary['best_offset']:5d}"
              f" score {summary['best_score']:6d}  lock {summary['lock_offset']:5d}"
              f"  iterations {summary['iterations']}  failed {summary['failed_tries']}"
              f"  edge {summary['edge']}")

    with open(os.path.join(root, "README.rst"), "w") as handle:
        handle.write(README.format(generator=GENERATOR, candidates=candidates,
                                   table=case_table(summaries)))
    print(f"{len(summaries)} cases written to {root} in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
