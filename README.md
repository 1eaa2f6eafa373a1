# Avellino-FPS

Avellino-FPS is the farthest point sampling engine of an automotive perception
SoC. It thins each lidar sweep to K samples by bucket-based farthest point
sampling, and builds the sweep's KD-tree during the sampling passes, as
described in "FuseFPS: Accelerating Farthest Point Sampling with Fusing KD-tree
Construction for Point Clouds". The block is one flat ASAP7 level,
`avellino_fps`, with ten SRAM macros, closed at 1.0 GHz on `core_clk` at the SS
corner. The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst.

![Layout of the ECO database](runs/final.png)

Layout of the ECO database of the seventh and eighth passes (RTL 5737641, the
same database from the flow of 47d69c1 and of 6e5f091): SRAM macros in red,
standard cells in blue, fillers left out, soft blockages in orange, the M7
stripes kept for the SoC bus hatched.

**Status: not signed off.** The eighth pass (runs/eighth_pass.rst) rebuilt the
block by make from a clean checkout of a52a452 on a new machine, to the final
GDS with the seventh pass's figures at every stage, and ran the ECO stage,
views, sign-off command and own checks of 6e5f091 on it. `signoff run` on the
ECO database ends `SIGNOFF OPEN` with 26 checks passing, DRC, LVS, IR drop,
clocks, bench, gate-level bench, coverage, mutants, equivalence and the record
among them. Setup is met at every corner (+16.1 ps at SS). Open, and in
signoff/pending:

- electrical: 39 to 47 SE pins over the 0.32 ns slew limit (0.383 ns at FF),
  all on one scan enable net where a BUFx24 drives 81 SE pins. The global-route
  estimates kept these pins under the 0.19 ns at which that stage splits SE
  loads, but the extracted net has 5.6 kohm of wire and vias. One capacitance
  miss, 23.15 fF against 23.04 fF at FF, on an AOI21x1 with 22.5 fF of wire.
- slack: hold -2.3 ps at FF on one endpoint, `scan_in[8]` to the first flop of
  chain 8, which the ECO stage's swaps cannot slow.

Both misses need cells. The ECO stage's buffer phase (`ECO_BUFFERS=1`) adds
them, a buffer for the capacitance miss among them, and routes the changed
nets in a session that holds every other wire. On the seventh pass sign-off met
setup, hold and slew on its database, but found 134 corner spacing faults
between the routed nets and the held ones, which the router does not check.
The stage now runs the router's own check on the tiles it routed and routes
the offending nets again beside a blockage on each fault. On the eighth pass
that loop found 136 faults and then stopped on four markers between rerouted
nets in the load unit's corner (runs/eco_detailed_route.rst), so the phase
stays out of `make signoff`. The next attempt is a detailed route of the whole
block from kept guides after the buffers, which checks every net against every
other and costs about 70 minutes and 33 GB.

CI (`make ci`, the test command of .ci/run) passed in a clean clone with an
empty HOME at c2ba3d9: 4 passed, 0 failed, in 16.2 minutes on seven cores. The
commits after c2ba3d9 change only the ECO stage, which CI does not run, and
documents.

**RTL freeze** is declared at e901374. Coverage at freeze is 99.5% of lines and
98.6% of branches, and CI runs it from now on. Three changes followed, each called
for by a timing report and each its own commit. The sign-off run of the eighth
pass ran the bench, gate-level bench, coverage, mutants and equivalence on them:

| Commit | Change | Report line that called for it |
|---|---|---|
| f244b01 | a registered copy of the synchronized core reset for each unit (one cycle more reset latency, stated in doc/interface.rst) | second routed database, SS: -42.3 ps from `u_core_reset_sync.rst_n` to lane 0's `read_side[0]`, 62 of 161 failing endpoints |
| 03e8b88 | the load unit's skid/port select copied once per record group | same run: -22.2 ps from `u_load_unit/skid_valid` to `beat_bad` |
| 5737641 | the load unit keeps the zero test of the upper bits of `load_left` in a register | placement of f244b01: -35.2 ps from `load_left[13]` to `part_rec[173]`, 165 of 321 failing endpoints |

The die outline at 53% starting utilization and 4:3 is 262.656 x 198.720 um
(52,195 um2), with a core of 258.336 x 194.400 um (50,221 um2), measured at
52.8% utilization by the floorplan stage of e901374. It was frozen with the RTL,
and the floorplan stage now takes it as fixed (52.9% with the RTL of 5737641).

Figures are from the sign-off run and the own checks on the eighth pass's ECO
database (7_eco: RTL 5737641, flow of 6e5f091, runs/eighth_pass.rst), which
repeated the seventh pass's figures, unless the run column says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, 16 bench items with the kit's models | BENCH PASS | pass | sign-off run |
| Gate-level bench on the routed netlist | pass | pass, 24 of 24 | sign-off run |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | sign-off run, runs/mutants.rst |
| Line and branch coverage | 90% | 99.5% and 98.6% | sign-off run |
| `pass_cycles` | at most 256 | 256 | bench `test=workload` |
| Sample latency after the last record | at most 8 cycles | 4 | tests/latency |
| Setup, all corners, 1.0 GHz | no violation | met, +16.1 ps at SS | sign-off run |
| Hold, all corners | no violation | -2.3 ps at FF and -0.01 ps at TT on 1 endpoint (`scan_in[8]`) | sign-off run |
| Slew, capacitance | Liberty limits | 39 to 47 SE pins over, 0.383 ns at FF against 0.32 ns; 1 pin at 23.15 fF against 23.04 fF | sign-off run |
| Port register skew | 50 ps | 13.0 ps at SS | sign-off run |
| Clock-pin slew at TT | 60 ps | 33.7 ps | sign-off run |
| Static IR drop, fed at the bump sites | 3% per rail | 2.52% VDD, 2.08% VSS | sign-off run |
| DRC, LVS | clean | clean | sign-off run |
| Cells (R = 1) | about 50,000 (at most 100,000); planned 73,000 synthesized and 80,000 to 85,000 placed at R = 1 | 73,530 synthesized, 79,158 placed | sign-off run, tests/clocks |
| Outline (die) | 4:3, at most 52,200 um2 | 262.7 x 198.7 um, 52,195 um2 | sign-off run (goals) |
| Utilization | 53% at the floorplan | 52.9% at the floorplan, 57.5% routed | floorplan stage, tests/clocks |
| SLVT share | at most 35% | 18.8% | tests/shares |
| Flops behind clock gates | at least 90% | 94.0% | tests/shares |
| Idle power against back-to-back passes | at most 15% | 7.3% | tests/power |
| Quarter-load power against back-to-back | at most 45% | 17.9% | tests/power |
| Operands of idle lanes held | no toggle | 0 toggles of 32 registers, idle and quarter loads | tests/held_operands |
| Scan flush, 16 chains | every bit | 12,472 flops, 0 wrong | tests/scan_flush |
| core_clk insertion delay and skew, SS | no limit | 313.6 to 426.3 ps, 112.8 ps over all registers; 402.2 to 426.3 ps without the 12 lane output registers clocked ahead | tests/clocks |
| Four-state run, control outputs after reset | none unknown | pass | tests/xcheck |
| Hand-off views read back | LEF and GDS agree, models within 5 ps, SDC clean | pass, 6 read-backs | tests/views |

The power figures are standard-cell power at TT, 0.7 V, 25 C with the bench's
activity and the flow's extracted wires (45.5 mW for back-to-back passes, the
table of the three loads is in the integration notes), with the macros left
out, and the macros' timing views are typical only, so both rest on estimates.

## Sign-off

The block is signed off by the machine's `signoff` command with
signoff/avellino_fps.toml, which includes the locked limits; only SIGNOFF PASS
counts. The block has one level, so there is no flat timing across a hierarchy
to run. The project's own scripts cover what the command doesn't measure: the
sample latency (tests/latency), a four-state run (tests/xcheck), the scan flush
(tests/scan_flush), the power ratios of the three loads (tests/power), the SLVT
and gated-flop shares and utilization (tests/shares), clock insertion delay and
skew (tests/clocks), the held operands of idle lanes (tests/held_operands), the
hand-off views read back (tests/views) and the floorplan and scan plan
(tests/check_floorplan.tcl).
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
| `make ci` | the CI test: model tests, bench, mutants, coverage, flow through global placement, early sign-off, own checks (about 16 minutes on 7 cores) |
| `make -C tb all` | every bench run, with a pass/fail summary |
| `make place` | synthesis, floorplan, grid, scan, placement |
| `make cts route final eco` | clock tree, routing, final database and GDS, ECO stage (threshold voltage swaps; `ECO_BUFFERS=1` adds buffers and a route of the changed nets) |
| `make views` | hand-off views: GDS, LEF, late and early Liberty models at SS, TT and FF, netlists, SPEF, SDC by mode |
| `make signoff` | everything to GDS, the sign-off command and the own checks on the final netlist |
| `make -C tests checks` | the own checks: four-state run, scan flush, shares, held operands (power: `check-power`, clocks: `check-clocks`, views: `check-views`) |
| `python3 model/gen_cases.py` | rebuilds tests/cases/ |

`build/` holds every generated file and is never committed.
