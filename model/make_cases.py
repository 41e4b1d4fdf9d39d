"""Writes the test cases of tests/cases from the reference model."""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

import ime_model

ROOT = Path(__file__).resolve().parent.parent
MASK = (1 << 64) - 1

# A mismatched 16x16 block scores 256 x 72 = 18,432 at the true motion, above 2^14
MISMATCH = 72


# Hash the seeds by hand so that the cases never depend on a library's generator

def mix(*values):
    state = 0x243F6A8885A308D3
    for value in values:
        state = ((state ^ (value & MASK)) * 0x9E3779B97F4A7C15) & MASK
        state ^= state >> 29
        state = (state * 0xBF58476D1CE4E5B9) & MASK
        state ^= state >> 32
    return state


def noise(seed, number):
    y, x = np.mgrid[0:64, 0:64].astype(np.uint64)
    state = np.full((64, 64), mix(seed, number), dtype=np.uint64)
    state ^= (y << np.uint64(6)) | x
    state *= np.uint64(0x9E3779B97F4A7C15)
    state ^= state >> np.uint64(31)
    state *= np.uint64(0xBF58476D1CE4E5B9)
    state ^= state >> np.uint64(29)
    return (state % np.uint64(7)).astype(np.int64) - 3


def random_motion(seed, number, reach):
    tx = int(mix(seed, number, 1) % (2 * reach + 1)) - reach
    ty = int(mix(seed, number, 2) % (2 * reach + 1)) - reach
    return tx, ty


def read_cand_rows():
    package = (ROOT / "rtl" / "ime_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+CAND_ROWS\s*=\s*(\d+)\s*;", package)
    if match is None:
        raise SystemExit("make_cases: CAND_ROWS not found in rtl/ime_pkg.sv")
    return int(match.group(1))


# Command stream of one case

class Stream:

    def __init__(self, picture, seed, cand_rows):
        self.picture = picture
        self.seed = seed
        self.cand_rows = cand_rows
        self.words = []
        self.passes = []

    def config(self, lam):
        self.words.append(ime_model.config_header(lam))

    def flush(self):
        self.words.append(ime_model.flush_header())

    def add_pass(self, cx, cy, reference, motion, override=None, mismatched=(), moved=(), exact=False):
        # Scale the vertical motion with the candidate rows, since the coarse range spans 8 x CAND_ROWS decimated rows
        motion = (motion[0], motion[1] * self.cand_rows // 8)
        tx, ty = motion
        clean = self.picture.full(reference, 64 * cx + tx, 64 * cy + ty, 64, 64)

        # Copy each moved 16x16 block from its own motion, given in whole pixels
        for bx, by, (mx, my) in moved:
            clean[16 * by:16 * by + 16, 16 * bx:16 * bx + 16] = self.picture.full(
                reference, 64 * cx + 16 * bx + mx, 64 * cy + 16 * by + my, 16, 16)

        # Move the pixels of each mismatched 16x16 block 72 levels away from the reference
        for bx, by in mismatched:
            block = clean[16 * by:16 * by + 16, 16 * bx:16 * bx + 16]
            block[:] = np.where(block < 128, block + MISMATCH, block - MISMATCH)

        # Add noise unless the CTU is to be an exact copy
        ctu = clean if exact else np.clip(clean + noise(self.seed, len(self.passes)), 0, 255)
        self.words.append(ime_model.pass_header(cx, cy, reference, override))
        self.words.extend(ime_model.ctu_words(ctu))
        self.passes.append((cx, cy, reference, motion, override))


def pass_lines(stream, model):
    lines = []
    for (cx, cy, reference, motion, override), record in zip(stream.passes, model.passes):
        best = record.shape_bests[ime_model.SHAPE_64X64] if record.shape_bests else None
        found = f"64x64 result ({best.x}, {best.y})" if best else "no result"
        lam = f"lambda {record.lam}" + (" (override)" if override is not None else "")
        slice_kind = "whole" if record.whole_slice else "step"
        lines.append(f"  ({cx}, {cy}) ref {reference}: true motion {motion}, {lam},"
                     f" predictor {record.predictor}, {slice_kind} slice, {found}")
    return lines


# Cases

def workload(stream):
    edges = {1: (127, -6), 4: (-130, 21), 6: (38, 123), 9: (-9, -128), 11: (131, 126)}
    stream.config(4)
    for cx in range(12):
        stream.add_pass(cx, 3, 0, edges.get(cx, random_motion(stream.seed, cx, 100)))
    stream.flush()
    return ("Sustained workload: configuration lambda 4, twelve passes along CTU row 3 with",
            "reference 0, then a flush. Five true motions lie near the edges of the coarse",
            "range. Predictors come from the pass two positions back.")


def config(stream):
    motions = [random_motion(stream.seed, number, 60) for number in range(6)]
    stream.config(1)
    stream.add_pass(2, 6, 0, motions[0])
    stream.add_pass(3, 6, 0, motions[1])
    stream.config(9)
    stream.add_pass(4, 6, 0, motions[2], override=3)
    stream.add_pass(5, 6, 0, motions[3])
    stream.config(0)
    stream.add_pass(6, 6, 0, motions[4])
    stream.add_pass(7, 6, 0, motions[5])
    stream.flush()
    return ("Lambda capture: configuration lambda 1, two passes, configuration lambda 9, a",
            "pass with lambda override 3, a pass, configuration lambda 0, two passes, flush.",
            "Every pass keeps the lambda taken at its header through its coarse search and",
            "its fine search, which runs after the next configuration packet.")


def rows(stream):
    stream.config(5)
    sequence = [(10, 1, 0), (11, 1, 0), (0, 2, 0), (1, 2, 0), (2, 2, 1), (3, 2, 1), (4, 2, 0),
                None, (5, 2, 0), (0, 0, 1), (1, 0, 1), (11, 7, 0), None, None]
    for number, item in enumerate(sequence):
        if item is None:
            stream.flush()
        else:
            stream.add_pass(*item, random_motion(stream.seed, number, 120))
    return ("Row starts, reference changes and picture edges: configuration lambda 5, passes",
            "(10,1,r0) (11,1,r0) (0,2,r0) (1,2,r0) (2,2,r1) (3,2,r1) (4,2,r0), flush, (5,2,r0)",
            "(0,0,r1) (1,0,r1) (11,7,r0), flush, flush. The second flush finds no pass",
            "waiting and has no effect. Each change of row or reference, and the",
            "pass after the flush, refills the slice whole. No pass here finds a kept result",
            "of its own reference at (cx - 2, cy), so every predictor is (0, 0).")


def reset_a(stream):
    stream.config(4)
    for cx in range(8):
        stream.add_pass(cx, 4, 0, random_motion(stream.seed, cx, 90))
    stream.flush()
    return ("Stream before a core reset: configuration lambda 4, eight passes along CTU row 4",
            "with reference 0, flush.")


def reset_b(stream):
    stream.config(2)
    for cx in range(3, 6):
        stream.add_pass(cx, 5, 0, random_motion(stream.seed, cx, 90))
    stream.flush()
    return ("Stream after a core reset, from a fresh state (lambda 0 and no history before its",
            "own configuration): configuration lambda 2, three passes along CTU row 5 with",
            "reference 0, flush. The first pass refills the slice whole.")


def reset_c(stream):
    for cx in range(8, 11):
        stream.add_pass(cx, 3, 1, random_motion(stream.seed, cx, 90))
    stream.flush()
    return ("Stream that opens with a pass header, for resets with a word waiting on a port:",
            "three passes along CTU row 3 with reference 1, flush. It has no configuration",
            "packet, so every pass runs at lambda 0, as after a core reset, and no result",
            "depends on the predictor history.")


def row_wrap(stream):
    stream.config(0)
    for cx in (254, 255, 0, 1):
        stream.add_pass(cx, 1, 0, (0, 0), exact=True)
    stream.flush()
    return ("Column wrap in one row: configuration lambda 0, passes (254,1) (255,1) (0,1)",
            "(1,1) with reference 0, flush. Each CTU is an exact copy of the reference at its",
            "own position, with no noise. The pass at column 0 follows the one at column 255,",
            "and cx - 1 is then -1, not 255, so it refills its slice whole, 80 columns from",
            "X = -32. The passes at columns 254 and 255 lie right of the picture, where the",
            "clamped reference repeats its last column.")


def fabric(stream):
    stream.config(0)
    for cx in range(2, 10):
        stream.add_pass(cx, 2, 1, random_motion(stream.seed, cx, 110))
    stream.flush()
    return ("Stream for a fabric reset: configuration lambda 0, so that no result depends on",
            "the predictor history, eight passes along CTU row 2 with reference 1, flush.")


def blocks(stream):
    stream.config(2)
    stream.add_pass(6, 1, 1, (-37, 34), mismatched=[(0, 2), (2, 2)])
    stream.add_pass(7, 1, 1, (52, -22), mismatched=[(0, 3), (2, 3)])
    stream.flush()
    stream.flush()
    stream.add_pass(8, 1, 1, (-18, 12), mismatched=[(1, 1), (3, 0)])
    stream.flush()
    stream.flush()
    stream.add_pass(9, 1, 1, (23, -10), mismatched=[(0, 2), (3, 3)])
    stream.flush()
    stream.flush()
    stream.add_pass(10, 1, 1, (-61, -24), mismatched=[(1, 2), (2, 0)])
    stream.flush()
    stream.flush()
    return ("Mismatched blocks and repeated flushes: configuration lambda 2, passes (6,1)",
            "(7,1), then (8,1), (9,1) and (10,1) each alone, all with reference 1, and two",
            "flushes after each group. In each CTU two 16x16 blocks are moved 72 levels away",
            "from the reference, so their SADs at the true motion exceed 2^14 while the rest",
            "of the CTU still matches. The true vertical motions fall on each of the four",
            "fine candidate rows. The bench offers each second flush only once the last pass",
            "has begun its result, and the flush must then have no effect.")


def survivors(stream):
    stream.config(2)
    stream.add_pass(2, 4, 0, (-64, -50), moved=[(1, 1, (64, -9)), (3, 1, (-48, 39))])
    stream.flush()
    return ("Shapes won by late survivors: configuration lambda 2, one pass (2,4) with",
            "reference 0, flush. The lower 16x16 blocks of the right 16x32 halves of",
            "quadrants 0 and 1 are copied from the reference at (64, -9) and (-48, 39), one",
            "row above survivors 5 and 7 at CAND_ROWS 4. Shapes 88 and 92 then find their",
            "best costs in engines 5 and 7 on fine candidate row 1, where the upper 16x16",
            "sum of each half is kept for the lower one.")


CASES = {
    "workload": (workload, 101),
    "config": (config, 102),
    "rows": (rows, 103),
    "reset_a": (reset_a, 104),
    "reset_b": (reset_b, 105),
    "fabric": (fabric, 106),
    "blocks": (blocks, 107),
    "survivors": (survivors, 108),
    "reset_c": (reset_c, 109),
    "row_wrap": (row_wrap, 110),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", default=list(CASES), help="cases to write")
    parser.add_argument("--output", type=Path, default=ROOT / "tests" / "cases")
    arguments = parser.parse_args()

    cand_rows = read_cand_rows()
    picture = ime_model.Picture.synthetic()
    for name in arguments.names:
        build, seed = CASES[name]
        stream = Stream(picture, seed, cand_rows)
        description = build(stream)

        # Run the model and write the case
        model = ime_model.Model(cand_rows, picture)
        results, _ = model.run(stream.words)
        folder = arguments.output / name
        folder.mkdir(parents=True, exist_ok=True)
        ime_model.write_hex(folder / "commands.hex", stream.words, 32)
        ime_model.write_hex(folder / "expected.hex", results, 32)
        lines = [f"Case {name}. Generated by model/make_cases.py from the reference model",
                 f"(model/ime_model.py) at CAND_ROWS {cand_rows}, seed {seed}; do not edit.", ""]
        lines += list(description)
        lines += ["", f"{len(stream.passes)} passes, {len(results) // 106} result packets:"]
        lines += pass_lines(stream, model)
        (folder / "case.txt").write_text("\n".join(lines) + "\n")
        print(f"make_cases: {name}: {len(stream.words)} command words,"
              f" {len(results)} result words", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
