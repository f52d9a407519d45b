"""Hand-computed checks of the laiwu-gemv reference model."""

import contextlib
import io
import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import laiwu_gemv_ref as ref  # noqa: E402

ZERO_CODEBOOK = [(0, 0, 0, 0)] * 256
CASE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases", "model_case")


def vector_with(values):
    vector = [0] * 64
    for col, value in values.items():
        vector[col] = value
    return vector


def run(engine, rows, chunks, slot, vectors, index_rows, chunk_triples, codebook=None):
    if codebook is not None:
        engine.send_act(ref.codebook_beats(slot, codebook))
    for vector in vectors:
        engine.send_act(ref.activation_beats(vector))
    for chunk in range(chunks):
        engine.send_index(ref.index_beats(index_rows[chunk]))
        engine.send_outlier(ref.outlier_beats(chunk_triples[chunk]))
    return engine.run_job(rows, chunks, slot)


def sums_of(beats, rows):
    return [ref.signed(tdata >> (32 * i), 32) for tdata, _ in beats for i in range(4)][:rows]


class TableEntry(unittest.TestCase):

    def test_positive_limit(self):
        # 127*127 + 127*127 + 127*4 + 1*1 = 32767
        self.assertEqual(ref.table_entry((127, 127, 127, 1), (127, 127, 4, 1)), 32767)
        # (-128)*(-128) * 2 = 32768
        self.assertEqual(ref.table_entry((-128, -128, 0, 0), (-128, -128, 0, 0)), 32767)
        # 127*127 * 4 = 64516
        self.assertEqual(ref.table_entry((127, 127, 127, 127), (127, 127, 127, 127)), 32767)

    def test_negative_limit(self):
        # -16256 - 16256 - 256 = -32768
        self.assertEqual(ref.table_entry((-128, -128, -128, 0), (127, 127, 2, 0)), -32768)
        # -16256 - 16256 - 256 - 1 = -32769
        self.assertEqual(ref.table_entry((-128, -128, -128, 1), (127, 127, 2, -1)), -32768)

    def test_saturated_entry_reaches_row_sum(self):
        # every centroid 127, a[0..3] = 127: T[0][c] = 32767, other subvectors 0
        engine = ref.Engine()
        codebook = [(127, 127, 127, 127)] * 256
        beats = run(engine, 1, 1, 0, [vector_with({0: 127, 1: 127, 2: 127, 3: 127})], [[[7] * 16]], [[]],
                    codebook=codebook)
        self.assertEqual(sums_of(beats, 1), [32767])

    def test_mapping(self):
        self.assertEqual(ref.table_location(0, 0), (0, 0, 0))
        self.assertEqual(ref.table_location(15, 255), (7, 0xFF, 1))
        self.assertEqual(ref.table_location(6, 0x2B), (3, (3 << 5) | 5, 0))


class Accumulator(unittest.TestCase):

    def test_saturates_across_chunks(self):
        # 127 * 32767 = 4161409, 300 of them = 1248422700 a chunk
        # 127 * -32768 = -4161536, 300 of them = -1248460800 a chunk
        vector = vector_with({5: 127})
        rows = [[[0] * 16, [0] * 16]] * 3
        up = [(0, 5, 32767)] * 300
        down = [(1, 5, -32768)] * 300
        triples = [up + down, up + down, [(0, 5, -1), (1, 5, 1)]]
        engine = ref.Engine()
        beats = run(engine, 2, 3, 0, [vector] * 3, rows, triples, codebook=ZERO_CODEBOOK)
        self.assertEqual(sums_of(beats, 2), [2147483647 - 127, -2147483648 + 127])
        self.assertFalse(engine.errors)

    def test_chunk_sum_wraps(self):
        # 600 * 4161409 = 2496845400, less 2^32 = -1798121896
        engine = ref.Engine()
        beats = run(engine, 1, 1, 0, [vector_with({5: 127})], [[[0] * 16]], [[(0, 5, 32767)] * 600],
                    codebook=ZERO_CODEBOOK)
        self.assertEqual(sums_of(beats, 1), [-1798121896])

    def test_chunk0_writes(self):
        # centroid 3 = (1, 2, 3, 4), a[0..3] = 1: T[0][3] = 10, other subvectors 0
        # and a[9] = 3 gives T[2][3] = 3 * 2 = 6, so a row of index 3 sums to 16
        codebook = [(1, 2, 3, 4)] * 256
        vector = vector_with({0: 1, 1: 1, 2: 1, 3: 1, 9: 3})
        engine = ref.Engine()
        first = run(engine, 1, 2, 0, [vector] * 2, [[[3] * 16]] * 2, [[(0, 9, 2)], []], codebook=codebook)
        second = run(engine, 1, 1, 0, [vector], [[[3] * 16]], [[]])
        self.assertEqual(sums_of(first, 1), [16 + 6 + 16])
        self.assertEqual(sums_of(second, 1), [16])


class Outliers(unittest.TestCase):

    def setUp(self):
        self.engine = ref.Engine()
        self.vector = vector_with({1: 2, 2: -3})
        self.engine.send_act(ref.codebook_beats(0, ZERO_CODEBOOK))

    def finish(self, rows, outlier_stream):
        self.engine.send_act(ref.activation_beats(self.vector))
        self.engine.send_index(ref.index_beats([[0] * 16] * rows))
        self.engine.send_outlier(outlier_stream)
        return sums_of(self.engine.run_job(rows, 1, 0), rows)

    def test_empty_chunk(self):
        self.assertEqual(ref.outlier_beats([]), [(0, True)])
        self.assertEqual(self.finish(2, ref.outlier_beats([])), [0, 0])
        self.assertFalse(self.engine.errors)

    def test_empty_triples_dropped(self):
        # an empty triple carries no order or range check, wherever it sits
        stale = ref.triple_word(999, 1, 0)
        words = [ref.triple_word(1, 1, 10), stale, 0, ref.triple_word(1, 2, 1)]
        self.assertEqual(self.finish(2, ref.pair_words(words)), [0, 20 - 3])
        self.assertFalse(self.engine.errors)

    def test_odd_count_padded(self):
        beats = ref.outlier_beats([(0, 1, 1), (1, 1, 1), (1, 2, 1)])
        self.assertEqual(len(beats), 2)
        self.assertEqual(beats[1], (ref.triple_word(1, 2, 1), True))
        self.assertEqual(self.finish(2, beats), [2, 2 - 3])

    def test_order_and_range(self):
        triples = [(1, 1, 1), (0, 1, 100), (1, 2, 1), (2, 1, 100)]
        self.assertEqual(self.finish(2, ref.outlier_beats(triples)), [0, 2 - 3])
        self.assertEqual(self.engine.errors, {"OUTLIER_ORDER", "OUTLIER_RANGE"})
        self.assertEqual(self.engine.error_word(), (1 << 9) | (1 << 10))

    def test_range_completes_list(self):
        # rows 5, 3, 40, 7, 36 with R = 37: only row 5 is kept
        triples = [(5, 1, 1), (3, 1, 1), (40, 1, 1), (7, 1, 1), (36, 1, 1)]
        sums = self.finish(37, ref.outlier_beats(triples))
        self.assertEqual(sums[5], 2)
        self.assertEqual(sums[:5] + sums[6:], [0] * 36)
        self.assertEqual(self.engine.errors, {"OUTLIER_ORDER", "OUTLIER_RANGE"})

    def test_triple_format(self):
        word = ref.triple_word(1023, 63, -32768)
        self.assertEqual(word, 0x8000FFFF)
        self.assertEqual(ref.decode_triple(word), (1023, 63, -32768))


class Streams(unittest.TestCase):

    def test_codebook_beat(self):
        codebook = [(c & 0x7F, -1, 0, -128) for c in range(256)]
        beats = ref.codebook_beats(1, codebook)
        self.assertEqual(len(beats), 128)
        self.assertEqual(beats[0], (0x8000FF01_8000FF00, 3, False))
        self.assertTrue(beats[127][2])

    def test_index_and_result(self):
        self.assertEqual(ref.index_beat(list(range(16))), 0x0F0E0D0C0B0A09080706050403020100)
        beats = ref.result_beats([1, -1, 2, 3, 4, 99], 5)
        self.assertEqual(beats, [(0x00000003_00000002_FFFFFFFF_00000001, False), (4, True)])

    def test_tlast_errors(self):
        engine = ref.Engine()
        load = ref.codebook_beats(0, ZERO_CODEBOOK)
        engine.send_act(load[:126] + [(load[126][0], 2, True)])
        self.assertEqual(engine.errors, {"CB_TLAST"})
        self.assertEqual(engine.codebook_count, 0)

        act = ref.activation_beats([0] * 64)
        act[6] = (act[6][0], 0, True)
        act[7] = (act[7][0], 0, False)
        engine.send_act(act)
        rows = ref.index_beats([[0] * 16] * 2)
        engine.send_index([(rows[0][0], False), (rows[1][0], False)])
        engine.send_outlier(ref.outlier_beats([]))
        engine.run_job(2, 1, 0)
        self.assertEqual(engine.errors, {"CB_TLAST", "ACT_TLAST", "INDEX_TLAST"})

    def test_codebook_during_job(self):
        # a beat for the job's slot is dropped and not counted, the other slot is written
        engine = ref.Engine()
        engine.send_act(ref.codebook_beats(0, [(1, 1, 1, 1)] * 256))
        other = ref.codebook_beats(1, [(2, 0, 0, 0)] * 256)
        act = ref.activation_beats(vector_with({0: 1}))
        engine.send_act(act[:3] + [(0, ref.TUSER_CODEBOOK, False), (0, ref.TUSER_RESERVED, True)]
                        + other[:70] + act[3:] + other[70:])
        engine.send_index(ref.index_beats([[5] * 16]))
        engine.send_outlier(ref.outlier_beats([]))
        self.assertEqual(sums_of(engine.run_job(1, 1, 0), 1), [1])
        self.assertEqual(engine.errors, {"CB_SLOT_ACTIVE", "TUSER_RESERVED"})
        self.assertEqual(engine.codebook[0], [(1, 1, 1, 1)] * 256)
        self.assertEqual(engine.codebook[1], [(2, 0, 0, 0)] * 256)
        self.assertEqual(engine.codebook_count, 0)

    def test_activations_wait_while_idle(self):
        engine = ref.Engine()
        engine.send_act(ref.activation_beats([0] * 64) + ref.codebook_beats(1, ZERO_CODEBOOK))
        self.assertEqual(len(engine.act_queue), 8 + 128)
        with self.assertRaises(ValueError):
            engine.run_job(1, 1, 0)


class LookupTiming(unittest.TestCase):

    # rows whose 16 indices all sit in bank 0, in 16 different words
    BANK0_ROW = [8 * k for k in range(16)]

    def test_single_row(self):
        # requests 515..530, last bank read 533, sum complete 534, leaves 535,
        # outlier unit 536, accumulator write 538, so chunk 0 counts 539 cycles
        result = ref.simulate_lookup(12, [[self.BANK0_ROW]], [[0]])
        self.assertEqual(result["grant_read"], [533])
        self.assertEqual(result["chunk_cycles"], [539])
        self.assertEqual(result["bank_reads"], 16)
        self.assertEqual(result["merged"], 0)

    def test_rebuild_gap(self):
        # chunk 1 may request 515 cycles after the read at 533
        result = ref.simulate_lookup(12, [[self.BANK0_ROW]] * 2, [[0]] * 2)
        self.assertEqual(result["tables_from"], [515, 1048])
        self.assertEqual(result["grant_read"], [533, 1066])
        self.assertEqual(result["chunk_cycles"], [539, 1071 - 538])

    def test_merge(self):
        # twelve identical rows in twelve lanes: one read a cycle serves all of them
        result = ref.simulate_lookup(12, [[self.BANK0_ROW] * 12], [[0] * 12])
        self.assertEqual(result["grant_read"], [533])
        self.assertEqual(result["bank_reads"], 16)
        self.assertEqual(result["merged"], 16 * 11)

    def test_outliers_hold_completion(self):
        # 9 triples keep the outlier unit 5 cycles
        result = ref.simulate_lookup(12, [[self.BANK0_ROW]], [[9]])
        self.assertEqual(result["chunk_cycles"], [539 + 4])

    def test_contention(self):
        # two rows on one bank, no shared word: 32 reads, one a cycle at best
        other = [8 * (16 + k) for k in range(16)]
        result = ref.simulate_lookup(12, [[self.BANK0_ROW, other]], [[0, 0]])
        self.assertEqual(result["bank_reads"], 32)
        self.assertGreaterEqual(result["grant_read"][0], 515 + 2 + 1 + 31)


def read_hex(directory, name):
    with open(os.path.join(directory, name)) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


def int8(value):
    return value - 256 if value > 127 else value


class GeneratedCase(unittest.TestCase):

    def test_expected_from_files(self):
        # recompute the result beats straight from the hex files
        rows, chunks, slot = (int(line, 16) for line in read_hex(CASE, "job.hex"))
        self.assertEqual((rows, chunks, slot), (37, 3, 1))
        beats = [int(line, 16) for line in read_hex(CASE, "codebook.hex")]
        self.assertEqual(len(beats), 128)
        codebook = []
        for beat in beats:
            for half in range(2):
                codebook.append([int8((beat >> (32 * half + 8 * e)) & 0xFF) for e in range(4)])
        act = [int(line, 16) for line in read_hex(CASE, "act.hex")]
        index = [int(line, 16) for line in read_hex(CASE, "index.hex")]
        outlier = read_hex(CASE, "outlier.hex")
        self.assertEqual(int(read_hex(CASE, "outlier_count.hex")[0], 16), len(outlier))
        self.assertEqual(len(act), 8 * chunks)
        self.assertEqual(len(index), rows * chunks)

        total = [0] * rows
        clipped = set()
        position = 0
        for chunk in range(chunks):
            a = [int8((act[8 * chunk + b] >> (8 * i)) & 0xFF) for b in range(8) for i in range(8)]
            sums = []
            for row in range(rows):
                word = index[chunk * rows + row]
                s = 0
                for k in range(16):
                    centroid = codebook[(word >> (8 * k)) & 0xFF]
                    entry = sum(a[4 * k + e] * centroid[e] for e in range(4))
                    clipped.update(name for name, hit in (("entry high", entry > 32767), ("entry low", entry < -32768))
                                   if hit)
                    s += min(32767, max(-32768, entry))
                sums.append(s)
            while True:
                last = outlier[position][0] == "1"
                data = int(outlier[position][1:], 16)
                position += 1
                for half in range(2):
                    triple = (data >> (32 * half)) & 0xFFFFFFFF
                    value = triple >> 16
                    value = value - 65536 if value > 32767 else value
                    if value:
                        sums[triple & 0x3FF] += value * a[(triple >> 10) & 0x3F]
                if last:
                    break
            for row in range(rows):
                s = (sums[row] + (1 << 31)) % (1 << 32) - (1 << 31)
                if chunk == 0:
                    total[row] = s
                    continue
                raw = total[row] + s
                clipped.update(name for name, hit in (("sum high", raw > (1 << 31) - 1), ("sum low", raw < -(1 << 31)))
                               if hit)
                total[row] = min((1 << 31) - 1, max(-(1 << 31), raw))
        self.assertEqual(position, len(outlier))

        expected = [int(line, 16) for line in read_hex(CASE, "expected.hex")]
        self.assertEqual(len(expected), (rows + 3) // 4)
        for b, word in enumerate(expected):
            for i in range(4):
                row = 4 * b + i
                self.assertEqual((word >> (32 * i)) & 0xFFFFFFFF, total[row] & 0xFFFFFFFF if row < rows else 0)
        self.assertEqual(clipped, {"entry high", "entry low", "sum high", "sum low"})

    def test_regenerates_identically(self):
        with tempfile.TemporaryDirectory() as directory:
            with contextlib.redirect_stdout(io.StringIO()):
                ref.main(["case", directory])
            for name in sorted(os.listdir(CASE)):
                self.assertEqual(read_hex(directory, name), read_hex(CASE, name), name)


if __name__ == "__main__":
    unittest.main()
