import math
import os
import random
import subprocess
import sys
from fractions import Fraction

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
from fps_model import run  # noqa: E402

ONES = (1 << 36) - 1
HERE = os.path.dirname(os.path.abspath(__file__))


# PLAIN DECODING

def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value):
    return value - (1 << 16) if value >= 1 << 15 else value


def point(word):
    return (signed(field(word, 0, 16)), signed(field(word, 16, 16)),
            signed(field(word, 32, 16)), field(word, 48, 20))


def beat_records(beat):
    return [field(beat.tdata, 128 * j, 128) for j in range(beat.count)]


def make_sweep(rng, coords, garbage=True):
    indices = rng.sample(range(1 << 20), len(coords))
    sweep = []
    for (x, y, z), index in zip(coords, indices):
        word = (x & 0xFFFF) | (y & 0xFFFF) << 16 | (z & 0xFFFF) << 32 | index << 48
        if garbage:
            word |= rng.getrandbits(36) << 68 | rng.getrandbits(24) << 104
        sweep.append(word)
    return sweep


def random_coords(rng, n):
    span = rng.choice([1, 3, 40, 2000, 32767])
    pool = [tuple(rng.randint(-span, min(span, 32767)) for _ in range(3))
            for _ in range(max(1, n // rng.choice([1, 1, 2, 4])))]
    return [rng.choice(pool) for _ in range(n)]


# BRUTE FORCE

def brute_force(sweep, k):
    points = [point(word) for word in sweep]
    dist = [ONES] * len(points)
    chosen = [(points[0][3], ONES)]
    current = points[0]
    for _ in range(1, k):
        for i, p in enumerate(points):
            d = sum((p[a] - current[a]) ** 2 for a in range(3))
            dist[i] = min(dist[i], d)
        best = min(range(len(points)), key=lambda i: (-dist[i], points[i][3]))
        current = points[best]
        chosen.append((current[3], dist[best]))
    return chosen


def samples(model):
    return [(field(word, 0, 20), field(word, 20, 36)) for word in model.smp]


def outputs(model):
    return model.ldreq, model.smp, [beat.word() for beat in model.beats]


# INVARIANTS

def check_invariants(model, sweep, n, k, h, r):
    store = {0: list(sweep)}
    heights = {0: 0}
    assert model.max_live <= 1 << h

    # stream words
    assert len(model.smp) == k
    assert [field(word, 56, 1) for word in model.smp] == [0] * (k - 1) + [1]
    assert all(field(word, 57, 7) == 0 for word in model.smp)
    assert field(model.smp[0], 20, 36) == ONES
    assert point(sweep[0])[3] == field(model.smp[0], 0, 20)
    assert len(model.ldreq) == len(model.passes)
    assert model.ldreq[0] == n << 8 | 1 << 28
    assert all(field(word, 48, 16) == 0 for word in model.ldreq)
    iterations = [field(word, 28, 20) for word in model.ldreq]
    assert iterations == sorted(iterations) and max(iterations) <= max(k - 1, 1)

    beat_at = 0
    for trace, word in zip(model.passes, model.ldreq):
        bucket = trace.bucket
        assert field(word, 0, 8) == bucket and field(word, 8, 20) == len(store[bucket])
        assert field(word, 28, 20) == trace.iteration

        # the sequencer answers from what it stored
        loaded = [point(w) for w in store[bucket]]
        assert [(rec.x, rec.y, rec.z, rec.index) for rec in trace.inputs] == loaded

        # split rule and bucket numbers
        assert trace.split == (not trace.first and heights[bucket] < h)
        if trace.split:
            assert trace.left == min(set(range(256)) - set(heights))

        beats = model.beats[beat_at:beat_at + len(trace.beats)]
        beat_at += len(beats)
        assert [b.last for b in beats] == [False] * (len(beats) - 1) + [True]
        left, right = trace.left, bucket
        assert left != right
        per_child = {left: [], right: []}
        for beat in beats:
            assert beat.dest in per_child and 1 <= beat.count <= 4
            assert beat.tdata >> (128 * beat.count) == 0
            words = beat_records(beat)
            assert all(w >> 104 == 0 for w in words)
            per_child[beat.dest] += words

        # every record once, each on its side
        assert sorted(point(w)[3] for ws in per_child.values() for w in ws) == \
            sorted(p[3] for p in loaded)
        assert len(per_child[left]) == trace.left_count
        assert len(per_child[right]) == trace.right_count > 0
        assert trace.left_count + trace.right_count == len(loaded)
        if trace.split:
            assert all(point(w)[trace.axis] < trace.value for w in per_child[left])
            assert all(point(w)[trace.axis] >= trace.value for w in per_child[right])
        else:
            assert trace.left is None
        check_beat_order(trace, beats, per_child)

        # distances: exact minimum over the applied references
        old = {p[3]: (ONES if trace.first else field(w, 68, 36))
               for p, w in zip(loaded, store[bucket])}
        for w in per_child[left] + per_child[right]:
            p = point(w)
            expect = min([old[p[3]]] + [sum((p[a] - ref[a]) ** 2 for a in range(3))
                                        for ref in trace.refs])
            assert field(w, 68, 36) == expect
        assert len(trace.refs) <= r

        if trace.split:
            heights[bucket] += 1
        if per_child[left]:
            store[left] = per_child[left]
            heights[left] = heights[bucket]
        store[right] = per_child[right]
        assert len(heights) <= 1 << h
    assert beat_at == len(model.beats)
    check_splits(model)
    check_scans(model, r)


def check_beat_order(trace, beats, per_child):
    # A full beat leaves on the row that completes it, left before right on a shared row.
    order = {}
    position = {p.index: i for i, p in enumerate(trace.inputs)}
    for child, words in per_child.items():
        indices = [point(w)[3] for w in words]
        for start in range(0, len(indices), 4):
            group = indices[start:start + 4]
            if len(group) == 4:
                key = (0, position[group[-1]] // 4, child != trace.left)
            else:
                key = (1, 0, child != trace.left)
            order[tuple(group)] = key
    got = [tuple(point(w)[3] for w in beat_records(b)) for b in beats]
    assert got == sorted(order, key=order.get)
    for beat, group in zip(beats, got):
        assert beat.dest == (trace.left if order[group][2] is False else trace.bucket)


def check_splits(model):
    for trace in model.passes:
        if not trace.split:
            continue
        coords = [(rec.x, rec.y, rec.z) for rec in trace.inputs]
        widths = [max(c[a] for c in coords) - min(c[a] for c in coords) for a in range(3)]
        axis = widths.index(max(widths))
        value = math.floor(Fraction(sum(c[axis] for c in coords), len(coords)))
        assert (trace.axis, trace.value) == (axis, value)
        assert -32768 <= value <= 32767


def check_scans(model, r):
    for it in model.iterations[1:]:
        ref = it.reference
        pending = {}
        best = None
        for number, low, high, far, count in it.buckets:
            gap = sum(max(low[a] - ref[a], ref[a] - high[a], 0) ** 2 for a in range(3))
            assert (number in it.appended) == (gap < far.dist)
            pending[number] = count
            if count == 0 and (best is None or (-far.dist, far.index) < (-best.dist, best.index)):
                best = far
        assert it.best == best
        far = {number: far for number, _, _, far, _ in it.buckets}
        dirty = [number for number in sorted(pending) if pending[number]]
        if best is None:
            assert it.process == dirty
        else:
            assert it.process == [b for b in dirty
                                  if pending[b] == r or far[b].dist >= best.dist]
        if it.process:
            assert any(p.iteration == it.iteration for p in model.passes)


# SAMPLES AGAINST BRUTE FORCE

@pytest.mark.parametrize("r", [1, 2, 3])
@pytest.mark.parametrize("h", [0, 1, 3, 8])
def test_samples_match_brute_force(r, h):
    rng = random.Random(1000 * r + h)
    for _ in range(40):
        n = rng.randint(1, 70)
        k = rng.randint(1, n)
        sweep = make_sweep(rng, random_coords(rng, n))
        model = run(sweep, n, k, h, r)
        assert samples(model) == brute_force(sweep, k)
        check_invariants(model, sweep, n, k, h, r)


@pytest.mark.parametrize("r", [1, 2, 3])
def test_lidar_cloud_matches_brute_force(r):
    sweep = gen_cases.small_cloud(77, 400)
    model = run(sweep, 400, 60, 5, r)
    assert samples(model) == brute_force(sweep, 60)
    check_invariants(model, sweep, 400, 60, 5, r)


# DESIGN-REVIEW CASES

def test_empty_left_child():
    rng = random.Random(5)
    sweep = make_sweep(rng, [(10, 0, 0), (11, 0, 0), (11, 0, 0), (11, 0, 0)])
    for r in (1, 2, 3):
        model = run(sweep, 4, 3, 1, r)
        split = model.passes[1]
        assert split.split and split.value == 10 and split.left_released
        assert {beat.dest for beat in model.beats} == {0}
        assert model.max_live == 1
        check_invariants(model, sweep, 4, 3, 1, r)


@pytest.mark.parametrize("r", [1, 2, 3])
def test_emptyleft_case(r):
    sweep = gen_cases.emptyleft_cloud()
    n = len(sweep)
    model = run(sweep, n, n, 3, r)
    assert {"adjacent", "identical"} <= gen_cases.empty_lefts(model)
    assert samples(model) == brute_force(sweep, n)
    check_invariants(model, sweep, n, n, 3, r)


@pytest.mark.parametrize("r", [1, 2, 3])
def test_one_point_buckets(r):
    sweep = gen_cases.tiny_cloud()
    model = run(sweep, 5, 5, 8, r)
    assert "single" in gen_cases.empty_lefts(model)
    assert samples(model) == brute_force(sweep, 5)
    check_invariants(model, sweep, 5, 5, 8, r)


@pytest.mark.parametrize("r", [1, 2, 3])
def test_table_word_case(r):
    sweep = gen_cases.clobber_cloud()
    model = run(sweep, 8, 8, 1, r)
    split = model.passes[1]
    assert split.iteration == 2 and split.split and not split.left_released
    assert {0, split.left} <= set(model.iterations[2].appended)
    assert samples(model) == brute_force(sweep, 8)
    check_invariants(model, sweep, 8, 8, 1, r)


@pytest.mark.parametrize("r", [1, 2, 3])
def test_deep_reaches_256_buckets(r):
    sweep = gen_cases.deep_cloud(gen_cases.DEEP_N)
    model = run(sweep, gen_cases.DEEP_N, gen_cases.DEEP_K, 8, r)
    assert model.max_live == 256
    assert model.iterations[-1].live_after == 256
    assert sum(p.count for p in model.passes) <= 300000
    check_invariants(model, sweep, gen_cases.DEEP_N, gen_cases.DEEP_K, 8, r)


@pytest.mark.parametrize("r", [1, 2, 3])
def test_all_distances_zero(r):
    sweep = gen_cases.zero_cloud()
    assert len({point(w)[:3] for w in sweep}) == 4
    model = run(sweep, 6, 6, 2, r)
    empty = [it for it in model.iterations[1:] if not it.process]
    assert empty and all(it.sample == it.best for it in empty)
    assert [d for _, d in samples(model)[4:]] == [0, 0]
    assert samples(model) == brute_force(sweep, 6)
    check_invariants(model, sweep, 6, 6, 2, r)


@pytest.mark.parametrize("r", [1, 2, 3])
def test_single_sample(r):
    sweep = gen_cases.small_cloud(3, 40)
    model = run(sweep, 40, 1, 4, r)
    assert len(model.smp) == 1 and field(model.smp[0], 56, 1) == 1
    assert len(model.ldreq) == 1 and {b.dest for b in model.beats} == {0}
    check_invariants(model, sweep, 40, 1, 4, r)


def test_single_point():
    sweep = gen_cases.small_cloud(4, 1)
    model = run(sweep, 1, 1, 0, 2)
    assert len(model.beats) == 1 and model.beats[0].last and model.beats[0].count == 1


# INPUT FIELDS THE ENGINE IGNORES

@pytest.mark.parametrize("r", [1, 2, 3])
def test_first_load_distance_ignored(r):
    rng = random.Random(r)
    coords = random_coords(rng, 300)
    rng_a, rng_b = random.Random(9), random.Random(9)
    clean = make_sweep(rng_a, coords, garbage=False)
    garbage = make_sweep(rng_b, coords, garbage=True)
    ones = [w | ONES << 68 for w in clean]
    expect = outputs(run(ones, 300, 30, 4, r))
    assert outputs(run(clean, 300, 30, 4, r)) == expect
    assert outputs(run(garbage, 300, 30, 4, r)) == expect


def test_reserved_bits_zero_on_output():
    sweep = gen_cases.small_cloud(8, 200)
    model = run(sweep, 200, 20, 3, 3)
    assert any(w >> 104 for w in sweep)
    for beat in model.beats:
        assert all(w >> 104 == 0 for w in beat_records(beat))


# CASE FILES

def test_case_files_current():
    result = subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
