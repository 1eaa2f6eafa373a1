"""Transaction-level reference model of the Avellino-FPS engine."""

from dataclasses import dataclass, field
from typing import List, NamedTuple, Optional

DIST_ONES = (1 << 36) - 1
TABLE_ROWS = 256
LANES = 4


# RECORDS

class Record(NamedTuple):
    x: int
    y: int
    z: int
    index: int
    dist: int

    def coord(self, axis):
        return self[axis]


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack_record(word):
    return Record(signed16(word), signed16(word >> 16), signed16(word >> 32),
                  (word >> 48) & 0xFFFFF, (word >> 68) & DIST_ONES)


def pack_record(record):
    return ((record.x & 0xFFFF) | (record.y & 0xFFFF) << 16
            | (record.z & 0xFFFF) << 32 | (record.index & 0xFFFFF) << 48
            | (record.dist & DIST_ONES) << 68)


def squared_distance(record, ref):
    return sum((record[a] - ref[a]) ** 2 for a in range(3))


def greater(a, b):
    return a.dist > b.dist or (a.dist == b.dist and a.index < b.index)


def keep_max(best, candidate):
    # Equal records keep the one seen first, so only a strict win replaces it.
    if best is None or greater(candidate, best):
        return candidate
    return best


def box_distance(ref, low, high):
    total = 0
    for a in range(3):
        if ref[a] < low[a]:
            total += (low[a] - ref[a]) ** 2
        elif ref[a] > high[a]:
            total += (ref[a] - high[a]) ** 2
    return total


# STREAM WORDS

def ldreq_word(bucket, count, iteration):
    return (bucket & 0xFF) | (count & 0xFFFFF) << 8 | (iteration & 0xFFFFF) << 28


def smp_word(record, last):
    return (record.index & 0xFFFFF) | (record.dist & DIST_ONES) << 20 | int(last) << 56


@dataclass
class Beat:
    dest: int
    records: List[Record]
    last: bool = False

    @property
    def count(self):
        return len(self.records)

    @property
    def tdata(self):
        data = 0
        for slot, record in enumerate(self.records):
            data |= pack_record(record) << (128 * slot)
        return data

    @property
    def tkeep(self):
        return (1 << (16 * self.count)) - 1

    def word(self):
        return int(self.last) << 524 | self.dest << 516 | self.count << 512 | self.tdata


# BUCKET TABLE

@dataclass
class Bucket:
    number: int
    live: bool = False
    height: int = 0
    low: tuple = (0, 0, 0)
    high: tuple = (0, 0, 0)
    sums: tuple = (0, 0, 0)
    count: int = 0
    far: Optional[Record] = None
    axis: int = 0
    value: int = 0
    pending: list = field(default_factory=list)


@dataclass
class Child:
    number: int
    records: list = field(default_factory=list)
    queue: list = field(default_factory=list)


@dataclass
class PassTrace:
    iteration: int
    bucket: int
    count: int
    refs: list
    first: bool
    split: bool
    axis: int
    value: int
    left: Optional[int]
    left_count: int
    right_count: int
    inputs: list
    beats: list
    left_released: bool


@dataclass
class IterationTrace:
    iteration: int
    reference: Optional[Record]
    appended: list
    clean: list
    best: Optional[Record]
    process: list
    sample: Optional[Record]
    live_after: int
    buckets: list = field(default_factory=list)


def split_of(low, high, sums, count):
    widths = [high[a] - low[a] for a in range(3)]
    axis = widths.index(max(widths))
    return axis, sums[axis] // count


# ENGINE

class FpsModel:
    def __init__(self, refs_per_pass):
        if not 1 <= refs_per_pass <= 3:
            raise ValueError("R must be 1 to 3")
        self.r = refs_per_pass

    def run(self, sweep, n, k, h):
        if not (1 <= n < (1 << 20) and 1 <= k <= n and 0 <= h <= 8):
            raise ValueError("job parameters out of range")
        if len(sweep) != n:
            raise ValueError("sweep holds %d records, N is %d" % (len(sweep), n))

        self.n, self.k, self.h = n, k, h
        self.table = [Bucket(b) for b in range(TABLE_ROWS)]
        self.stored = {}
        self.ldreq = []
        self.smp = []
        self.beats = []
        self.passes = []
        self.iterations = []
        self.samples = []
        self.max_live = 0

        # root's first pass
        records = [unpack_record(word) for word in sweep]
        root = self.table[0]
        root.live = True
        root.count = n
        self._emit_sample(records[0]._replace(dist=DIST_ONES))
        maximum = None
        for record in self._run_pass(0, 1, records, first=True):
            maximum = keep_max(maximum, record)
        self.iterations.append(IterationTrace(1, records[0], [], [], None, [0],
                                              maximum if k > 1 else None, self._live_count()))
        if k > 1:
            self._emit_sample(maximum)

        for iteration in range(2, k):
            self._iterate(iteration)
        return self

    # ITERATION

    def _iterate(self, iteration):
        reference = self.samples[-1]

        # prune scan
        appended = []
        for bucket in self._live():
            if box_distance(reference, bucket.low, bucket.high) < bucket.far.dist:
                bucket.pending.append(reference)
                appended.append(bucket.number)
                assert len(bucket.pending) <= self.r

        # process list
        clean = [b for b in self._live() if not b.pending]
        best = None
        for bucket in clean:
            best = keep_max(best, bucket.far)
        dirty = [b for b in self._live() if b.pending]
        if best is None:
            process = dirty
        else:
            process = [b for b in dirty
                       if len(b.pending) == self.r or b.far.dist >= best.dist]
        process = [b.number for b in process]
        snapshot = [(b.number, b.low, b.high, b.far, len(b.pending)) for b in self._live()]

        # passes and selection
        maximum = best
        for number in process:
            for record in self._run_pass(number, iteration, self.stored[number]):
                maximum = keep_max(maximum, record)
        self.iterations.append(IterationTrace(iteration, reference, appended,
                                              [b.number for b in clean], best, process,
                                              maximum, self._live_count(), snapshot))
        self._emit_sample(maximum)

    # PASS

    def _run_pass(self, number, iteration, records, first=False):
        bucket = self.table[number]
        assert bucket.live and bucket.count == len(records) > 0
        self.ldreq.append(ldreq_word(number, len(records), iteration))

        refs = [(s.x, s.y, s.z) for s in ([self.samples[0]] if first else bucket.pending)]
        split = not first and bucket.height < self.h
        axis, value = bucket.axis, bucket.value
        right = Child(number)
        left = Child(self._lowest_free()) if split else None
        if left is not None:
            self.table[left.number].live = True

        # Chunks of 1,024 records start on a row boundary, so rows simply follow the load.
        beats = []
        produced = []
        for start in range(0, len(records), LANES):
            for record in records[start:start + LANES]:
                dist = DIST_ONES if first else record.dist
                for ref in refs:
                    dist = min(dist, squared_distance(record, ref))
                record = record._replace(dist=dist)
                produced.append(record)
                child = left if split and record.coord(axis) < value else right
                child.records.append(record)
                child.queue.append(record)
            for child in (left, right):
                if child is not None and len(child.queue) >= LANES:
                    beats.append(Beat(child.number, child.queue[:LANES]))
                    del child.queue[:LANES]

        # partial beats
        for child in (left, right):
            if child is not None and child.queue:
                beats.append(Beat(child.number, child.queue))
        beats[-1].last = True
        self.beats.extend(beats)

        # child rows
        height = bucket.height + 1 if split else bucket.height
        assert right.records
        released = left is not None and not left.records
        if released:
            self.table[left.number].live = False
        for child in (left, right):
            if child is None or not child.records:
                continue
            self._write_row(child, height)
            self.stored[child.number] = child.records
        self.max_live = max(self.max_live, self._live_count())

        self.passes.append(PassTrace(iteration, number, len(records), refs, first, split,
                                     axis, value,
                                     left.number if left else None,
                                     len(left.records) if left else 0,
                                     len(right.records), records, beats, released))
        return produced

    def _write_row(self, child, height):
        row = self.table[child.number]
        records = child.records
        row.live = True
        row.height = height
        row.low = tuple(min(r[a] for r in records) for a in range(3))
        row.high = tuple(max(r[a] for r in records) for a in range(3))
        row.sums = tuple(sum(r[a] for r in records) for a in range(3))
        row.count = len(records)
        row.far = None
        for record in records:
            row.far = keep_max(row.far, record)
        row.pending = []
        if height < self.h:
            row.axis, row.value = split_of(row.low, row.high, row.sums, row.count)
        else:
            row.axis, row.value = 0, 0

    # HELPERS

    def _emit_sample(self, record):
        self.samples.append(record)
        self.smp.append(smp_word(record, len(self.samples) == self.k))

    def _live(self):
        return [b for b in self.table if b.live]

    def _live_count(self):
        return sum(b.live for b in self.table)

    def _lowest_free(self):
        for bucket in self.table:
            if not bucket.live:
                return bucket.number
        raise AssertionError("no free bucket number")


def run(sweep, n, k, h, r):
    """Run one job and return the model with its ldreq, smp and beats."""
    return FpsModel(r).run(sweep, n, k, h)
