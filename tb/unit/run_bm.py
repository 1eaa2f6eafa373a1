#!/usr/bin/env python3
"""Build and run the bucket manager unit test against tb/unit/bm_model.py.

usage: python3 tb/unit/run_bm.py [--quick] [--real-divider]

--real-divider builds with rtl/fps_divider.sv instead of the test's
behavioural divider (random latency of 1 to 20 cycles).
Prints one line per case and 'N passed, N failed' at the end.
"""
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, HERE)
import bm_model  # noqa: E402

BUILD = os.path.join(ROOT, "build", "bm_unit")


REAL_DIV = "--real-divider" in sys.argv


def build(R):
    obj = os.path.join(BUILD, ("R%d_realdiv" if REAL_DIV else "R%d") % R)
    os.makedirs(obj, exist_ok=True)
    exe = os.path.join(obj, "Vfps_bucket_manager_tb")
    srcs = [os.path.join(ROOT, f) for f in (
        "rtl/fps_pkg.sv", "rtl/fps_clock_gate.sv", "tb/models/ICGx1_ASAP7_75t_R.v", "tb/models/fakeram7_256x256.v",
        "rtl/fps_sram_256x256.sv",
        "rtl/fps_divider.sv" if REAL_DIV else "tb/unit/fps_divider_model.sv", "rtl/fps_bucket_manager.sv",
        "tb/unit/fps_bucket_manager_tb.sv")]
    cmd = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique", "-Wno-TIMESCALEMOD", "--top-module", "fps_bucket_manager_tb", "-GR=%d" % R, "--Mdir", obj,
           "-o", "Vfps_bucket_manager_tb"] + srcs
    r = subprocess.run(cmd, capture_output=True, text=True)
    if r.returncode != 0:
        print(r.stdout[-4000:], r.stderr[-4000:])
        raise SystemExit("build failed")
    return exe


def points(n, rng, span, seed):
    random.seed(seed)
    idx = random.sample(range(1 << 20), n)
    out = []
    for i in range(n):
        out.append((random.randint(-span, span - 1), random.randint(-span, span - 1),
                    random.randint(-span, span - 1), idx[i], random.getrandbits(32)))
    return out


def run_case(exe, name, pts, K, H, R, jobs=1, stall=20, seed=1, ref=None):
    d = os.path.join(BUILD, "cases", name)
    os.makedirs(d, exist_ok=True)
    pf = os.path.join(d, "points.txt")
    of = os.path.join(d, "out.txt")
    with open(pf, "w") as f:
        for p in pts:
            f.write("%04x %04x %04x %05x %08x\n" % (p[0] & 0xFFFF, p[1] & 0xFFFF, p[2] & 0xFFFF, p[3], p[4]))
    exp = bm_model.run(pts, K, H, R) * jobs
    if ref is not None:
        # the unit's own model must agree with the project's reference model
        for kind in ("REQ", "SMP"):
            if [x for x in exp if x.startswith(kind)] != [x for x in ref if x.startswith(kind)]:
                print("FAIL %s: tb/unit/bm_model.py disagrees with the case files on %s" % (name, kind))
                return False
    r = subprocess.run([exe, "+points=" + pf, "+out=" + of, "+K=%d" % K, "+H=%d" % H,
                        "+jobs=%d" % jobs, "+stall=%d" % stall, "+verilator+seed+%d" % seed, "+verilator+rand+reset+2"],
                       capture_output=True, text=True, timeout=1800)
    log = r.stdout + r.stderr
    with open(os.path.join(d, "sim.log"), "w") as f:
        f.write(log)
    ok = ("errors=0" in log) and r.returncode == 0
    got = open(of).read().split("\n") if os.path.exists(of) else []
    got = [g for g in got if g]
    msg = ""
    for kind in ("REQ", "PASS", "SMP", "ROW", "END"):
        e = [x for x in exp if x.startswith(kind)]
        g = [x for x in got if x.startswith(kind)]
        if e != g:
            ok = False
            for i in range(max(len(e), len(g))):
                ei = e[i] if i < len(e) else None
                gi = g[i] if i < len(g) else None
                if ei != gi:
                    msg += "\n  %s #%d expected %s\n  %s #%d got      %s" % (kind, i, ei, kind, i, gi)
                    break
    if "ERROR" in log:
        msg += "\n  " + "\n  ".join([l for l in log.split("\n") if "ERROR" in l][:5])
    info = [l for l in log.split("\n") if l.startswith("bm unit test")]
    print("%s %s (N=%d K=%d H=%d R=%d jobs=%d stall=%d) %s%s" % (
        "PASS" if ok else "FAIL", name, len(pts), K, H, R, jobs, stall,
        info[0].split(":", 1)[1].strip() if info else "", msg))
    sys.stdout.flush()
    return ok


def xcheck():
    """Four-state check (Icarus): outputs known after reset and through a short job."""
    d = os.path.join(BUILD, "xcheck")
    os.makedirs(d, exist_ok=True)
    vvp = os.path.join(d, "xcheck.vvp")
    srcs = [os.path.join(ROOT, f) for f in (
        "rtl/fps_pkg.sv", "rtl/fps_clock_gate.sv", "tb/models/ICGx1_ASAP7_75t_R.v", "tb/models/fakeram7_256x256.v",
        "rtl/fps_sram_256x256.sv",
        "rtl/fps_divider.sv", "rtl/fps_bucket_manager.sv", "tb/unit/fps_bucket_manager_xcheck_tb.sv")]
    r = subprocess.run(["iverilog", "-g2012", "-o", vvp, "-s", "fps_bucket_manager_xcheck_tb"] + srcs,
                       capture_output=True, text=True)
    log = r.stdout + r.stderr
    if r.returncode == 0:
        r = subprocess.run(["vvp", "-n", vvp], capture_output=True, text=True, timeout=600)
        log += r.stdout + r.stderr
    ok = "PASS fps_bucket_manager_xcheck" in log
    print("%s xcheck (Icarus, four-state)%s" % ("PASS" if ok else "FAIL",
          "" if ok else "\n  " + "\n  ".join(log.strip().split("\n")[-8:])))
    return ok


def project_cases():
    """The bench's case files (model/gen_cases.py): expected REQ and SMP lines from
    the project's reference model, for the same check on the unit."""
    folder = os.path.join(ROOT, "tests", "cases")
    out = []
    if not os.path.isdir(folder):
        return out
    for f in sorted(os.listdir(folder)):
        if not f.endswith(".cfg.hex"):
            continue
        stem = f[:-len(".cfg.hex")]
        name = stem.rsplit("_r", 1)[0]
        cfg = [int(x, 16) for x in open(os.path.join(folder, f)).read().split()]
        n, k, h, r = cfg[0], cfg[1], cfg[2], cfg[5]
        pts = []
        for w in open(os.path.join(folder, name + ".pts.hex")).read().split():
            v = int(w, 16)
            sx = lambda u: u - 0x10000 if u & 0x8000 else u
            pts.append((sx(v & 0xFFFF), sx((v >> 16) & 0xFFFF), sx((v >> 32) & 0xFFFF),
                        (v >> 48) & 0xFFFFF, (v >> 68) & 0xFFFFFFFF))
        exp = []
        for w in open(os.path.join(folder, stem + ".ldreq.hex")).read().split():
            v = int(w, 16)
            exp.append("REQ %d %d %d" % (v & 0xFF, (v >> 8) & 0xFFFFF, (v >> 28) & 0xFFFFF))
        for w in open(os.path.join(folder, stem + ".smp.hex")).read().split():
            v = int(w, 16)
            exp.append("SMP %d %x %d" % (v & 0xFFFFF, (v >> 20) & ((1 << 36) - 1), (v >> 56) & 1))
        out.append((stem, pts, n, k, h, r, exp))
    return out


def main():
    quick = "--quick" in sys.argv
    cases = []
    # name, n, span, K, H, R, jobs, stall, seed
    cases += [
        ("tiny_k1", 5, 100, 1, 0, 2, 1, 20, 1),
        ("tiny_k2", 5, 100, 2, 1, 2, 1, 20, 2),
        ("small_h0", 40, 1000, 10, 0, 2, 1, 20, 3),
        ("small_h2", 60, 1000, 20, 2, 2, 2, 30, 4),
        ("dup_zero", 30, 2, 30, 3, 2, 1, 20, 5),
        ("h8_r1", 300, 20000, 60, 8, 1, 1, 10, 6),
        ("h4_r3", 200, 32768, 80, 4, 3, 1, 40, 7),
        ("h8_r2", 700, 32768, 120, 8, 2, 1, 0, 8),
        ("edge_n8_h1", 8, 4, 8, 1, 2, 1, 30, 9),
    ]
    if not quick:
        cases += [
            ("big_h8_r2", 3000, 32768, 300, 8, 2, 1, 15, 10),
            ("dup_h6_r3", 500, 3, 200, 6, 3, 1, 25, 11),
            ("h5_r1_stall", 400, 500, 150, 5, 1, 2, 60, 12),
        ]
    exes = {}
    npass = nfail = 0
    if xcheck():
        npass += 1
    else:
        nfail += 1
    for (name, n, span, K, H, R, jobs, stall, seed) in cases:
        if R not in exes:
            exes[R] = build(R)
        pts = points(n, None, span, seed)
        if run_case(exes[R], name, pts, K, H, R, jobs, stall, seed):
            npass += 1
        else:
            nfail += 1
    for (stem, pts, n, K, H, R, ref) in project_cases():
        if quick and n > 2000:
            continue
        if R not in exes:
            exes[R] = build(R)
        if run_case(exes[R], "case_" + stem, pts, K, H, R, 1, 20, 99, ref=ref):
            npass += 1
        else:
            nfail += 1
    print("%d passed, %d failed" % (npass, nfail))
    return 1 if nfail else 0


if __name__ == "__main__":
    sys.exit(main())
