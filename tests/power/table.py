#!/usr/bin/env python3
import os
import re
import sys
import textwrap

LOADS = ("workload", "quarter", "idle")
HEADINGS = ("Back-to-back", "Quarter load", "Idle")
LIMITS = {"idle": 15.0, "quarter": 45.0}
MIN_ANNOTATED_PCT = 95.0


def read_result(path):
    result = {"group": {}}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "group" and len(fields) == 6:
                result["group"][fields[1]] = [float(value) for value in fields[2:]]
            elif fields[0] in ("macros", "pins", "nets") and len(fields) == 2:
                result[fields[0]] = int(fields[1])
            elif fields[0] == "annotated" and len(fields) == 3:
                result["annotated"] = (int(fields[1]), float(fields[2]))
            elif fields[0] == "unannotated_drivers" and len(fields) == 3:
                result["unannotated_drivers"] = fields[1:]
            else:
                raise SystemExit("POWER FAIL: %s: line not understood: %s" % (path, line.rstrip()))
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
        if group not in result["group"]:
            raise SystemExit("POWER FAIL: %s has no %s group" % (path, group))
    for key in ("macros", "pins", "nets", "annotated", "unannotated_drivers"):
        if key not in result:
            raise SystemExit("POWER FAIL: %s has no %s line" % (path, key))
    return result


def read_run(build, load):
    with open(os.path.join(build, load + ".record.log")) as log:
        text = log.read()
    test = re.search(r"^test (\S+) seed (\d+) core period ([0-9.]+) ns$", text, re.M)
    window = re.search(r"^POWER WINDOW cycles (\d+) (\d+)$", text, re.M)
    if not test or not window:
        raise SystemExit("POWER FAIL: %s.record.log names no test or window" % load)
    return test.groups(), (int(window.group(1)), int(window.group(2)))


def simple_table(caption, rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [".. table:: " + caption, "", rule]
    for index, row in enumerate(rows):
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def main():
    build, table_path, summary_path, database, parasitics, rtl = sys.argv[1:7]
    parasitics = "the parasitics of " + parasitics if parasitics else "parasitics estimated from placement"
    results = {load: read_result(os.path.join(build, load + ".power.txt")) for load in LOADS}
    runs = {load: read_run(build, load) for load in LOADS}

    def mw(value):
        return "%.3f" % value

    def cells(load):
        groups = results[load]["group"]
        return sum(groups[name][3] for name in ("Sequential", "Combinational", "Clock"))

    def other(load, column):
        groups = results[load]["group"]
        return groups["Sequential"][column] + groups["Combinational"][column]

    macros = sorted({results[load]["macros"] for load in LOADS})
    workload = cells("workload")
    if workload <= 0:
        raise SystemExit("POWER FAIL: workload power is %.6f mW" % workload)
    ratios = {load: 100.0 * cells(load) / workload for load in LOADS}
    rows = [["Power (mW)"] + list(HEADINGS)]
    rows.append(["Clock network"] + [mw(results[load]["group"]["Clock"][3]) for load in LOADS])
    rows.append(["Other cells, internal"] + [mw(other(load, 0)) for load in LOADS])
    rows.append(["Other cells, switching"] + [mw(other(load, 1)) for load in LOADS])
    rows.append(["Other cells, leakage"] + [mw(other(load, 2)) for load in LOADS])
    rows.append(["Standard cells"] + [mw(cells(load)) for load in LOADS])
    rows.append(["SRAM macros (%s), estimate" % "/".join(str(count) for count in macros)]
                + [mw(results[load]["group"]["Macro"][3]) for load in LOADS])
    rows.append(["Total"] + [mw(results[load]["group"]["Total"][3]) for load in LOADS])
    rows.append(["Standard cells against back-to-back"]
                + ["%.1f%%%s" % (ratios[load], ", limit %.0f%%" % LIMITS[load] if load in LIMITS else "")
                   for load in LOADS])
    rows.append(["Pins annotated, at least %.0f%%" % MIN_ANNOTATED_PCT]
                + ["%.1f%%" % results[load]["annotated"][1] for load in LOADS])
    rows.append(["Bench run"] + ["``test=%s`` seed %s" % runs[load][0][:2] for load in LOADS])
    rows.append(["Window (core cycles)"] + ["%d to %d" % runs[load][1] for load in LOADS])

    periods = sorted({runs[load][0][2] for load in LOADS})
    drivers = results["workload"]["unannotated_drivers"]
    caption = "Power at TT, 0.7 V, 25 C with the bench's activity"
    notes = [
        "The figures come from %s with %s, and the activity from the bench on RTL %s at a core period of %s ns, "
        "replayed into the netlist. The clock network row is the report's clock group (clock buffers, inverters "
        "and gates with the wires they drive), and the other rows add up its sequential and combinational groups. "
        "The SRAM macros are an estimate, because their models are typical only, and the ratios leave them out."
        % (database, parasitics, rtl, "/".join(periods)),
    ]
    if drivers[0] != "estimated":
        notes.append("The parasitics leave %s drivers without wires and %s in part, among %d nets."
                     % (drivers[0], drivers[1], results["workload"]["nets"]))
    lines = simple_table(caption, rows)
    for note in notes:
        lines += [""] + textwrap.wrap(note, 79)
    with open(table_path, "w") as table:
        table.write("\n".join(lines) + "\n")

    with open(summary_path, "w") as summary:
        for load in LOADS:
            summary.write("FIGURE power_%s_mw %.4f\n" % (load, cells(load)))
            summary.write("FIGURE power_%s_clock_mw %.4f\n" % (load, results[load]["group"]["Clock"][3]))
            summary.write("FIGURE power_%s_macros_mw %.4f\n" % (load, results[load]["group"]["Macro"][3]))
            summary.write("FIGURE annotated_%s_pct %.2f\n" % (load, results[load]["annotated"][1]))
        for load in LIMITS:
            summary.write("FIGURE ratio_%s_pct %.2f\n" % (load, ratios[load]))
    print("\n".join(lines))
    print()

    status = 0
    for load in LOADS:
        share = results[load]["annotated"][1]
        if share >= MIN_ANNOTATED_PCT:
            print("PASS %s: %.1f%% of pins annotated from the VCD" % (load, share))
        else:
            print("FAIL %s: only %.1f%% of pins annotated from the VCD, %.0f%% needed" % (load, share, MIN_ANNOTATED_PCT))
            status = 1
    for load, limit in LIMITS.items():
        if ratios[load] <= limit:
            print("PASS %s power is %.1f%% of the workload's, at most %.0f%%" % (load, ratios[load], limit))
        else:
            print("FAIL %s power is %.1f%% of the workload's, over %.0f%%" % (load, ratios[load], limit))
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
