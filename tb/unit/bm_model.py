"""Reference of the bucket manager's visible behaviour, for the unit test.

Runs the bucket-based FPS of the Avellino-FPS specification on a list of points and returns the
lines that tb/unit/fps_bucket_manager_tb.sv prints: load requests, pass
settings, samples and the final table rows of the live buckets.
"""

ALL1 = (1 << 36) - 1
M16 = 0xFFFF


def d2(p, q):
    return sum((p[a] - q[a]) ** 2 for a in range(3))


def key(r):
    # record order: larger dist, then lower index
    return (r[4], -r[3])


def box_dist(lo, hi, s):
    t = 0
    for a in range(3):
        if s[a] < lo[a]:
            e = lo[a] - s[a]
        elif s[a] > hi[a]:
            e = s[a] - hi[a]
        else:
            e = 0
        t += e * e
    return t


def rec_bits(r):
    x, y, z, idx, dist = r
    return (x & M16) | ((y & M16) << 16) | ((z & M16) << 32) | (idx << 48) | (dist << 68)


def ref_bits(r):
    x, y, z = r[0], r[1], r[2]
    return (x & M16) | ((y & M16) << 16) | ((z & M16) << 32)


class Bucket:
    def __init__(self, recs, height, H):
        self.count = len(recs)
        self.lo = [min(r[a] for r in recs) for a in range(3)]
        self.hi = [max(r[a] for r in recs) for a in range(3)]
        self.sum = [sum(r[a] for r in recs) for a in range(3)]
        self.far = max(recs, key=key)
        self.height = height
        self.pend = []
        self.axis = None
        self.value = None
        if height < H:
            w = [self.hi[a] - self.lo[a] for a in range(3)]
            if w[0] >= w[1] and w[0] >= w[2]:
                ax = 0
            elif w[1] >= w[2]:
                ax = 1
            else:
                ax = 2
            self.axis = ax
            self.value = self.sum[ax] // self.count

    def lo_row(self):
        v = 0
        for a in range(3):
            v |= (self.lo[a] & M16) << (16 * a)
            v |= (self.hi[a] & M16) << (48 + 16 * a)
            v |= (self.sum[a] & ((1 << 36) - 1)) << (96 + 36 * a)
        v |= self.count << 204
        v |= self.height << 225
        v |= 1 << 229
        if self.axis is not None:
            v |= self.axis << 230
            v |= (self.value & M16) << 232
        return v

    def hi_row(self):
        v = rec_bits(self.far)
        for i, s in enumerate(self.pend):
            v |= ref_bits(s) << (104 + 48 * i)
        v |= len(self.pend) << 248
        return v


def run(points, K, H, R):
    """points: list of (x, y, z, index, dist) in sweep order."""
    out = []
    recs = {0: [tuple(p) for p in points]}
    table = {}
    live = set([0])
    N = len(points)
    out.append("REQ %d %d %d" % (0, N, 1))
    s0 = points[0]
    samples = [(s0[0], s0[1], s0[2], s0[3], ALL1)]
    out.append("SMP %d %x %d" % (s0[3], ALL1, 1 if K == 1 else 0))

    def do_pass(it, b, refs, first, split, axis, value, left_num, height, itmax):
        line = "PASS %d %d %s %d %s %s %d" % (
            it, b, ("%d" % left_num) if split else "-", 1 if split else 0,
            ("%d" % axis) if split else "-", ("%x" % (value & M16)) if split else "-", len(refs))
        for r in refs:
            line += " %x" % ref_bits(r)
        out.append(line)
        left, right = [], []
        for r in recs[b]:
            old = ALL1 if first else r[4]
            nd = old
            for q in refs:
                nd = min(nd, d2(r, q))
            nr = (r[0], r[1], r[2], r[3], nd)
            if itmax is None or key(nr) > key(itmax):
                itmax = nr
            if split and nr[axis] < value:
                left.append(nr)
            else:
                right.append(nr)
        ch = height + (1 if split else 0)
        if left:
            recs[left_num] = left
            table[left_num] = Bucket(left, ch, H)
            live.add(left_num)
        recs[b] = right
        table[b] = Bucket(right, ch, H)
        return itmax

    # root's first pass
    itmax = do_pass(1, 0, [s0], True, False, 0, 0, 0, 0, None)
    if K > 1:
        samples.append(itmax)
        out.append("SMP %d %x %d" % (itmax[3], itmax[4], 1 if K == 2 else 0))
    for k in range(2, K):
        s = samples[k - 1]
        best = None
        dirty = []
        for b in sorted(live):
            bk = table[b]
            if box_dist(bk.lo, bk.hi, s) < bk.far[4]:
                bk.pend.append(s)
            if bk.pend:
                dirty.append(b)
            elif best is None or key(bk.far) > key(best):
                best = bk.far
        plist = [b for b in dirty
                 if len(table[b].pend) == R or best is None or table[b].far[4] >= best[4]]
        for b in plist:
            out.append("REQ %d %d %d" % (b, table[b].count, k))
        itmax = best
        for b in plist:
            bk = table[b]
            split = bk.height < H
            free = min(n for n in range(256) if n not in live) if split else 0
            itmax = do_pass(k, b, bk.pend, False, split, bk.axis, bk.value, free, bk.height, itmax)
        samples.append(itmax)
        out.append("SMP %d %x %d" % (itmax[3], itmax[4], 1 if k == K - 1 else 0))
    for b in sorted(live):
        out.append("ROW %d %064x %064x" % (b, table[b].lo_row(), table[b].hi_row()))
    out.append("END %d" % len(samples))
    return out
