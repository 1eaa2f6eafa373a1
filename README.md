# Avellino-FPS

Avellino-FPS is the farthest point sampling engine of an automotive perception
SoC. It thins each lidar sweep to K samples by bucket-based farthest point
sampling, and builds the sweep's KD-tree during the sampling passes, as
described in "FuseFPS: Accelerating Farthest Point Sampling with Fusing KD-tree
Construction for Point Clouds". The block is one flat ASAP7 level,
`avellino_fps`, with ten SRAM macros, closed at 1.0 GHz on `core_clk` at the SS
corner. The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst.

![Layout of the second routed database](runs/final.png)

Layout of the second routed database (RTL e901374, flow of 85ac045): SRAM
macros in red, standard cells in blue, fillers left out, soft blockages in
orange, the M7 stripes kept for the SoC bus hatched.

**Status: routed to GDS twice, full sign-off run made on both, not signed off.**
The first routed database (flow of 831af5b) failed clocks and left 380 setup
endpoints and 183 slew pins open (runs/first_signoff.rst). The second pass
rebuilt the tree and the route with the fixes (runs/second_clock_tree.rst), and
`signoff run` on it, both modes at SS, TT and FF, ends `SIGNOFF OPEN`: 25 checks
pass, among them bench, gate-level bench, coverage, mutants, equivalence,
crossings, structure, DRC, LVS, routing, the grid, IR drop and power, and every
miss stands in signoff/pending:

- slack: setup -42.3 ps at SS on 161 endpoints (TNS -1.32 ns), hold -8.3 ps at
  SS on one scan input;
- electrical: slew up to 0.327 ns against 0.32 ns on 21 pins at FF;
- clocks: 8 of 1,461 port registers up to 70 ps from the mean arrival against
  50 ps, and clock-pin slew up to 124 ps at TT against 60 ps on 63 pins.

runs/signoff.csv, written by that run with `--record`, holds its main figures for the record check. The ECO
stage is scripted, but a routed ECO costs a full detailed route here
(runs/eco_detailed_route.rst), so the remaining misses go to the stages before
routing first.

**RTL freeze** is declared at e901374, the last change to rtl/. The runs since
called for no RTL change. Coverage at freeze is 99.5% of lines and 98.6% of
branches, and CI runs it from now on. The die outline at 53% starting
utilization and 4:3 is 262.656 x 198.720 um (52,195 um2), with a core of
258.336 x 194.400 um (50,221 um2) at 52.8% utilization at the floorplan, as
measured by the floorplan stage of e901374 and read again by both sign-off runs.

Figures are from the sign-off run and the own checks on the second routed
database unless the run column says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, 12 bench runs with the kit's models | BENCH PASS | pass | sign-off run |
| Gate-level bench on the routed netlist | pass | pass | sign-off run |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | sign-off run, runs/mutants.rst |
| Line and branch coverage | 90% | 99.5% and 98.6% | sign-off run |
| `pass_cycles` | at most 256 | 256 | bench `test=workload` |
| Sample latency after the last record | at most 8 cycles | 4 | tests/latency |
| Setup, SS, 1.0 GHz | no violation | -42.3 ps, 161 endpoints | sign-off run |
| Hold, all corners | no violation | -8.3 ps at SS, 1 endpoint | sign-off run |
| Slew, capacitance | Liberty limits | 21 pins over at FF, by 7 ps at most | sign-off run |
| Port register skew | 50 ps | 70 ps, 8 of 1,461 registers | sign-off run |
| Clock-pin slew at TT | 60 ps | 124 ps, 63 pins | sign-off run |
| Static IR drop | 3% per rail | 1.63% | sign-off run |
| DRC, LVS | clean | clean | sign-off run |
| Placed cells (R = 1) | about 50,000 (at most 100,000) | 81,685 | sign-off run |
| Utilization at floorplan | 53% | 52.8% | runs/runs.rst |
| Outline (die) | 4:3, wider than tall | 262.7 x 198.7 um (1.32) | runs/runs.rst |
| SLVT share | at most 35% | 19.0% | tests/shares |
| Flops behind clock gates | at least 90% | 94.2% | tests/shares |
| Idle power against back-to-back passes | at most 15% | 6.2% | tests/power |
| Quarter-load power against back-to-back | at most 45% | 17.0% | tests/power |
| Operands of idle lanes held | no toggle | 0 toggles of 32 registers, idle and quarter loads | tests/held_operands |
| Scan flush, 16 chains | every bit | 12,456 flops, 0 wrong | tests/scan_flush |
| core_clk insertion delay and skew, SS | no limit | 321 to 519 ps, 198 ps over all registers | tests/clocks |

The power figures are standard-cell power at TT, 0.7 V, 25 C with the bench's
activity and the flow's extracted wires (45.2 mW for back-to-back passes), with
the macros left out, and the macros' timing views are typical only, so both
rest on estimates.

## Sign-off

The block is signed off by the machine's `signoff` command with
signoff/avellino_fps.toml, which includes the locked limits; only SIGNOFF PASS
counts. The block has one level, so there is no flat timing across a hierarchy
to run. The project's own scripts cover what the command doesn't measure: the
sample latency (tests/latency), a four-state run (tests/xcheck), the scan flush
(tests/scan_flush), the power ratios of the three loads (tests/power), the SLVT
and gated-flop shares and utilization (tests/shares), clock insertion delay and
skew (tests/clocks) and the floorplan and scan plan (tests/check_floorplan.tcl).
Each of them is seen to fail on a broken input (`make -C tests checks-bad`).

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file; `avellino_fps` is the top |
| tb/ | top-level testbench, unit benches under tb/unit/, own macro models |
| model/ | bit-exact reference model, its tests and the case generator |
| tests/ | case files (tests/cases/, generated by model/gen_cases.py), own checks |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | ORFS synthesis settings and the Tcl stages |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, unit boundaries, design review |
| runs/ | run table, run records, layout picture |

## Tools

The project needs the machine's `signoff` command (version 1.6 or later), which
is the project's sign-off, and OpenROAD-flow-scripts, OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3 with pytest.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the CI test: model tests, bench, mutants, flow through global placement, early sign-off, own checks |
| `make -C tb all` | every bench run, with a pass/fail summary |
| `make place` | synthesis, floorplan, grid, scan, placement |
| `make cts route final eco` | clock tree, routing, final database and GDS, ECO stage |
| `make views` | hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SDC |
| `make signoff` | everything to GDS, the sign-off command and the own checks on the final netlist |
| `make -C tests checks` | the own checks: four-state run, scan flush, shares, clocks (power: `check-power`) |
| `python3 model/gen_cases.py` | rebuilds tests/cases/ |

`build/` holds every generated file and is never committed.
