# Avellino-FPS

Avellino-FPS is the farthest point sampling engine of an automotive perception
SoC. It thins each lidar sweep to K samples by bucket-based farthest point
sampling, and builds the sweep's KD-tree during the sampling passes, as
described in "FuseFPS: Accelerating Farthest Point Sampling with Fusing KD-tree
Construction for Point Clouds". The block is one flat ASAP7 level,
`avellino_fps`, with ten SRAM macros, closed at 1.0 GHz on `core_clk` at the SS
corner. The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst.

![Layout of the sixth pass's ECO database](runs/final.png)

Layout of the sixth pass's ECO database (RTL 5737641, flow of 8e2c4ef): SRAM
macros in red, standard cells in blue, fillers left out, soft blockages in
orange, the M7 stripes kept for the SoC bus hatched.

**Status: not signed off.** The sixth pass (runs/sixth_pass.rst) rebuilt the
block with `make signoff` from a clean checkout with an empty build folder, to
GDS through the ECO stage. `signoff run` on its ECO database ends `SIGNOFF
OPEN` with 26 checks passing, DRC, LVS, IR drop, clocks, slew and capacitance,
hold at every corner, bench, gate-level bench, coverage, mutants and
equivalence among them. One check stays open, and stands in signoff/pending:

- slack: setup -32.5 ps at SS on 3 of 26,350 endpoints, the enables of three
  of the store unit's entry gates. These gates hang on leaf nets of the tree and
  are clocked about 200 ps before their registers, every cell of the path is
  already SLVT, and the launching branch has too little hold slack to take its
  clock earlier. The tree stage's balance put its delay buffer below these
  gates (the fourth gate, which meets, has it above), so the fix is a tree
  that puts the balance delay above each gate, and so a new route.

The fifth pass's 51 to 66 SE pins over the slew limit are gone: the
global-route stage now gives the SE loads that read over 0.19 ns a buffer of
their own. The wider straps of the grid (4.0 um on M9, 2.0 um on M8) took the
IR drop at the SoC's bump sites to 2.53% on `VDD` and 2.07% on `VSS`. The ECO
stage balances the routed tree and repairs setup, hold and slew by
threshold-voltage swaps and clock skew, which keep every wire, so it routes
nothing. Its buffer phase, which would add cells and route them, still runs
only with `ECO_ROUTE=1`, since its route has not converged
(runs/eco_detailed_route.rst).

The build folder's checkout was brought forward between stages: synthesis to
the tree stage ran at 69a8558, the global route at fa98335, the detailed route
and the final stage at 00083fa, and the ECO stage, the views, the sign-off
command (with `--record`, which wrote runs/signoff.csv) and the own checks at
8e2c4ef. No commit in between changes the script of a stage that had already
run, so make rebuilt each stage from the one before. `make signoff` itself stopped
at the first ECO database's sign-off (SIGNOFF FAIL on its stale IR row and
record) before the own checks, which then ran by `make -k signoff-checks`.

CI (`make ci`, the test command of .ci/run) passed in a clean clone with an
empty HOME at 805f52a: 4 passed, 0 failed, in 17 minutes on eight cores. The
commits after it change only records and documents.

**RTL freeze** is declared at e901374. Coverage at freeze is 99.5% of lines and
98.6% of branches, and CI runs it from now on. Three changes followed, each called
for by a timing report and each its own commit. The sign-off run of the sixth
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

Figures are from the sign-off run and the own checks on the sixth pass's ECO
database (7_eco: RTL 5737641, flow of 00083fa to the final database and
8e2c4ef for the ECO, runs/sixth_pass.rst) unless the run column says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, 16 bench items with the kit's models | BENCH PASS | pass | sign-off run |
| Gate-level bench on the routed netlist | pass | pass, 24 of 24 | sign-off run |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | sign-off run, runs/mutants.rst |
| Line and branch coverage | 90% | 99.5% and 98.6% | sign-off run |
| `pass_cycles` | at most 256 | 256 | bench `test=workload` |
| Sample latency after the last record | at most 8 cycles | 4 | tests/latency |
| Setup, all corners, 1.0 GHz | no violation | -32.5 ps at SS on 3 endpoints (TNS -74 ps) | sign-off run |
| Hold, all corners | no violation | met, +0.05 ps at worst | sign-off run |
| Slew, capacitance | Liberty limits | met | sign-off run |
| Port register skew | 50 ps | 12.5 ps at SS | sign-off run |
| Clock-pin slew at TT | 60 ps | 34.4 ps | sign-off run |
| Static IR drop, fed at the bump sites | 3% per rail | 2.53% VDD, 2.07% VSS | sign-off run |
| DRC, LVS | clean | clean | sign-off run |
| Cells (R = 1) | about 50,000 (at most 100,000); planned 73,000 synthesized and 80,000 to 85,000 placed at R = 1 | 73,530 synthesized, 78,830 placed | sign-off run, tests/clocks |
| Outline (die) | 4:3, at most 52,200 um2 | 262.7 x 198.7 um, 52,195 um2 | sign-off run (goals) |
| Utilization | 53% at the floorplan | 52.9% at the floorplan, 57.4% routed | floorplan stage, tests/clocks |
| SLVT share | at most 35% | 19.2% | tests/shares |
| Flops behind clock gates | at least 90% | 94.0% | tests/shares |
| Idle power against back-to-back passes | at most 15% | 7.3% | tests/power |
| Quarter-load power against back-to-back | at most 45% | 17.9% | tests/power |
| Operands of idle lanes held | no toggle | 0 toggles of 32 registers, idle and quarter loads | tests/held_operands |
| Scan flush, 16 chains | every bit | 12,472 flops, 0 wrong | tests/scan_flush |
| core_clk insertion delay and skew, SS | no limit | 404.3 to 425.5 ps, 21.2 ps over all registers | tests/clocks |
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
| `make ci` | the CI test: model tests, bench, mutants, coverage, flow through global placement, early sign-off, own checks (about 17 minutes on 7 cores) |
| `make -C tb all` | every bench run, with a pass/fail summary |
| `make place` | synthesis, floorplan, grid, scan, placement |
| `make cts route final eco` | clock tree, routing, final database and GDS, ECO stage (threshold voltage swaps; `ECO_ROUTE=1` adds buffers and a route of the changed nets) |
| `make views` | hand-off views: GDS, LEF, late and early Liberty models at SS, TT and FF, netlists, SPEF, SDC by mode |
| `make signoff` | everything to GDS, the sign-off command and the own checks on the final netlist |
| `make -C tests checks` | the own checks: four-state run, scan flush, shares, held operands (power: `check-power`, clocks: `check-clocks`, views: `check-views`) |
| `python3 model/gen_cases.py` | rebuilds tests/cases/ |

`build/` holds every generated file and is never committed.
