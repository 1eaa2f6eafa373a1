#!/usr/bin/env python3
import re
import sys

# IDLE STAGES
# Every gated data register of a lane, with the valid of the row that its stage takes
# (lane_take is row_valid and the lane's bit of row_lane_valid, both load unit registers).
# A stage is idle at a rising edge of clk when that valid is low or hold is high just
# before the edge, so a lane that a partial row leaves empty is idle from its read register
# on. An idle stage's register must not change. The condition is rebuilt from the valid
# and hold registers rather than read from the clock gate's enable, so a gate with a wrong
# enable is caught. A change away from a rising edge of clk counts as a change while idle.
# The reference point (cfg_refs) is one configuration register shared by every lane. It
# changes for all lanes at once between iterations and is not watched.
RULES = {
    "u_lane": {
        "read_rec": "lane_take",
        "out_rec": "chain_valid",  # top bit, the last distance unit's valid
    },
    "u_distance": {
        "s1_rec": "in_valid",
        "s1_magnitude": "in_valid",
        "s2_rec": "s1_valid",
        "s2_sum": "s1_valid",
        "s2_carry": "s1_valid",
        "s3_rec": "s2_valid",
    },
}

# Neither load shifts, so scan_en is not traced.
EXTRA = {"u_lane": ["clk", "hold"], "u_distance": ["hold"]}


def config():
    print("`verilator_config")
    print('tracing_off -scope "*"')
    for scope, rules in RULES.items():
        for name in sorted(set(rules) | set(rules.values()) | set(EXTRA[scope])):
            print(f'tracing_on -scope "*.{scope}.{name}"')


def fail(message):
    print(f"FAIL {message}")
    sys.exit(2)


def read(load, path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{load}: {error}")
    if not text.strip():
        fail(f"{load}: empty trace {path}")
    parts = re.match(r"(.*?)\$enddefinitions\s+\$end(.*)", text, re.S)
    if not parts:
        fail(f"{load}: no end of definitions in {path}")
    head, body = parts.groups()

    # HEADER
    scope = []
    signals = {}  # (scope path, name) -> (code, width)
    for match in re.finditer(r"\$(\w+)\s(.*?)\$end|(\S+)", head, re.S):
        keyword, content, stray = match.groups()
        if stray:
            fail(f"{load}: unparsed header text {stray!r}")
        fields = content.split()
        if keyword == "scope":
            scope.append(fields[1])
        elif keyword == "upscope":
            scope.pop()
        elif keyword == "var":
            signals[(".".join(scope), fields[3])] = (fields[2], int(fields[1]))
        elif keyword not in ("version", "timescale", "date", "comment"):
            fail(f"{load}: unparsed header keyword ${keyword}")

    # WATCHED REGISTERS
    def code(path, name):
        if (path, name) not in signals:
            fail(f"{load}: {name} is not traced in {path}")
        return signals[(path, name)][0]

    watched = []  # path.name, code, width, valid code, hold code
    clock = None
    for path, name in sorted(signals):
        kind = path.rsplit(".", 1)[-1]
        if kind == "u_lane" and clock is None:
            clock = code(path, "clk")
        if name in RULES.get(kind, {}):
            watched.append((f"{path}.{name}", signals[(path, name)][0], signals[(path, name)][1],
                            code(path, RULES[kind][name]), code(path, "hold")))
    if not watched:
        fail(f"{load}: no operand registers found in the trace")
    lanes = len({name.split(".u_lane")[0] for name, *_ in watched})

    # VALUE CHANGES
    values = {}
    pending = {}
    cycles = idle = taken = toggles = 0
    offenders = []

    def settle(time):
        nonlocal cycles, idle, taken, toggles
        rising = values.get(clock) == "0" and pending.get(clock) == "1"
        cycles += rising
        for name, register, width, valid, hold in watched:
            take = rising and values[valid][0] == "1" and values[hold] == "0"
            if rising:
                taken += take
                idle += not take
            old = values.get(register)
            new = pending.get(register)
            if take or old is None or new is None:
                continue
            changed = sum(a != b for a, b in zip(old.zfill(width), new.zfill(width)))
            toggles += changed
            if changed and len(offenders) < 5:
                offenders.append(f"{name} changed {changed} bits at {time} while its stage was idle")
        values.update(pending)
        pending.clear()

    time = None
    for number, line in enumerate(body.splitlines(), start=text.count("\n", 0, len(text) - len(body)) + 1):
        line = line.strip()
        if not line:
            continue
        if re.fullmatch(r"#\d+", line):
            if time is not None:
                settle(time)
            time = int(line[1:])
        elif re.fullmatch(r"[01xz]\S+", line):
            pending[line[1:]] = line[0]
        elif re.fullmatch(r"b[01xz]+ \S+", line):
            value, changed = line[1:].split()
            pending[changed] = value
        else:
            fail(f"{load}: unparsed line {number}: {line}")
    if time is None:
        fail(f"{load}: the trace has no value changes")
    settle(time)
    if cycles == 0:
        fail(f"{load}: no rising edge of clk in the trace")

    bits = sum(width for _, _, width, _, _ in watched)
    print(f"{load}: {len(watched)} registers ({bits} bits) in {lanes} lanes, {cycles} cycles, "
          f"{taken} stage cycles with a row and {idle} idle, {toggles} toggles while idle")
    for line in offenders:
        print(f"  {line}")
    return toggles


if __name__ == "__main__":
    if sys.argv[1:] == ["config"]:
        config()
    elif len(sys.argv) == 3:
        sys.exit(1 if read(sys.argv[1], sys.argv[2]) else 0)
    else:
        fail("usage: held.py config | held.py LOAD TRACE")
