#!/usr/bin/env python3
"""laiwu-gemv reference model: bit-exact function, lookup cycle model and test case generator."""

import argparse
import os
import random
import sys
from collections import deque

ROWS_MAX = 1024
CHUNKS_MAX = 65535
SUBVECTORS = 16
CENTROIDS = 256
COLUMNS = 64
BANKS = 8

INT16_MIN = -(1 << 15)
INT16_MAX = (1 << 15) - 1
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1

TUSER_ACTIVATION = 0
TUSER_RESERVED = 1
TUSER_CODEBOOK = 2

ERROR_BITS = {
    "START_BUSY": 0,
    "START_RESET": 1,
    "START_CONFIG": 2,
    "WRITE_BUSY": 3,
    "CB_SLOT_ACTIVE": 4,
    "TUSER_RESERVED": 5,
    "CB_TLAST": 6,
    "ACT_TLAST": 7,
    "INDEX_TLAST": 8,
    "OUTLIER_ORDER": 9,
    "OUTLIER_RANGE": 10,
    "JOB_ABORTED": 11,
}


# Integer helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return saturate(value, INT16_MIN, INT16_MAX)


def sat32(value):
    return saturate(value, INT32_MIN, INT32_MAX)


def wrap32(value):
    return signed(value, 32)


def pack_bytes(values):
    word = 0
    for position, value in enumerate(values):
        word |= (value & 0xFF) << (8 * position)
    return word


def unpack_bytes(word, count):
    return [signed(word >> (8 * position), 8) for position in range(count)]


# Table arithmetic

def table_entry(subvector, centroid):
    return sat16(sum(a * c for a, c in zip(subvector, centroid)))


def build_table(activations, codebook):
    return [[table_entry(activations[4 * j:4 * j + 4], codebook[c]) for c in range(CENTROIDS)]
            for j in range(SUBVECTORS)]


def table_location(j, c):
    """Bank, word and half of table entry (j, c)."""
    return c & 7, ((j >> 1) << 5) | (c >> 3), j & 1


# Stream formats

def activation_beats(vector):
    """Eight beats (tdata, tuser, tlast) for one 64-element activation vector."""
    return [(pack_bytes(vector[8 * b:8 * b + 8]), TUSER_ACTIVATION, b == 7) for b in range(8)]


def codebook_beats(slot, codebook):
    """128 beats for a 256-centroid codebook load into one slot."""
    beats = []
    for n in range(128):
        tdata = pack_bytes(codebook[2 * n]) | (pack_bytes(codebook[2 * n + 1]) << 32)
        beats.append((tdata, TUSER_CODEBOOK + slot, n == 127))
    return beats


def index_beat(indices):
    word = 0
    for k, index in enumerate(indices):
        word |= (index & 0xFF) << (8 * k)
    return word


def index_beats(rows):
    """Beats (tdata, tlast) for one chunk, TLAST on the last row."""
    return [(index_beat(indices), r == len(rows) - 1) for r, indices in enumerate(rows)]


def triple_word(row, col, value):
    return ((value & 0xFFFF) << 16) | ((col & 0x3F) << 10) | (row & 0x3FF)


def pair_words(words):
    if len(words) % 2:
        words = words + [0]
    count = len(words) // 2
    return [(words[2 * n] | (words[2 * n + 1] << 32), n == count - 1) for n in range(count)]


def outlier_beats(triples):
    """Beats (tdata, tlast) for one chunk's list of (row, col, value) triples.

    An odd list is padded with an empty triple, and an empty list becomes one
    beat of two empty triples.
    """
    return pair_words([triple_word(*triple) for triple in triples] or [0])


def decode_triple(word):
    return word & 0x3FF, (word >> 10) & 0x3F, signed(word >> 16, 16)


def result_beats(sums, rows):
    """ceil(R/4) beats (tdata, tlast), rows at and above R read as 0."""
    count = (rows + 3) // 4
    beats = []
    for b in range(count):
        tdata = 0
        for i in range(4):
            row = 4 * b + i
            if row < rows:
                tdata |= (sums[row] & 0xFFFFFFFF) << (32 * i)
        beats.append((tdata, b == count - 1))
    return beats


# Function model

class Engine:
    """Core state that outlives a job, fed with beats as they appear on the ports."""

    def __init__(self):
        self.codebook = [[(0, 0, 0, 0)] * CENTROIDS for _ in range(2)]
        self.codebook_count = 0
        self.codebook_assembly = [(0, 0, 0, 0)] * 8
        self.accumulator = [0] * ROWS_MAX
        self.act_queue = deque()
        self.index_queue = deque()
        self.outlier_queue = deque()
        self.errors = set()
        self.job_slot = None

    def error_word(self):
        return sum(1 << ERROR_BITS[name] for name in self.errors)

    # activation and codebook stream

    def send_act(self, beats):
        """Queue act_ beats; while idle, codebook and reserved beats ahead of an activation beat are taken."""
        self.act_queue.extend(beats)
        if self.job_slot is None:
            self._drain_idle()

    def _drain_idle(self):
        while self.act_queue and self.act_queue[0][1] != TUSER_ACTIVATION:
            self._take_other(*self.act_queue.popleft())

    def _take_other(self, tdata, tuser, tlast):
        if tuser == TUSER_RESERVED:
            self.errors.add("TUSER_RESERVED")
            return
        slot = tuser - TUSER_CODEBOOK
        if slot == self.job_slot:
            self.errors.add("CB_SLOT_ACTIVE")
            return
        count = self.codebook_count
        if bool(tlast) != (count == 127):
            self.errors.add("CB_TLAST")

        # two centroids a beat, a codebook word every fourth beat
        position = 2 * (count & 3)
        self.codebook_assembly[position] = tuple(unpack_bytes(tdata, 4))
        self.codebook_assembly[position + 1] = tuple(unpack_bytes(tdata >> 32, 4))
        if count & 3 == 3:
            group = count >> 2
            self.codebook[slot][8 * group:8 * group + 8] = list(self.codebook_assembly)
        self.codebook_count = 0 if tlast else (count + 1) & 127

    def send_index(self, beats):
        self.index_queue.extend(beats)

    def send_outlier(self, beats):
        self.outlier_queue.extend(beats)

    # job

    def run_job(self, rows, chunks, slot):
        """Run one job on the queued beats and return its result beats.

        Act_ beats queued after the job's last activation beat are treated as
        arriving once the job is done.
        """
        if not 1 <= rows <= ROWS_MAX or not 1 <= chunks <= CHUNKS_MAX:
            raise ValueError("START_CONFIG: rows %d, chunks %d" % (rows, chunks))
        self.job_slot = slot
        for chunk in range(chunks):
            activations = self._take_vector(chunk)
            table = build_table(activations, self.codebook[slot])
            sums = [self._lookup_row(table, rows, chunk, row) for row in range(rows)]
            self._add_outliers(sums, activations, rows, chunk)
            for row in range(rows):
                if chunk == 0:
                    self.accumulator[row] = sums[row]
                else:
                    self.accumulator[row] = sat32(self.accumulator[row] + sums[row])
        self.job_slot = None
        self._drain_idle()
        return result_beats(self.accumulator, rows)

    def _take_vector(self, chunk):
        vector = []
        while len(vector) < COLUMNS:
            if not self.act_queue:
                raise ValueError("activation vector %d incomplete: job cannot finish" % chunk)
            tdata, tuser, tlast = self.act_queue.popleft()
            if tuser != TUSER_ACTIVATION:
                self._take_other(tdata, tuser, tlast)
                continue
            if bool(tlast) != (len(vector) == COLUMNS - 8):
                self.errors.add("ACT_TLAST")
            vector.extend(unpack_bytes(tdata, 8))
        return vector

    def _lookup_row(self, table, rows, chunk, row):
        if not self.index_queue:
            raise ValueError("index row %d of chunk %d missing: job cannot finish" % (row, chunk))
        tdata, tlast = self.index_queue.popleft()
        if bool(tlast) != (row == rows - 1):
            self.errors.add("INDEX_TLAST")
        return wrap32(sum(table[k][(tdata >> (8 * k)) & 0xFF] for k in range(SUBVECTORS)))

    def _add_outliers(self, sums, activations, rows, chunk):
        current = 0
        complete = False
        while True:
            if not self.outlier_queue:
                raise ValueError("outlier list of chunk %d has no TLAST: job cannot finish" % chunk)
            tdata, tlast = self.outlier_queue.popleft()
            for half in range(2):
                row, col, value = decode_triple(tdata >> (32 * half))
                if value == 0:
                    continue

                # a row of R or more completes every row, so the rest of the list is out of range too
                if complete or row >= rows:
                    self.errors.add("OUTLIER_RANGE")
                    complete = True
                    continue
                if row < current:
                    self.errors.add("OUTLIER_ORDER")
                    continue
                current = row
                sums[row] = wrap32(sums[row] + value * activations[col])
            if tlast:
                return


# Lookup cycle model

class Slot:
    __slots__ = ("row", "chunk", "pending", "pending_count", "words", "added", "done", "outliers")

    def __init__(self, row, chunk, indices, outliers):
        self.row = row
        self.chunk = chunk
        self.pending = [0] * BANKS
        self.words = [0] * SUBVECTORS
        for k, index in enumerate(indices):
            self.pending[index & 7] |= 1 << k
            self.words[k] = ((k >> 1) << 5) | (index >> 3)
        self.pending_count = SUBVECTORS
        self.added = 0
        self.done = False
        self.outliers = outliers


def simulate_lookup(lanes, chunk_rows, chunk_outliers, rebuild_cycles=512, rebuild_overhead=3,
                    accum_latency=2):
    """Cycle model of one job's lookups, from START (cycle 0) to the last accumulator write.

    chunk_rows[c][r] holds the 16 indices of row r of chunk c and
    chunk_outliers[c][r] its number of triples. The index stream and the
    activation vectors are never late.
    """
    chunks = len(chunk_rows)
    rows = len(chunk_rows[0])
    lane_slots = [deque() for _ in range(lanes)]
    round_robin = [0] * BANKS

    # table state: chunk, first cycle a lane may request from it
    table_chunk = 0
    table_from = rebuild_cycles + rebuild_overhead
    tables_done_at = [table_from]
    grants = 0

    requests = {}
    outcomes = {}
    next_dispatch = 0
    next_complete = 0
    outlier_free = 0
    chunk_done = [None] * chunks
    grant_read = [None] * chunks
    merged = 0
    bank_reads = 0
    total = rows * chunks
    cycle = 0

    while next_complete < total:
        # L0: older row first, first bank in rotation from (t + l) mod 8
        issued = []
        if cycle >= table_from:
            for lane in range(lanes):
                for slot in lane_slots[lane]:
                    if (slot.chunk ^ table_chunk) & 1 or not slot.pending_count:
                        continue
                    assert slot.chunk == table_chunk, "row slot two chunks away from the table"
                    pending = slot.pending
                    for step in range(BANKS):
                        bank = (cycle + lane + step) & 7
                        mask = pending[bank]
                        if mask:
                            k = (mask & -mask).bit_length() - 1
                            pending[bank] = mask & (mask - 1)
                            slot.pending_count -= 1
                            issued.append((lane, slot, k, bank, slot.words[k]))
                            break
                    break
        requests[cycle] = issued

        # dispatch: one row a cycle to lane r mod L, at most one chunk ahead of the table
        if next_dispatch < total and cycle >= 1:
            chunk, row = divmod(next_dispatch, rows)
            tables_done = sum(1 for start in tables_done_at if start <= cycle)
            slots = lane_slots[row % lanes]
            if len(slots) < 2 and chunk <= tables_done:
                slots.append(Slot(row, chunk, chunk_rows[chunk][row], chunk_outliers[chunk][row]))
                next_dispatch += 1

        # completion: rows leave in order into the outlier unit
        chunk, row = divmod(next_complete, rows)
        slots = lane_slots[row % lanes]
        if slots and slots[0].done and outlier_free <= cycle + 1:
            slot = slots.popleft()
            assert slot.row == row and slot.chunk == chunk, "completion out of row order"
            busy = max(1, (slot.outliers + 1) // 2)
            outlier_free = cycle + 1 + busy
            if row == rows - 1:
                chunk_done[chunk] = cycle + busy + accum_latency
            next_complete += 1

        # X4: lane takes grant or loss of the request made four cycles ago
        for slot, k, bank, granted in outcomes.pop(cycle - 2, ()):
            if granted:
                slot.added += 1
                if slot.added == SUBVECTORS:
                    slot.done = True
            else:
                slot.pending[bank] |= 1 << k
                slot.pending_count += 1

        # M3: bank read, grant count for the rebuild rule
        for slot, k, bank, granted in outcomes.get(cycle - 1, ()):
            if not granted:
                continue
            assert slot.chunk == table_chunk, "lookup read from another chunk's table"
            grants += 1
            if grants == SUBVECTORS * rows:
                grant_read[table_chunk] = cycle
                grants = 0
                if table_chunk + 1 < chunks:
                    table_chunk += 1
                    table_from = cycle + rebuild_cycles + rebuild_overhead
                    tables_done_at.append(table_from)

        # X2: per-bank round robin, every request for the winner's word is served
        by_bank = [[] for _ in range(BANKS)]
        for request in requests.pop(cycle - 2, ()):
            by_bank[request[3]].append(request)
        results = []
        for bank in range(BANKS):
            contenders = by_bank[bank]
            if not contenders:
                continue
            first = round_robin[bank]
            winner = min(contenders, key=lambda request: (request[0] - first) % lanes)
            round_robin[bank] = (winner[0] + 1) % lanes
            bank_reads += 1
            served = 0
            for lane, slot, k, _, word in contenders:
                granted = word == winner[4]
                served += granted
                results.append((slot, k, bank, granted))
            merged += served - 1
        outcomes[cycle] = results

        cycle += 1

    # chunk 0 counts from the START cycle, later chunks from the cycle after the previous one
    chunk_cycles = [chunk_done[0] + 1] + [chunk_done[c] - chunk_done[c - 1] for c in range(1, chunks)]
    return {
        "chunk_done": chunk_done,
        "chunk_cycles": chunk_cycles,
        "grant_read": grant_read,
        "tables_from": tables_done_at,
        "merged": merged,
        "bank_reads": bank_reads,
    }


def random_chunk(rng, rows, outlier_rate):
    indices = [[rng.getrandbits(8) for _ in range(SUBVECTORS)] for _ in range(rows)]
    outliers = [sum(1 for _ in range(COLUMNS) if rng.random() < outlier_rate) for _ in range(rows)]
    return indices, outliers


def chunk_bound(lanes):
    return 600 + 44800 / lanes


def measure_lanes(arguments):
    lanes, repetitions, chunks, rows, seed, rebuild_overhead = arguments
    steady = []
    first = []
    lookup = []
    merged = 0
    for repetition in range(repetitions):
        rng = random.Random(seed * 1000 + repetition)
        chunk_rows = []
        chunk_outliers = []
        for _ in range(chunks):
            indices, outliers = random_chunk(rng, rows, 0.01)
            chunk_rows.append(indices)
            chunk_outliers.append(outliers)
        result = simulate_lookup(lanes, chunk_rows, chunk_outliers, rebuild_overhead=rebuild_overhead)
        first.append(result["chunk_cycles"][0])
        steady.extend(result["chunk_cycles"][1:])
        for c in range(chunks):
            lookup.append(result["grant_read"][c] - result["tables_from"][c] + 1)
        merged += result["merged"]
    return lanes, steady, first, lookup, merged


def command_throughput(options):
    lanes_list = list(range(options.lanes_min, options.lanes_max + 1))
    jobs = [(lanes, options.repetitions, options.chunks, options.rows, options.seed, options.rebuild_overhead)
            for lanes in lanes_list]
    if options.threads > 1:
        from multiprocessing import Pool
        with Pool(options.threads) as pool:
            results = pool.map(measure_lanes, jobs)
    else:
        results = [measure_lanes(job) for job in jobs]

    lines = [
        "rows %d, columns 64, uniform indices, 1%% outliers, %d jobs of %d chunks, seed %d, rebuild 512 + %d"
        % (options.rows, options.repetitions, options.chunks, options.seed, options.rebuild_overhead),
        "%5s %8s %8s %8s %8s %8s %7s %8s" % ("lanes", "lookup", "steady", "max", "chunk0", "bound", "margin",
                                             "merged"),
    ]
    for lanes, steady, first, lookup, merged in results:
        bound = int(chunk_bound(lanes))
        worst = max(steady + first)
        lines.append("%5d %8.0f %8.0f %8d %8d %8d %6.1f%% %8.0f" % (
            lanes, sum(lookup) / len(lookup), sum(steady) / len(steady), max(steady), max(first), bound,
            100.0 * (bound - worst) / bound, merged / (options.repetitions * options.chunks)))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.output:
        with open(options.output, "w") as handle:
            handle.write(text)


# Test case generation

CASE_ROWS = 37
CASE_CHUNKS = 3
CASE_SLOT = 1
CASE_SEED = 37
CASE_LOW_ROW = 20
CASE_HIGH_ROW = CASE_ROWS - 1


def case_activations(rng):
    vectors = []
    for chunk in range(CASE_CHUNKS):
        vector = [rng.randint(-127, 127) for _ in range(COLUMNS)]
        vector[60:64] = [127, 127, 127, 1]
        vectors.append(vector)

    # saturating subvectors in chunk 0, the job's only -128
    vectors[0][0:4] = [127, 127, 127, 127]
    vectors[0][4:8] = [-127, -127, -127, -127]
    vectors[0][8:12] = [-128, 5, -3, 127]
    vectors[1][20:24] = [-127, 127, -127, 127]
    return vectors


def case_codebook(rng):
    codebook = [tuple(rng.randint(-128, 127) for _ in range(4)) for _ in range(CENTROIDS)]
    codebook[0] = (127, 127, 127, 127)
    codebook[1] = (-128, -128, -128, -128)
    codebook[2] = (127, -128, 127, -128)
    return codebook


def extreme_row(table, largest):
    pick = max if largest else min
    return [pick(range(CENTROIDS), key=lambda c: table[k][c]) for k in range(SUBVECTORS)]


def fill_triples(row, remainder, col_large, col_one, value_large):
    """Triples for one row that add exactly remainder, given a[col_large] = 127 and a[col_one] = 1."""
    triples = []
    step = value_large * 127
    while abs(remainder) >= abs(step):
        triples.append((row, col_large, value_large))
        remainder -= step
    value = abs(remainder) // 127 * (1 if remainder > 0 else -1)
    if value:
        triples.append((row, col_large, value))
        remainder -= value * 127
    if remainder:
        triples.append((row, col_one, remainder))
    return triples


def case_job():
    rng = random.Random(CASE_SEED)
    codebook = case_codebook(rng)
    vectors = case_activations(rng)
    tables = [build_table(vector, codebook) for vector in vectors]

    low_row = CASE_LOW_ROW
    high_row = CASE_HIGH_ROW
    merge_indices = [8 * rng.randrange(32) + 3 for _ in range(SUBVECTORS)]
    shared_indices = [rng.getrandbits(8) for _ in range(SUBVECTORS)]

    chunk_rows = []
    for chunk in range(CASE_CHUNKS):
        indices = [[rng.getrandbits(8) for _ in range(SUBVECTORS)] for _ in range(CASE_ROWS)]

        # identical rows, the first six with every index in bank 3
        for row in range(6):
            indices[row] = list(merge_indices)
        for row in range(10, 14):
            indices[row] = list(shared_indices)

        # saturated table entries
        if chunk == 0:
            indices[6][0:3] = [0, 1, 2]
            indices[7][0:2] = [1, 0]
            indices[8][1:3] = [1, 0]

        # rows that run into the INT32 limits in chunk 1 and come back in chunk 2
        indices[low_row] = extreme_row(tables[chunk], chunk == 2)
        indices[high_row] = extreme_row(tables[chunk], chunk < 2)
        chunk_rows.append(indices)

    def table_sum(chunk, row):
        return sum(tables[chunk][k][chunk_rows[chunk][row][k]] for k in range(SUBVECTORS))

    def outlier_sum(chunk, triples, row):
        return sum(value * vectors[chunk][col] for r, col, value in triples if r == row)

    # chunk 0 takes each limit row about half way
    triples0 = [(2, 7, 300), (9, 0, -32768), (9, 3, 32767), (9, 63, 1234), (9, 12, -77), (15, 8, 999)]
    triples0 += fill_triples(low_row, -(1 << 30) - table_sum(0, low_row), 62, 63, -32768)
    triples0 += [(27, 40, -5)]
    triples0 += fill_triples(high_row, (1 << 30) - table_sum(0, high_row), 61, 63, 32767)
    triples0.append((high_row, 11, 3))

    # an even count here, so the empty triple added in mid-list leaves the last beat half empty
    if len(triples0) % 2:
        triples0.insert(0, (1, 9, -1))

    # chunk 1 ends just beyond each limit
    beyond = 123457
    total_low = table_sum(0, low_row) + outlier_sum(0, triples0, low_row)
    total_high = table_sum(0, high_row) + outlier_sum(0, triples0, high_row)
    triples1 = [(0, 61, -32768), (4, 20, 32767), (4, 21, 32767)]
    triples1 += fill_triples(low_row, INT32_MIN - beyond - total_low - table_sum(1, low_row), 62, 63, -32768)
    triples1 += fill_triples(high_row, INT32_MAX + beyond - total_high - table_sum(1, high_row), 60, 63, 32767)

    # an odd count
    if len(triples1) % 2 == 0:
        triples1.insert(0, (0, 5, 17))

    return codebook, vectors, chunk_rows, [triples0, triples1, []]


def case_beats():
    codebook, vectors, chunk_rows, chunk_triples = case_job()
    streams = {
        "codebook": codebook_beats(CASE_SLOT, codebook),
        "act": [beat for vector in vectors for beat in activation_beats(vector)],
        "index": [beat for rows in chunk_rows for beat in index_beats(rows)],
        "outlier": [],
    }

    # chunk 0 carries an empty low triple in mid-list, which is dropped without an order check
    for chunk, triples in enumerate(chunk_triples):
        if chunk == 0:
            words = [triple_word(*triple) for triple in triples]
            words.insert(10, 0)
            streams["outlier"].append(pair_words(words))
        else:
            streams["outlier"].append(outlier_beats(triples))
    return streams, chunk_rows, chunk_triples


def hex_lines(values, digits):
    return ["%0*x" % (digits, value) for value in values]


def run_case(streams, chunks):
    engine = Engine()
    engine.send_act(streams["codebook"])
    engine.send_act(streams["act"][:8 * chunks])
    engine.send_index(streams["index"][:CASE_ROWS * chunks])
    for beats in streams["outlier"][:chunks]:
        engine.send_outlier(beats)
    results = engine.run_job(CASE_ROWS, chunks, CASE_SLOT)
    if engine.errors:
        raise SystemExit("case sets error bits: %s" % sorted(engine.errors))
    if engine.act_queue or engine.index_queue or engine.outlier_queue:
        raise SystemExit("case leaves beats unused")
    return results


def result_sums(beats, rows):
    return [signed(tdata >> (32 * i), 32) for tdata, _ in beats for i in range(4)][:rows]


def command_case(options):
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    directory = os.path.abspath(options.directory)
    shown = os.path.relpath(directory, repository)
    header = "// generated by model/laiwu_gemv_ref.py: python3 model/laiwu_gemv_ref.py case %s" % shown

    streams, chunk_rows, chunk_triples = case_beats()
    results = run_case(streams, CASE_CHUNKS)

    # the limit rows must sit on INT32 saturation after chunk 1
    early = result_sums(run_case(streams, 2), CASE_ROWS)
    limits = (early[CASE_LOW_ROW], early[CASE_HIGH_ROW])
    if limits != (INT32_MIN, INT32_MAX):
        raise SystemExit("case does not saturate the accumulator: %d %d" % limits)

    outlier_stream = [beat for beats in streams["outlier"] for beat in beats]
    files = {
        "job.hex": ["%03x" % CASE_ROWS, "%04x" % CASE_CHUNKS, "%x" % CASE_SLOT],
        "codebook.hex": hex_lines([tdata for tdata, _, _ in streams["codebook"]], 16),
        "act.hex": hex_lines([tdata for tdata, _, _ in streams["act"]], 16),
        "index.hex": hex_lines([tdata for tdata, _ in streams["index"]], 32),
        "outlier.hex": ["%x%016x" % (int(tlast), tdata) for tdata, tlast in outlier_stream],
        "outlier_count.hex": ["%x" % len(outlier_stream)],
        "expected.hex": hex_lines([tdata for tdata, _ in results], 32),
    }
    os.makedirs(directory, exist_ok=True)
    for name, lines in files.items():
        with open(os.path.join(directory, name), "w") as handle:
            handle.write("\n".join([header] + lines) + "\n")

    sums = result_sums(results, CASE_ROWS)
    counts = [[sum(1 for r, _, _ in triples if r == row) for row in range(CASE_ROWS)] for triples in chunk_triples]
    timing = simulate_lookup(16, chunk_rows, counts)
    print("wrote %d files to %s" % (len(files), shown))
    print("triples per chunk %s, outlier beats %d" % ([len(t) for t in chunk_triples], len(outlier_stream)))
    print("rows %d and %d: %d %d after chunk 1, %d %d after chunk 2" % (
        CASE_LOW_ROW, CASE_HIGH_ROW, limits[0], limits[1], sums[CASE_LOW_ROW], sums[CASE_HIGH_ROW]))
    print("16 lanes: %d merged grants, chunk cycles %s" % (timing["merged"], timing["chunk_cycles"]))


def main(argv=None):
    parser = argparse.ArgumentParser(description="laiwu-gemv reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    throughput = commands.add_parser("throughput", help="chunk cycles of the lookup policy against the bound")
    throughput.add_argument("--lanes-min", type=int, default=12)
    throughput.add_argument("--lanes-max", type=int, default=18)
    throughput.add_argument("--rows", type=int, default=1024)
    throughput.add_argument("--chunks", type=int, default=5)
    throughput.add_argument("--repetitions", type=int, default=8)
    throughput.add_argument("--seed", type=int, default=1)
    throughput.add_argument("--rebuild-overhead", type=int, default=3)
    throughput.add_argument("--threads", type=int, default=2)
    throughput.add_argument("--output")

    case = commands.add_parser("case", help="write the generated test case")
    case.add_argument("directory")

    options = parser.parse_args(argv)
    if options.command == "throughput":
        command_throughput(options)
    else:
        command_case(options)


if __name__ == "__main__":
    main()
