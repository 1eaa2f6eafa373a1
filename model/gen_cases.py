#!/usr/bin/env python3
"""Generate the bench's case files in tests/cases from the reference model.

Every file in tests/cases is written by this script, so change the script and rerun it
rather than editing a case file.
"""

import argparse
import filecmp
import math
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fps_model import Record, pack_record, run  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
METRE = 250
SENSOR_HEIGHT = 1.8 * METRE


# CLOUDS

def quantize(value):
    return max(-32768, min(32767, int(round(value))))


def ground_ring(rng, count, beams=16):
    points = []
    for _ in range(count):
        elevation = math.radians(-2.0 - 23.0 * rng.randrange(beams) / (beams - 1))
        radius = SENSOR_HEIGHT / math.tan(-elevation)
        azimuth = rng.uniform(-math.pi, math.pi)
        points.append((radius * math.cos(azimuth) + rng.gauss(0, 3),
                       radius * math.sin(azimuth) + rng.gauss(0, 3),
                       -SENSOR_HEIGHT + rng.gauss(0, 4)))
    return points


def box_surface(rng, count, centre, size):
    points = []
    for _ in range(count):
        face = rng.randrange(5)
        u, v, w = rng.random(), rng.random(), rng.random()
        corner = [u * size[0], v * size[1], w * size[2]]
        if face < 4:
            corner[face // 2] = size[face // 2] * (face % 2)
        else:
            corner[2] = size[2]
        points.append((centre[0] - size[0] / 2 + corner[0],
                       centre[1] - size[1] / 2 + corner[1],
                       -SENSOR_HEIGHT + corner[2]))
    return points


def pole(rng, count, centre, height):
    points = []
    for _ in range(count):
        angle = rng.uniform(-math.pi, math.pi)
        points.append((centre[0] + 0.1 * METRE * math.cos(angle),
                       centre[1] + 0.1 * METRE * math.sin(angle),
                       -SENSOR_HEIGHT + rng.uniform(0, height)))
    return points


def clutter(rng, count, reach):
    points = []
    for _ in range(count):
        radius = rng.uniform(2, reach) * METRE
        azimuth = rng.uniform(-math.pi, math.pi)
        points.append((radius * math.cos(azimuth), radius * math.sin(azimuth),
                       -SENSOR_HEIGHT + rng.uniform(0, 3) * METRE))
    return points


def lidar_cloud(rng, n, reach=40.0, scatter=0.0):
    points = clutter(rng, int(n * scatter), reach)
    objects = max(1, n // 400)
    for _ in range(objects):
        distance = rng.uniform(4, reach) * METRE
        bearing = rng.uniform(-math.pi, math.pi)
        centre = (distance * math.cos(bearing), distance * math.sin(bearing))
        size = (rng.uniform(3.8, 5.0) * METRE, rng.uniform(1.6, 2.0) * METRE,
                rng.uniform(1.4, 1.9) * METRE)
        points += box_surface(rng, max(1, n // (5 * objects)), centre, size)
    for _ in range(max(1, objects // 2)):
        distance = rng.uniform(3, reach) * METRE
        bearing = rng.uniform(-math.pi, math.pi)
        centre = (distance * math.cos(bearing), distance * math.sin(bearing))
        points += pole(rng, max(1, n // (20 * objects)), centre, rng.uniform(3, 7) * METRE)
    points += ground_ring(rng, n - len(points))
    points = points[:n]
    points.sort(key=lambda p: math.atan2(p[1], p[0]))
    return [(quantize(x), quantize(y), quantize(z)) for x, y, z in points]


# SWEEP WORDS

def sweep_words(rng, coords):
    indices = rng.sample(range(1 << 20), len(coords))
    words = []
    for (x, y, z), index in zip(coords, indices):
        record = Record(x, y, z, index, rng.getrandbits(36))
        words.append(pack_record(record) | rng.getrandbits(24) << 104)
    return words


# CASES

def workload_cloud():
    rng = random.Random(0x5EED0001)
    return sweep_words(rng, lidar_cloud(rng, 16384, reach=60.0))


def quarter_cloud():
    rng = random.Random(0x5EED0002)
    return sweep_words(rng, lidar_cloud(rng, 4096))


def mixed_cloud():
    rng = random.Random(0x5EED0003)
    return sweep_words(rng, lidar_cloud(rng, 3000))


def chunks_cloud():
    rng = random.Random(0x5EED0005)
    return sweep_words(rng, lidar_cloud(rng, 2500))


def deep_cloud(n):
    rng = random.Random(0x5EED0004)
    return sweep_words(rng, lidar_cloud(rng, n, scatter=0.5))


def clobber_cloud():
    # Search for a cloud in which the scan right after the root's split appends to both
    # new children under every R.
    for seed in range(0x5EED0100, 0x5EED0200):
        rng = random.Random(seed)
        sweep = sweep_words(rng, lidar_cloud(rng, 8, reach=12.0))
        if all(clobbers(run(sweep, 8, 8, 1, r)) for r in (1, 2, 3)):
            return sweep
    raise RuntimeError("no clobber cloud found")


def clobbers(model):
    split = [p for p in model.passes if p.iteration == 2]
    return (len(split) == 1 and split[0].left is not None and not split[0].left_released
            and {0, split[0].left} <= set(model.iterations[2].appended))


def emptyleft_cloud():
    # Search for a cloud whose passes release an empty left child for a bucket of two
    # adjacent values and for one of identical points, under every R.
    for seed in range(0x5EED0600, 0x5EED0800):
        rng = random.Random(seed)
        z = quantize(-SENSOR_HEIGHT)
        coords = []
        x, y = rng.randrange(-3000, 3000), rng.randrange(-3000, 3000)
        coords += [(x, y, z), (x + 1, y, z), (x + 1, y, z), (x + 1, y, z + 1)]
        x, y = rng.randrange(-3000, 3000), rng.randrange(-3000, 3000)
        coords += [(x, y, z)] * 3
        for _ in range(5):
            coords.append((rng.randrange(-3000, 3000), rng.randrange(-3000, 3000),
                           z + rng.randrange(0, 500)))
        rng.shuffle(coords)
        sweep = sweep_words(rng, coords)
        if all({"adjacent", "identical"} <= empty_lefts(run(sweep, len(sweep), len(sweep), 3, r))
               for r in (1, 2, 3)):
            return sweep
    raise RuntimeError("no emptyleft cloud found")


def empty_lefts(model):
    kinds = set()
    for trace in model.passes:
        if not trace.left_released:
            continue
        values = {record[trace.axis] for record in trace.inputs}
        if len(values) == 2 and max(values) - min(values) == 1:
            kinds.add("adjacent")
        if trace.count > 1 and len({record[:3] for record in trace.inputs}) == 1:
            kinds.add("identical")
        if trace.count == 1:
            kinds.add("single")
    return kinds


def zero_cloud():
    rng = random.Random(0x5EED0007)
    coords = lidar_cloud(rng, 4, reach=10.0)
    coords = coords + [coords[2], coords[0]]
    return sweep_words(rng, coords)


def tiny_cloud():
    # Search for a cloud whose passes split a one-point bucket under every R.
    for seed in range(0x5EED0900, 0x5EED0A00):
        sweep = small_cloud(seed, 5)
        if all("single" in empty_lefts(run(sweep, 5, 5, 8, r)) for r in (1, 2, 3)):
            return sweep
    raise RuntimeError("no tiny cloud found")


def small_cloud(seed, n):
    rng = random.Random(seed)
    return sweep_words(rng, lidar_cloud(rng, n, reach=20.0))


# Smallest deep cloud found that fills all 256 rows. The 256th row is written by the
# passes of iteration 408 for R = 1, 439 for R = 2 and 440 for R = 3, so K = 441.
DEEP_N = 1300
DEEP_K = 441


def cases():
    return [
        ("workload", workload_cloud(), 3, 8),
        ("quarter", quarter_cloud(), 6, 6),
        ("mixed", mixed_cloud(), 48, 6),
        ("deep", deep_cloud(DEEP_N), DEEP_K, 8),
        ("chunks", chunks_cloud(), 10, 2),
        ("clobber", clobber_cloud(), 8, 1),
        ("emptyleft", emptyleft_cloud(), 12, 3),
        ("zero", zero_cloud(), 6, 2),
        ("single", small_cloud(0x5EED0008, 1), 1, 0),
        ("tiny", tiny_cloud(), 5, 8),
    ]


# OUTPUT

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def generate(folder, verbose=True):
    for name, sweep, k, h in cases():
        n = len(sweep)
        write_lines(os.path.join(folder, name + ".pts.hex"), sweep, 32)
        for r in (1, 2, 3):
            model = run(sweep, n, k, h, r)
            stem = os.path.join(folder, "%s_r%d" % (name, r))
            write_lines(stem + ".cfg.hex", [n, k, h, len(model.ldreq), len(model.beats), r], 8)
            write_lines(stem + ".ldreq.hex", model.ldreq, 16)
            write_lines(stem + ".smp.hex", model.smp, 16)
            write_lines(stem + ".out.hex", [beat.word() for beat in model.beats], 132)
            if verbose:
                print("%-12s R=%d N=%-6d K=%-4d H=%d loads=%-5d beats=%-6d live=%d"
                      % (name, r, n, k, h, len(model.ldreq), len(model.beats), model.max_live))


def check():
    with tempfile.TemporaryDirectory() as folder:
        generate(folder, verbose=False)
        fresh = sorted(os.listdir(folder))
        _, mismatch, missing = filecmp.cmpfiles(folder, CASES_DIR, fresh, shallow=False)
    for name in mismatch:
        print("differs: %s" % name)
    for name in missing:
        print("missing: %s" % name)
    if mismatch or missing:
        print("%d of %d case files are stale" % (len(mismatch) + len(missing), len(fresh)))
        return 1
    print("%d case files match" % len(fresh))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    args = parser.parse_args()
    if args.check:
        return check()
    os.makedirs(CASES_DIR, exist_ok=True)
    generate(CASES_DIR)
    return 0


if __name__ == "__main__":
    sys.exit(main())
