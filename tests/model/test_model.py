# Reference model tests

import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import ime_model  # noqa: E402
import make_cases  # noqa: E402

SYNTHETIC = ime_model.Picture.synthetic()


def golomb_reference(value):
    # Count the bits of the signed exp-Golomb code word by word.
    code = 2 * value - 1 if value > 0 else -2 * value
    prefix = 0
    while (1 << (prefix + 1)) - 1 <= code:
        prefix += 1
    return 2 * prefix + 1


def brute_coarse(ctu_decimated, slice_block, dy_first, lam, predictor):
    rows = slice_block.shape[0] - 15
    candidates = []
    for dx in range(-32, 33):
        for row in range(rows):
            dy = dy_first + row
            block = slice_block[row:row + 16, dx + 32:dx + 48]
            sad = int(np.abs(block - ctu_decimated).sum())
            cost = sad + lam * (golomb_reference(4 * dx - predictor[0])
                                + golomb_reference(4 * dy - predictor[1]))
            candidates.append((cost, dx, dy))
    return sorted(candidates)[:2]


def brute_fine(ctu, window, mx, my, lam, predictor, cand_rows):
    offsets = ime_model.fine_vertical_offsets(cand_rows)
    top = -offsets[0]
    bests = []
    for x0, y0, width, height in ime_model.shape_table():
        entries = []
        for ox in range(-3, 4):
            for oy in offsets:
                part = window[oy + top + y0:oy + top + y0 + height, ox + 3 + x0:ox + 3 + x0 + width]
                sad = int(np.abs(part - ctu[y0:y0 + height, x0:x0 + width]).sum())
                cost = sad + lam * (golomb_reference(mx + ox - predictor[0])
                                    + golomb_reference(my + oy - predictor[1]))
                entries.append((cost, ox, oy))
        cost, ox, oy = min(entries)
        bests.append((cost, mx + ox, my + oy))
    return bests


def decode_shape(word):
    return (ime_model.signed(word >> 16, 10), ime_model.signed(word >> 32, 10),
            (word >> 48) & 0xFFFFFF)


def stream(passes, lam=None):
    words = [] if lam is None else [ime_model.config_header(lam)]
    for item in passes:
        if item is None:
            words.append(ime_model.flush_header())
        elif isinstance(item, int):
            words.append(ime_model.config_header(item))
        else:
            cx, cy, reference, motion = item[:4]
            override = item[4] if len(item) > 4 else None
            ctu = SYNTHETIC.full(reference, 64 * cx + motion[0], 64 * cy + motion[1], 64, 64)
            words.append(ime_model.pass_header(cx, cy, reference, override))
            words.extend(ime_model.ctu_words(ctu))
    return words


def slice_fields(word):
    return {
        "kind": word >> 62,
        "reference": (word >> 61) & 1,
        "count": (word >> 48) & 0xFF,
        "x": ime_model.signed(word >> 32, 16),
        "y": ime_model.signed(word >> 16, 16),
    }


class RateTest(unittest.TestCase):

    def test_known_lengths(self):
        known = {0: 1, 1: 3, -1: 3, 2: 5, -2: 5, 3: 5, -3: 5, 4: 7, -4: 7, 7: 7, -7: 7,
                 8: 9, -8: 9, 128: 17, -128: 17, 255: 17, 256: 19, -256: 19}
        for value, length in known.items():
            self.assertEqual(ime_model.golomb_length(value), length, value)

    def test_vector_form_matches(self):
        values = np.arange(-600, 601)
        lengths = ime_model.golomb_lengths(values)
        for value, length in zip(values, lengths):
            self.assertEqual(int(length), golomb_reference(int(value)))


class ShapeTest(unittest.TestCase):

    def test_count_and_areas(self):
        shapes = ime_model.shape_table()
        self.assertEqual(len(shapes), 105)
        areas = [width * height for _, _, width, height in shapes]
        self.assertEqual(areas[:64], [64] * 64)
        self.assertEqual(areas[64:80], [256] * 16)
        self.assertEqual(areas[80:84], [1024] * 4)
        self.assertEqual(areas[84], 4096)
        self.assertEqual(areas[85:101], [512] * 16)
        self.assertEqual(areas[101:105], [2048] * 4)

    def test_indices(self):
        shapes = ime_model.shape_table()
        self.assertEqual(shapes[8 * 3 + 5], (40, 24, 8, 8))
        self.assertEqual(shapes[64 + 4 * 2 + 1], (16, 32, 16, 16))
        self.assertEqual(shapes[80 + 2 * 1 + 0], (0, 32, 32, 32))
        self.assertEqual(shapes[84], (0, 0, 64, 64))
        self.assertEqual(shapes[85 + 4 * 3 + 1], (32, 48, 32, 16))
        self.assertEqual(shapes[85 + 4 * 2 + 3], (16, 32, 16, 32))
        self.assertEqual(shapes[101:105], [(0, 0, 64, 32), (0, 32, 64, 32), (0, 0, 32, 64),
                                           (32, 0, 32, 64)])

    def test_halves_cover_their_square(self):
        shapes = ime_model.shape_table()
        squares = shapes[80:85]
        for q, (x, y, size, _) in enumerate(squares):
            top, bottom, left, right = shapes[85 + 4 * q:89 + 4 * q]
            self.assertEqual((top[0], top[1], top[2], top[3] + bottom[3]), (x, y, size, size))
            self.assertEqual(bottom[1], y + size // 2)
            self.assertEqual((left[0], left[1], left[2] + right[2], left[3]), (x, y, size, size))
            self.assertEqual(right[0], x + size // 2)


class RangeTest(unittest.TestCase):

    def test_narrowed_fine_rows(self):
        expected = {4: (-2, 1), 5: (-2, 2), 6: (-3, 2), 7: (-3, 3), 8: (-3, 3)}
        for cand_rows, (first, last) in expected.items():
            offsets = ime_model.fine_vertical_offsets(cand_rows)
            self.assertEqual((offsets[0], offsets[-1]), (first, last), cand_rows)
            self.assertEqual(len(offsets), min(7, cand_rows))

    def test_coarse_rows_tile_the_range(self):
        for cand_rows in range(4, 9):
            rows = []
            for engine in range(8):
                first, last = ime_model.coarse_vertical_range(engine, cand_rows)
                rows.extend(range(first, last + 1))
            self.assertEqual(rows, list(range(-4 * cand_rows, 4 * cand_rows)))

    def test_requests_follow_cand_rows(self):
        for cand_rows in range(4, 9):
            rows, top = ime_model.fine_rows(cand_rows)
            model = ime_model.Model(cand_rows, SYNTHETIC)
            _, requests = model.run(stream([(3, 2, 0, (5, -7))]))
            record = model.passes[0]
            slices = [slice_fields(word) for word in record.slice_requests]
            self.assertEqual([s["y"] for s in slices],
                             [32 - 4 * cand_rows + 2 * q * cand_rows for q in range(4)])
            for survivor, word in zip(record.survivors, record.window_requests):
                fields = slice_fields(word)
                self.assertEqual(fields["kind"], 2)
                self.assertEqual(fields["count"], 63 + rows)
                self.assertEqual(fields["x"], 16 * ((192 + 4 * survivor.dx - 3) // 16))
                self.assertEqual(fields["y"], 128 + 4 * survivor.dy - top)
                self.assertEqual(fields["x"] % 16, 0)
                self.assertLessEqual(fields["x"], 192 + 4 * survivor.dx - 3)
                self.assertGreaterEqual(fields["x"] + 96, 192 + 4 * survivor.dx + 67)

    def test_fine_result_stays_in_range(self):
        for cand_rows in (4, 5, 6):
            model = ime_model.Model(cand_rows, SYNTHETIC)
            model.run(stream([(4, 3, 0, (10, 9)), None]))
            record = model.passes[0]
            offsets = ime_model.fine_vertical_offsets(cand_rows)
            allowed = set()
            for survivor in record.survivors:
                for ox in range(-3, 4):
                    for oy in offsets:
                        allowed.add((4 * survivor.dx + ox, 4 * survivor.dy + oy))
            for best in record.shape_bests:
                self.assertIn((best.x, best.y), allowed)


class BruteForceTest(unittest.TestCase):

    def test_coarse_search(self):
        generator = np.random.default_rng(7)
        for cand_rows in (4, 8):
            for trial in range(3):
                # Few pixel values, so that ties are frequent
                limit = 4 if trial == 0 else 256
                ctu_decimated = generator.integers(0, limit, (16, 16))
                block = generator.integers(0, limit, (cand_rows + 15, 80))
                lam = int(generator.integers(0, 12))
                predictor = tuple(int(v) for v in generator.integers(-140, 140, 2))
                dy_first = int(generator.integers(0, 8)) * cand_rows - 4 * cand_rows
                model = ime_model.coarse_search(ctu_decimated, block, dy_first, lam, predictor)
                expected = brute_coarse(ctu_decimated, block, dy_first, lam, predictor)
                self.assertEqual([(c.cost, c.dx, c.dy) for c in model], expected)

    def test_fine_search(self):
        generator = np.random.default_rng(11)
        for cand_rows in (4, 7):
            rows, _ = ime_model.fine_rows(cand_rows)
            for limit in (3, 256):
                ctu = generator.integers(0, limit, (64, 64))
                window = generator.integers(0, limit, (63 + rows, 70))
                lam = int(generator.integers(0, 10))
                mx, my = (int(v) * 4 for v in generator.integers(-32, 32, 2))
                predictor = tuple(int(v) for v in generator.integers(-130, 130, 2))
                model = ime_model.fine_search(ctu, window, mx, my, lam, predictor, cand_rows)
                expected = brute_fine(ctu, window, mx, my, lam, predictor, cand_rows)
                self.assertEqual([(b.cost, b.x, b.y) for b in model], expected)

    def test_pass_against_picture(self):
        model = ime_model.Model(8, SYNTHETIC)
        results, _ = model.run(stream([(5, 4, 1, (-37, 22)), None], lam=3))
        record = model.passes[0]
        self.assertEqual(len(results), 106)

        # Check every shape against all positions of all survivors
        shapes = ime_model.shape_table()
        ctu = record.ctu
        candidates = [[] for _ in shapes]
        for survivor in record.survivors:
            for ox in range(-3, 4):
                for oy in range(-3, 4):
                    x, y = 4 * survivor.dx + ox, 4 * survivor.dy + oy
                    reference = SYNTHETIC.full(1, 320 + x, 256 + y, 64, 64)
                    difference = np.abs(reference - ctu)
                    rate = 3 * (golomb_reference(x) + golomb_reference(y))
                    for index, (x0, y0, width, height) in enumerate(shapes):
                        sad = int(difference[y0:y0 + height, x0:x0 + width].sum())
                        candidates[index].append(sad + rate)
        for index, word in enumerate(results[1:]):
            x, y, cost = decode_shape(word)
            self.assertEqual(word & 0x7F, index)
            self.assertEqual(cost, min(candidates[index]), index)
            x0, y0, width, height = shapes[index]
            reference = SYNTHETIC.full(1, 320 + x + x0, 256 + y + y0, width, height)
            sad = int(np.abs(reference - ctu[y0:y0 + height, x0:x0 + width]).sum())
            self.assertEqual(sad + 3 * (golomb_reference(x) + golomb_reference(y)), cost)

    def test_decimation_clamps_each_pixel(self):
        block = SYNTHETIC.decimated(0, -3, 126, 5, 4)
        for row in range(4):
            for column in range(5):
                total = 0
                for j in range(4):
                    for i in range(4):
                        x = 4 * (column - 3) + i
                        y = 4 * (row + 126) + j
                        total += int(ime_model.synthetic_pixels(np.array(x), np.array(y), 0))
                self.assertEqual(int(block[row, column]), (total + 8) >> 4)


class OrderTest(unittest.TestCase):

    def test_coarse_ties_go_to_lower_dx(self):
        # Anti-diagonal pictures tie every candidate on one anti-diagonal.
        ramp = np.add.outer(np.arange(40), np.arange(100)) % 97
        ctu_decimated = ramp[8:24, 40:56]
        block = ramp[0:23, 8:88]
        best = ime_model.coarse_search(ctu_decimated, block, -8, 0, (0, 0))
        self.assertEqual([(b.cost, b.dx, b.dy) for b in best], [(0, 1, -1), (0, 2, -2)])

    def test_coarse_rate_ties(self):
        flat = np.full((23, 80), 9)
        best = ime_model.coarse_search(np.full((16, 16), 9), flat, 0, 1, (0, 0))
        self.assertEqual([(b.cost, b.dx, b.dy) for b in best], [(2, 0, 0), (8, -1, 0)])

    def test_selection_ties_go_to_lower_number(self):
        C = ime_model.Candidate
        bests = [[C(50, 0, -32), C(60, 1, -32)], [C(40, 2, -24), C(50, 3, -24)],
                 [C(50, 4, -16), C(50, 5, -16)], [C(70, 6, -8), C(80, 7, -8)],
                 [C(40, 8, 0), C(90, 9, 0)], [C(60, 10, 8), C(60, 11, 8)],
                 [C(30, 12, 16), C(95, 13, 16)], [C(50, 14, 24), C(51, 15, 24)]]
        survivors = ime_model.select_survivors(bests)
        self.assertEqual([s.number for s in survivors], [12, 2, 8, 0, 3, 4, 5, 14])
        self.assertEqual([(s.dx, s.dy) for s in survivors][:2], [(12, 16), (2, -24)])

    def test_fine_ties_go_to_lower_ox(self):
        ramp = np.add.outer(np.arange(80), np.arange(80)) % 13
        ctu = ramp[3:67, 3:67]
        window = ramp[0:70, 0:70]
        bests = ime_model.fine_search(ctu, window, 20, -8, 0, (0, 0), 8)
        self.assertEqual({(b.cost, b.x, b.y) for b in bests}, {(0, 17, -5)})

    def test_fine_ties_go_to_lower_oy(self):
        flat_ctu = np.full((64, 64), 4)
        flat_window = np.full((67, 70), 4)
        bests = ime_model.fine_search(flat_ctu, flat_window, 0, 0, 0, (0, 0), 4)
        self.assertEqual({(b.cost, b.x, b.y) for b in bests}, {(0, -3, -2)})

    def test_merge_ties_go_to_lower_engine(self):
        S = ime_model.ShapeBest
        engines = [[S(100 + e % 3, e, -e)] * 105 for e in range(8)]
        merged = ime_model.merge(engines)
        self.assertEqual((merged[0].cost, merged[0].x, merged[0].engine), (100, 0, 0))
        engines[0] = [S(101, 0, 0)] * 105
        merged = ime_model.merge(engines)
        self.assertEqual((merged[7].cost, merged[7].x, merged[7].engine), (100, 3, 3))


class StreamTest(unittest.TestCase):

    def test_lambda_capture(self):
        # Configuration lambda 1, pass 1, pass 2, configuration lambda 2, pass 3
        model = ime_model.Model(8, SYNTHETIC)
        motions = [(6, 5), (-10, 3), (2, -9)]
        words = stream([1, (2, 3, 0, motions[0]), (3, 3, 0, motions[1]), 2,
                        (4, 3, 0, motions[2]), None])
        results, _ = model.run(words)
        self.assertEqual([record.lam for record in model.passes], [1, 1, 2])

        # Recompute pass 2's 64x64 cost, searched after configuration lambda 2
        x, y, cost = decode_shape(results[106 + 1 + 84])
        self.assertEqual((x, y), motions[1])
        ctu = model.passes[1].ctu
        sad = int(np.abs(SYNTHETIC.full(0, 192 + x, 192 + y, 64, 64) - ctu).sum())
        self.assertEqual(sad, 0)
        self.assertEqual(cost, 1 * (golomb_reference(x) + golomb_reference(y)))

    def test_override_keeps_configured_lambda(self):
        model = ime_model.Model(8, SYNTHETIC)
        model.run(stream([9, (1, 1, 0, (0, 0), 3), (2, 1, 0, (0, 0)), (3, 1, 0, (0, 0), 0),
                          (4, 1, 0, (0, 0)), None]))
        self.assertEqual([record.lam for record in model.passes], [3, 9, 0, 9])

    def test_lambda_resets_to_zero(self):
        model = ime_model.Model(8, SYNTHETIC)
        model.run(stream([7, (1, 1, 0, (0, 0))]))
        model.reset()
        model.run(stream([(2, 1, 0, (0, 0)), None]))
        self.assertEqual(model.passes[0].lam, 0)

    def test_whole_and_step_slices(self):
        model = ime_model.Model(6, SYNTHETIC)
        sequence = [(3, 2, 0), (4, 2, 0), (5, 2, 1), (6, 2, 1), (8, 2, 1), (9, 3, 1), (10, 3, 1),
                    None, (11, 3, 1), (12, 3, 1), (12, 3, 1), (0, 4, 0)]
        model.run(stream([item if item is None else item + ((0, 0),) for item in sequence]))
        expected = [True, False, True, False, True, True, False, True, False, True, True]
        self.assertEqual([record.whole_slice for record in model.passes], expected)
        for record in model.passes:
            fields = [slice_fields(word) for word in record.slice_requests]
            self.assertEqual(len(fields), 4)
            if record.whole_slice:
                self.assertEqual({(f["count"], f["x"]) for f in fields}, {(80, 16 * record.cx - 32)})
            else:
                self.assertEqual({(f["count"], f["x"]) for f in fields}, {(16, 16 * record.cx + 32)})
            self.assertEqual([f["y"] for f in fields],
                             [16 * record.cy - 24 + 12 * q for q in range(4)])
            self.assertEqual({(f["kind"], f["reference"]) for f in fields},
                             {(1, record.reference)})

    def test_slice_after_reset_is_whole(self):
        model = ime_model.Model(8, SYNTHETIC)
        model.run(stream([(3, 2, 0, (0, 0))]))
        model.reset()
        model.run(stream([(4, 2, 0, (0, 0))]))
        self.assertTrue(model.passes[0].whole_slice)

    def test_predictor_history(self):
        motions = {cx: (3 * cx - 11, 7 - 2 * cx) for cx in range(12)}
        sequence = [(0, 1, 0), (1, 1, 0), (2, 1, 0), (0, 1, 1), (3, 1, 0), (2, 1, 1), (4, 1, 0),
                    None, (6, 1, 0), (7, 1, 0), (4, 1, 1), (5, 1, 0), (8, 2, 0), None]
        model = ime_model.Model(8, SYNTHETIC)
        model.run(stream([item if item is None else item + (motions[item[0]],)
                          for item in sequence], lam=2))
        for record in model.passes:
            best = record.shape_bests[84]
            self.assertEqual((best.x, best.y), motions[record.cx])
        expected = [
            (0, 0),
            (0, 0),
            motions[0],
            (0, 0),
            motions[1],
            motions[0],
            motions[2],
            motions[4],
            (0, 0),
            motions[2],
            (0, 0),
            (0, 0),
        ]
        self.assertEqual([record.predictor for record in model.passes], expected)

    def test_flush_without_pass(self):
        model = ime_model.Model(8, SYNTHETIC)
        results, _ = model.run(stream([None, None, (1, 1, 0, (1, 2)), None, None]))
        self.assertEqual(len(results), 106)
        self.assertTrue(model.passes[0].whole_slice)

    def test_last_pass_waits_for_flush(self):
        model = ime_model.Model(8, SYNTHETIC)
        results, requests = model.run(stream([(1, 1, 0, (1, 2)), (2, 1, 0, (1, 2))]))
        self.assertEqual(len(results), 106)
        self.assertEqual(len(requests), 24)


class FormatTest(unittest.TestCase):

    def test_pixel_words_are_never_headers(self):
        # Pixel 15 of every word carries a flush type in its top nibble.
        ctu = np.full((64, 64), 0x31)
        words = [ime_model.pass_header(7, 3, 1, 6)] + ime_model.ctu_words(ctu)
        words += [0x5 << 124, ime_model.flush_header()]
        model = ime_model.Model(8, SYNTHETIC)
        results, _ = model.run(words)
        self.assertEqual(len(results), 106)
        self.assertEqual(model.passes[0].lam, 6)
        self.assertTrue((model.passes[0].ctu == 0x31).all())
        self.assertEqual(results[0], (8 << 124) | 7 | (3 << 8) | (1 << 16))

    def test_pixel_word_layout(self):
        ctu = np.arange(64 * 64).reshape(64, 64) % 251
        words = ime_model.ctu_words(ctu)
        self.assertEqual((words[64 * 2 + 5] >> 8 * 3) & 0xFF, ctu[5, 35])
        self.assertTrue((ime_model.ctu_from_words(words) == ctu).all())

    def test_shape_word_fields(self):
        word = ime_model.result_shape(17, ime_model.ShapeBest(0x123456, -131, 127))
        self.assertEqual(word >> 124, 1)
        self.assertEqual(word & 0x7F, 17)
        self.assertEqual(decode_shape(word), (-131, 127, 0x123456))
        self.assertEqual(word & ~((0xF << 124) | (0xFFFFFF << 48) | (0x3FF << 32)
                                  | (0x3FF << 16) | 0x7F), 0)

    def test_request_fields(self):
        word = ime_model.window_request(1, 70, -48, -131)
        self.assertEqual(slice_fields(word), {"kind": 2, "reference": 1, "count": 70, "x": -48,
                                              "y": -131})


class CaseTest(unittest.TestCase):

    def test_mismatched_blocks(self):
        build, seed = make_cases.CASES["blocks"]
        cand_rows = make_cases.read_cand_rows()
        stream = make_cases.Stream(SYNTHETIC, seed, cand_rows)
        build(stream)
        model = ime_model.Model(cand_rows, SYNTHETIC)
        model.run(stream.words)
        rows = set()
        for (cx, cy, reference, motion, _), record in zip(stream.passes, model.passes):
            tx, ty = motion
            picture = SYNTHETIC.full(reference, 64 * cx + tx, 64 * cy + ty, 64, 64)
            sads = np.abs(record.ctu - picture).reshape(4, 16, 4, 16).sum(axis=(1, 3))

            # Expect two blocks between 2^14 and 2^15 and the rest well below
            self.assertEqual(int(((sads >= 1 << 14) & (sads < 1 << 15)).sum()), 2)
            self.assertEqual(int((sads < 1 << 12).sum()), 14)
            best = record.shape_bests[ime_model.SHAPE_64X64]
            self.assertEqual((best.x, best.y), motion)
            rows.add(ty % 4)
        self.assertEqual(rows, {0, 1, 2, 3})

    def test_late_survivors(self):
        build, seed = make_cases.CASES["survivors"]
        cand_rows = make_cases.read_cand_rows()
        _, top = ime_model.fine_rows(cand_rows)
        stream = make_cases.Stream(SYNTHETIC, seed, cand_rows)
        build(stream)
        model = ime_model.Model(cand_rows, SYNTHETIC)
        model.run(stream.words)
        record = model.passes[0]

        # Expect shapes 88 and 92 from fine row 1 of engines 5 and 7
        for shape, engine in ((88, 5), (92, 7)):
            best = record.shape_bests[shape]
            survivor = record.survivors[engine]
            self.assertEqual(best.engine, engine)
            self.assertEqual(best.y - 4 * survivor.dy + top, 1)


if __name__ == "__main__":
    unittest.main(verbosity=2)
