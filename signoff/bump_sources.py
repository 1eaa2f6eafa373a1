#!/usr/bin/env python3
"""Writes the IR check's feed points at the SoC's bump sites into [power] of a configuration.

Usage: signoff/bump_sources.py ROUTED.def [signoff/avellino_fps.toml]
"""
import re
import sys

# BUMP MAP
# Square array, rails alternating in both directions (checkerboard). Every pad
# centre lies midway between a VDD and a VSS strap on M9 and midway between a
# VSS and a VDD strap on M8, so both rails' straps and crossings pass under it.
PITCH = 43.008           # two strap periods
PAD = 16.0               # smallest pad the SoC may use
FIRST_X = 22.288
FIRST_Y = 11.536
COLUMNS = 6
ROWS = 5
POINT_STEP = 2.0         # feed points along the strap under the pad
LAYER = "M9"

BEGIN = "# BUMP SOURCES (written by signoff/bump_sources.py, do not edit)"
END = "# END BUMP SOURCES"

wire = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                  r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*$")


def read_straps(def_path):
    units = None
    straps = {"VDD": [], "VSS": []}
    net = None
    inside = False
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                name = re.match(r"\s*-\s+(\S+)", line)
                if name:
                    net = name.group(1)
                    continue
                found = wire.search(line)
                if not found or net not in straps or found.group(1) != LAYER:
                    continue
                width, x1, y1 = (int(found.group(index)) for index in (2, 3, 4))
                x2 = int(found.group(5)) if found.group(5) != "*" else x1
                y2 = int(found.group(6)) if found.group(6) != "*" else y1
                if x1 != x2:
                    sys.exit(f"error: {net} {LAYER} wire at y {y1} is not upright")
                straps[net].append((x1 / units, width / units, min(y1, y2) / units, max(y1, y2) / units))
    if units is None or not inside:
        sys.exit(f"error: {def_path} has no units or no SPECIALNETS")
    for net, found in straps.items():
        if not found:
            sys.exit(f"error: {def_path} has no {LAYER} straps on {net}")
    return straps


def bump_sites():
    for column in range(COLUMNS):
        for row in range(ROWS):
            rail = "VDD" if (column + row) % 2 == 0 else "VSS"
            yield rail, FIRST_X + column * PITCH, FIRST_Y + row * PITCH


def feed_points(straps):
    points = {"VDD": [], "VSS": []}
    steps = round(PAD / POINT_STEP)
    for rail, x, y in bump_sites():
        low, high = y - PAD / 2, y + PAD / 2
        under = [strap for strap in straps[rail]
                 if x - PAD / 2 <= strap[0] - strap[1] / 2 and strap[0] + strap[1] / 2 <= x + PAD / 2
                 and strap[2] <= low and high <= strap[3]]
        if not under:
            sys.exit(f"error: no {rail} strap on {LAYER} passes under the pad at ({x:.3f}, {y:.3f})")
        bump = [(strap[0], low + step * POINT_STEP) for strap in under for step in range(steps + 1)]
        points[rail].append(bump)
    return points


def power_block(points):
    lines = [BEGIN,
             f"# {COLUMNS} x {ROWS} bumps at {PITCH} um, {PAD} um pads, points every {POINT_STEP} um on the {LAYER} straps under each pad",
             "[power]"]
    for rail in ("VDD", "VSS"):
        lines.append(f"sources.{rail} = [")
        for bump in points[rail]:
            lines.append("  " + ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in bump) + ",")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__.strip())
    config = sys.argv[2] if len(sys.argv) == 3 else "signoff/avellino_fps.toml"
    points = feed_points(read_straps(sys.argv[1]))
    block = power_block(points)

    with open(config) as text:
        original = text.read()
    if BEGIN in original:
        head, rest = original.split(BEGIN, 1)
        if END not in rest:
            sys.exit(f"error: {config} has no line '{END}'")
        updated = head + block + rest.split(END, 1)[1].lstrip("\n")
    else:
        updated = original.rstrip("\n") + "\n\n" + block
    with open(config, "w") as text:
        text.write(updated)
    for rail, bumps in points.items():
        print(f"{rail}: {len(bumps)} bumps, {sum(len(bump) for bump in bumps)} feed points")


if __name__ == "__main__":
    main()
