# Avellino-FPS

Avellino-FPS is the farthest point sampling engine of an automotive perception
SoC. It thins each lidar sweep to K samples by bucket-based farthest point
sampling, and builds the sweep's KD-tree during the sampling passes, as
described in "FuseFPS: Accelerating Farthest Point Sampling with Fusing KD-tree
Construction for Point Clouds". The block is one flat ASAP7 level,
`avellino_fps`, with ten SRAM macros, closed at 1.0 GHz on `core_clk` at the SS
corner. The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst.

![Layout of the first routed database](runs/final.png)

Layout of the first routed database (e901374): SRAM macros in red, standard
cells in blue, fillers left out, the M7 stripes of the SoC bus hatched.

**Status: routed to GDS, full sign-off run made, not signed off.** The first
routed database of the current RTL (e901374, flow of 831af5b) went through
`signoff run` in full, both modes, at SS, TT and FF (runs/first_signoff.rst).
25 checks pass, among them bench, coverage, mutants, equivalence, crossings,
DRC, LVS, routing, the power grid and IR drop. Four do not:

- slack: setup -32.7 ps at SS (380 endpoints, the lane output registers through
  the splitter into the output queue), hold -10.4 ps at SS on two scan inputs;
- electrical: slew up to 0.43 ns against 0.32 ns on 183 pins at SS;
- clocks: the load unit's skid and beat registers 73 ps from the mean clock
  arrival against 50 ps, and clock-pin slew up to 93 ps at TT against 60 ps;
- record: runs/signoff.csv has no row yet.

A second clock tree and routing pass carries the fixes for these: leaves of 12
sinks, the lane output registers a leaf ahead, delay buffers on the port
registers' clock gates, slew repair with 30% to spare, and scan chains ordered
by clock net, which took the tree's hold buffers from 9,570 back to 1,652
(runs/second_clock_tree.rst). Its route had not finished when these figures
were written, so every figure below is from the first routed database. Every
open item stands in signoff/pending. The ECO stage is scripted but a routed ECO
costs a full detailed route here (runs/eco_detailed_route.rst).

**RTL freeze** is declared at e901374, the last change to rtl/. The runs since
called for no RTL change. Coverage at freeze is 99.5% of lines and 98.6% of
branches, and CI runs it from now on. The die outline at 53% starting
utilization and 4:3 is 262.656 x 198.720 um (52,195 um2), with a core of
258.336 x 194.400 um (50,221 um2) at 52.8% utilization at the floorplan, as
measured by the floorplan stage of e901374 and read again by the sign-off run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, 12 bench runs with the kit's models | BENCH PASS | pass | first sign-off run |
| Gate-level bench on the routed netlist | pass | pass | first sign-off run |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | first sign-off run, runs/mutants.rst |
| Line and branch coverage | 90% | 99.5% and 98.6% | first sign-off run |
| `pass_cycles` | at most 256 | 256 | bench `test=workload` |
| Sample latency after the last record | at most 8 cycles | 4 | tests/latency |
| Setup, SS, 1.0 GHz | no violation | -32.7 ps, 380 endpoints | first sign-off run |
| Hold, all corners | no violation | -10.4 ps at SS, 2 endpoints | first sign-off run |
| Slew, capacitance | Liberty limits | 183 pins and 1 pin over | first sign-off run |
| Port register skew | 50 ps | 73 ps | first sign-off run |
| Clock-pin slew at TT | 60 ps | 93 ps | first sign-off run |
| Static IR drop | 3% per rail | 1.63% | first sign-off run |
| DRC, LVS | clean | clean | first sign-off run |
| Placed cells (R = 1) | about 50,000 (at most 100,000) | 86,985 | first sign-off run |
| Utilization at floorplan | 53% | 52.8% | runs/runs.rst |
| Outline (die) | 4:3, wider than tall | 262.7 x 198.7 um (1.32) | runs/runs.rst |
| SLVT share | at most 35% | 17.8% | tests/shares on the routed netlist |
| Flops behind clock gates | at least 90% | 94.2% | tests/shares on the routed netlist |
| Idle power against back-to-back passes | at most 15% | 5.8% | tests/power on the routed netlist |
| Quarter-load power against back-to-back | at most 45% | 16.4% | tests/power on the routed netlist |
| Scan flush, 16 chains | every bit | 12,456 flops, 0 wrong | tests/scan_flush on the routed netlist |
| core_clk insertion delay and skew, SS | no limit | 332 to 504 ps, 172 ps over all registers | tests/clocks on the routed netlist |

The own checks on the routed netlist ran on the database of the first sign-off
run (runs/runs.rst). The power figures are standard-cell power at TT, 0.7 V,
25 C with the bench's activity and the flow's extracted wires (43.7 mW for
back-to-back passes), with the macros left out, and the macros' timing views
are typical only, so both rest on estimates.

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
