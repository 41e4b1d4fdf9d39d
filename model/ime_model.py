"""Reference model of wendover-ime at the level of packets, requests and results."""

import argparse
import sys
from dataclasses import dataclass, field

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

ENGINES = 8
SHAPES = 105
SHAPE_64X64 = 84
COARSE_RANGE = 32
FINE_RANGE = 3

PACKET_CONFIG = 1
PACKET_PASS = 2
PACKET_FLUSH = 3
RESULT_HEADER = 8
RESULT_SHAPE = 1
REQUEST_SLICE = 1
REQUEST_WINDOW = 2

PICTURE_WIDTH = 768
PICTURE_HEIGHT = 512


# Sizes derived from CAND_ROWS

def fine_rows(cand_rows):
    rows = min(7, cand_rows)
    top = rows // 2
    return rows, top


def fine_vertical_offsets(cand_rows):
    rows, top = fine_rows(cand_rows)
    return list(range(-top, rows - top))


def coarse_vertical_range(engine, cand_rows):
    first = -4 * cand_rows + engine * cand_rows
    return first, first + cand_rows - 1


# Exp-Golomb rate

def golomb_length(value):
    code = 2 * value - 1 if value > 0 else -2 * value
    return 2 * ((code + 1).bit_length() - 1) + 1


def golomb_lengths(values):
    values = np.asarray(values, dtype=np.int64)
    code = np.where(values > 0, 2 * values - 1, -2 * values)
    exponent = np.frexp((code + 1).astype(np.float64))[1]
    return 2 * (exponent.astype(np.int64) - 1) + 1


def rate(mvd_x, mvd_y):
    return golomb_lengths(mvd_x) + golomb_lengths(mvd_y)


# Shape table

def shape_table():
    shapes = []
    for size in (8, 16, 32, 64):
        count = 64 // size
        for block_y in range(count):
            for block_x in range(count):
                shapes.append((size * block_x, size * block_y, size, size))
    squares = [(32 * (q % 2), 32 * (q // 2), 32) for q in range(4)] + [(0, 0, 64)]
    for x, y, size in squares:
        half = size // 2
        shapes.append((x, y, size, half))
        shapes.append((x, y + half, size, half))
        shapes.append((x, y, half, size))
        shapes.append((x + half, y, half, size))
    return shapes


def shape_membership():
    membership = np.zeros((64, SHAPES), dtype=np.int64)
    for index, (x, y, width, height) in enumerate(shape_table()):
        for block_y in range(y // 8, (y + height) // 8):
            for block_x in range(x // 8, (x + width) // 8):
                membership[8 * block_y + block_x, index] = 1
    return membership


SHAPE_MEMBERSHIP = shape_membership()


# Reference pictures

def synthetic_pixels(x, y, reference):
    x = np.clip(x, 0, PICTURE_WIDTH - 1).astype(np.int64)
    y = np.clip(y, 0, PICTURE_HEIGHT - 1).astype(np.int64)
    h = (x * 40503 + y * 34283 + reference * 10196) & 0xFFFF
    h = (h ^ (h >> 7)) & 0xFFFF
    h = (h * 11291) & 0xFFFF
    return ((((x >> 3) * 37 + (y >> 3) * 23 + reference * 64) & 127) + (h >> 9)) & 255


class Picture:

    def __init__(self, planes):
        self.planes = [np.asarray(plane, dtype=np.int64) for plane in planes]
        self.height, self.width = self.planes[0].shape

    @classmethod
    def synthetic(cls):
        y, x = np.mgrid[0:PICTURE_HEIGHT, 0:PICTURE_WIDTH]
        return cls([synthetic_pixels(x, y, reference) for reference in (0, 1)])

    def full(self, reference, x0, y0, width, height):
        rows = np.clip(np.arange(y0, y0 + height), 0, self.height - 1)
        columns = np.clip(np.arange(x0, x0 + width), 0, self.width - 1)
        return self.planes[reference][np.ix_(rows, columns)]

    def decimated(self, reference, x0, y0, width, height):
        pixels = self.full(reference, 4 * x0, 4 * y0, 4 * width, 4 * height)
        return decimate(pixels)


def decimate(pixels):
    height, width = pixels.shape
    blocks = pixels.reshape(height // 4, 4, width // 4, 4).sum(axis=(1, 3))
    return (blocks + 8) >> 4


# Coarse search of one engine

@dataclass
class Candidate:
    cost: int
    dx: int
    dy: int
    number: int = 0


def coarse_search(ctu_decimated, slice_block, dy_first, lam, predictor):
    rows = slice_block.shape[0] - 15
    windows = sliding_window_view(slice_block, (16, 16))
    sad = np.abs(windows - ctu_decimated).sum(axis=(2, 3))
    dy = dy_first + np.arange(rows)[:, None]
    dx = np.arange(-COARSE_RANGE, COARSE_RANGE + 1)[None, :]
    cost = sad + lam * rate(4 * dx - predictor[0], 4 * dy - predictor[1])

    # Order by (cost, dx, dy)
    cost_by_dx = cost.T.reshape(-1)
    order = np.argsort(cost_by_dx, kind="stable")[:2]
    best = []
    for flat in order:
        dx_index, dy_index = divmod(int(flat), rows)
        best.append(Candidate(int(cost_by_dx[flat]), dx_index - COARSE_RANGE, dy_first + dy_index))
    return best


def select_survivors(engine_bests):
    candidates = []
    for engine, pair in enumerate(engine_bests):
        for rank, candidate in enumerate(pair):
            candidates.append(Candidate(candidate.cost, candidate.dx, candidate.dy, 2 * engine + rank))
    candidates.sort(key=lambda candidate: (candidate.cost, candidate.number))
    return candidates[:ENGINES]


# Fine search of one engine

@dataclass
class ShapeBest:
    cost: int
    x: int
    y: int
    engine: int = 0


def fine_search(ctu, window, mx, my, lam, predictor, cand_rows):
    rows, top = fine_rows(cand_rows)
    windows = sliding_window_view(window, (64, 64))
    difference = np.abs(windows - ctu)
    blocks = difference.reshape(rows, 7, 8, 8, 8, 8).sum(axis=(3, 5))
    sad = blocks.reshape(rows, 7, 64) @ SHAPE_MEMBERSHIP

    # Order positions by (ox, oy)
    sad = sad.transpose(1, 0, 2).reshape(7 * rows, SHAPES)
    ox = np.repeat(np.arange(-FINE_RANGE, FINE_RANGE + 1), rows)
    oy = np.tile(np.arange(-top, rows - top), 7)
    cost = sad + (lam * rate(mx + ox - predictor[0], my + oy - predictor[1]))[:, None]
    winner = np.argmin(cost, axis=0)
    return [ShapeBest(int(cost[winner[s], s]), mx + int(ox[winner[s]]), my + int(oy[winner[s]]))
            for s in range(SHAPES)]


def merge(engine_results):
    merged = []
    for shape in range(SHAPES):
        best = None
        for engine, results in enumerate(engine_results):
            entry = results[shape]
            if best is None or entry.cost < best.cost:
                best = ShapeBest(entry.cost, entry.x, entry.y, engine)
        merged.append(best)
    return merged


# Packet fields

def field_value(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pass_header(cx, cy, reference, override=None):
    word = (PACKET_PASS << 124) | (cx & 0xFF) | ((cy & 0xFF) << 8) | ((reference & 1) << 16)
    if override is not None:
        word |= (1 << 17) | ((override & 0xFF) << 24)
    return word


def config_header(lam):
    return (PACKET_CONFIG << 124) | (lam & 0xFF)


def flush_header():
    return PACKET_FLUSH << 124


def ctu_words(ctu):
    words = []
    for index in range(256):
        strip, row = divmod(index, 64)
        word = 0
        for p in range(16):
            word |= int(ctu[row, 16 * strip + p]) << (8 * p)
        words.append(word)
    return words


def ctu_from_words(words):
    ctu = np.zeros((64, 64), dtype=np.int64)
    for index, word in enumerate(words):
        strip, row = divmod(index, 64)
        for p in range(16):
            ctu[row, 16 * strip + p] = (word >> (8 * p)) & 0xFF
    return ctu


def result_header(cx, cy, reference, error=False):
    return (RESULT_HEADER << 124) | cx | (cy << 8) | (reference << 16) | (int(error) << 17)


def result_shape(shape, best):
    assert 0 <= best.cost < 1 << 24
    return ((RESULT_SHAPE << 124) | shape | ((best.x & 0x3FF) << 16) | ((best.y & 0x3FF) << 32)
            | (best.cost << 48))


def slice_request(reference, columns, x, y):
    return ((REQUEST_SLICE << 62) | (reference << 61) | (columns << 48) | ((x & 0xFFFF) << 32)
            | ((y & 0xFFFF) << 16))


def window_request(reference, rows, x, y):
    return ((REQUEST_WINDOW << 62) | (reference << 61) | (rows << 48) | ((x & 0xFFFF) << 32)
            | ((y & 0xFFFF) << 16))


# Whole unit

@dataclass
class Pass:
    number: int
    cx: int
    cy: int
    reference: int
    lam: int
    ctu: np.ndarray
    predictor: tuple = (0, 0)
    whole_slice: bool = True
    engine_bests: list = field(default_factory=list)
    survivors: list = field(default_factory=list)
    shape_bests: list = field(default_factory=list)
    slice_requests: list = field(default_factory=list)
    window_requests: list = field(default_factory=list)


class Model:

    def __init__(self, cand_rows=8, picture=None, trace=None):
        if not 4 <= cand_rows <= 8:
            raise ValueError("CAND_ROWS must be 4 to 8")
        self.cand_rows = cand_rows
        self.picture = picture if picture is not None else Picture.synthetic()
        self.trace = trace
        self.reset()

    def reset(self):
        self.lam = 0
        self.history = {0: [], 1: []}
        self.waiting = None
        self.previous = None
        self.passes = []
        self.results = []
        self.requests = []

    # Stream decoding

    def run(self, words):
        position = 0
        while position < len(words):
            word = words[position]
            position += 1
            kind = field_value(word, 127, 124)
            if kind == PACKET_CONFIG:
                self.lam = field_value(word, 7, 0)
            elif kind == PACKET_PASS:
                pixels = words[position:position + 256]
                position += 256
                if len(pixels) < 256:
                    break
                self.start_pass(word, ctu_from_words(pixels))
            elif kind == PACKET_FLUSH:
                self.flush()
        return self.results, self.requests

    def flush(self):
        if self.waiting is not None:
            self.finish(self.waiting)
            self.waiting = None
        self.previous = None

    # Pass start

    def start_pass(self, header, ctu):
        lam = field_value(header, 31, 24) if field_value(header, 17, 17) else self.lam
        current = Pass(len(self.passes), field_value(header, 7, 0), field_value(header, 15, 8),
                       field_value(header, 16, 16), lam, ctu)
        self.passes.append(current)

        current.predictor = self.predictor(current)
        current.whole_slice = self.needs_whole_slice(current)
        self.previous = current
        self.issue_slice_requests(current)

        self.coarse(current)
        self.issue_window_requests(current)

        if self.waiting is not None:
            self.finish(self.waiting)
        self.waiting = current

    def predictor(self, current):
        for cx, cy, vector in self.history[current.reference]:
            if (cx, cy) == (current.cx - 2, current.cy):
                return vector
        return (0, 0)

    def needs_whole_slice(self, current):
        before = self.previous
        if before is None:
            return True
        return (current.reference != before.reference or current.cy != before.cy
                or current.cx - 1 != before.cx)

    def issue_slice_requests(self, current):
        c = self.cand_rows
        if current.whole_slice:
            columns, x = 80, 16 * current.cx - 32
        else:
            columns, x = 16, 16 * current.cx + 32
        for pair in range(4):
            y = 16 * current.cy - 4 * c + 2 * pair * c
            word = slice_request(current.reference, columns, x, y)
            current.slice_requests.append(word)
            self.requests.append(word)

    def coarse(self, current):
        c = self.cand_rows
        ctu_decimated = decimate(current.ctu)
        x0 = 16 * current.cx - COARSE_RANGE
        for engine in range(ENGINES):
            dy_first, _ = coarse_vertical_range(engine, c)
            block = self.picture.decimated(current.reference, x0, 16 * current.cy + dy_first,
                                           80, c + 15)
            current.engine_bests.append(coarse_search(ctu_decimated, block, dy_first,
                                                      current.lam, current.predictor))
        current.survivors = select_survivors(current.engine_bests)

    def issue_window_requests(self, current):
        rows, top = fine_rows(self.cand_rows)
        for survivor in current.survivors:
            mx, my = 4 * survivor.dx, 4 * survivor.dy
            x = 16 * ((64 * current.cx + mx - FINE_RANGE) // 16)
            y = 64 * current.cy + my - top
            word = window_request(current.reference, 63 + rows, x, y)
            current.window_requests.append(word)
            self.requests.append(word)

    def finish(self, current):
        rows, top = fine_rows(self.cand_rows)
        engine_results = []
        for survivor in current.survivors:
            mx, my = 4 * survivor.dx, 4 * survivor.dy
            window = self.picture.full(current.reference, 64 * current.cx + mx - FINE_RANGE,
                                       64 * current.cy + my - top, 70, 63 + rows)
            engine_results.append(fine_search(current.ctu, window, mx, my, current.lam,
                                              current.predictor, self.cand_rows))
        current.shape_bests = merge(engine_results)

        self.results.append(result_header(current.cx, current.cy, current.reference))
        for shape, best in enumerate(current.shape_bests):
            self.results.append(result_shape(shape, best))

        best = current.shape_bests[SHAPE_64X64]
        kept = self.history[current.reference]
        kept.insert(0, (current.cx, current.cy, (best.x, best.y)))
        del kept[2:]

        if self.trace is not None:
            self.print_trace(current)

    def print_trace(self, current):
        out = self.trace
        slice_kind = "whole" if current.whole_slice else "step"
        print(f"pass {current.number}: cx {current.cx} cy {current.cy} ref {current.reference}"
              f" lambda {current.lam} predictor {current.predictor} slice {slice_kind}", file=out)
        for engine, pair in enumerate(current.engine_bests):
            text = "  ".join(f"cost {b.cost} dx {b.dx} dy {b.dy}" for b in pair)
            print(f"  engine {engine} best two: {text}", file=out)
        for engine, survivor in enumerate(current.survivors):
            print(f"  survivor {engine}: number {survivor.number} cost {survivor.cost}"
                  f" dx {survivor.dx} dy {survivor.dy}", file=out)
        best = current.shape_bests[SHAPE_64X64]
        print(f"  64x64: cost {best.cost} vector ({best.x}, {best.y}) engine {best.engine}",
              file=out)


def run(words, cand_rows=8, picture=None, trace=None):
    model = Model(cand_rows, picture, trace)
    return model.run(words)


# Hex files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("commands", help="command words, 32 hex digits a line")
    parser.add_argument("--cand-rows", type=int, default=8)
    parser.add_argument("--results", help="write the result words here")
    parser.add_argument("--refills", help="write the refill requests here, 16 hex digits a line,"
                        " a pass's slice requests then its window requests; the unit may send"
                        " the slice requests of a pass before the window requests of the one"
                        " before it")
    parser.add_argument("--compare", help="compare the result words with this file")
    parser.add_argument("--trace", action="store_true", help="print each pass's searches")
    arguments = parser.parse_args()

    words = read_hex(arguments.commands)
    print(f"ime_model: {len(words)} command words, CAND_ROWS {arguments.cand_rows}",
          file=sys.stderr)
    results, requests = run(words, arguments.cand_rows,
                            trace=sys.stdout if arguments.trace else None)
    print(f"ime_model: {len(results) // 106} result packets, {len(requests)} refill requests",
          file=sys.stderr)

    if arguments.results:
        write_hex(arguments.results, results, 32)
    if arguments.refills:
        write_hex(arguments.refills, requests, 16)

    # Compare with expected results
    if arguments.compare:
        expected = read_hex(arguments.compare)
        for index, (got, want) in enumerate(zip(results, expected)):
            if got != want:
                print(f"ime_model: word {index} (pass {index // 106}, word {index % 106})"
                      f" is {got:032x}, expected {want:032x}", file=sys.stderr)
                return 1
        if len(results) != len(expected):
            print(f"ime_model: {len(results)} words, expected {len(expected)}", file=sys.stderr)
            return 1
        print("ime_model: results match", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
