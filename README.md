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

Layout of the ECO database of the ninth pass (RTL 5737641, flow of b1e2ad4):
SRAM macros in red, standard cells in blue, fillers left out, soft blockages
in orange, the M7 stripes kept for the SoC bus hatched.

**Status: not signed off.** The ninth pass (runs/ninth_pass.rst) rebuilt the
block by make from a clean checkout to the final GDS and ran the ECO stage of
b1e2ad4 on it: threshold voltage swaps and buffers, a new route of the whole
block, and swaps again on the new wires. `signoff run` on the ECO database
passes 27 checks in the release run, slack, DRC, LVS, IR drop, clocks, bench, gate-level bench,
coverage, mutants, equivalence and the record among them. Setup and hold are
met in both modes at every corner (setup +1.8 ps at SS, hold +6.3 ps at FF).
One check is open, and listed in signoff/pending:

- electrical: 22 SE pins of the load unit's skid and beat registers over the
  0.32 ns slew limit at FF (0.335 ns at worst), and one AOI21x1 in the
  selector at 25.14 fF against its 23.04 fF limit. The ECO's buffers repaired
  the misses that they were given, and the new route of the block made these
  two. The global-route stage repairs slew and capacitance on estimated wires
  with margins of 30% and 20%, and the extracted wires of these nets exceed
  the estimates by more than that. Three forms of the ECO route have not
  closed the gap (runs/eco_detailed_route.rst). The next fix belongs in the
  global-route stage (a wire length limit in its repair and a lower threshold
  for SE pins), with a new run from global routing on.

Release 1.0 (tag `v1.0`) hands over this database with the electrical check
open. Its release run, `signoff run --release`, ends `SIGNOFF FAIL` with 27
checks passing and electrical failing, since the release bars allow nothing
open (runs/release_1_0.rst).

CI (`make ci`, the test command of .ci/run) passed in a clean clone with an
empty HOME at b1e2ad4: 4 passed, 0 failed, in 16.4 minutes on seven cores.

**RTL freeze** is declared at e901374. Coverage at freeze is 99.5% of lines and
98.6% of branches, and CI runs it from now on. Three changes followed, each called
for by a timing report and each its own commit. The sign-off run of the ninth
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

Figures are from the sign-off run and the own checks on the ninth pass's ECO
database (7_eco: RTL 5737641, flow of b1e2ad4, runs/ninth_pass.rst), unless the
run column says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, 16 bench items with the kit's models | BENCH PASS | pass | sign-off run |
| Gate-level bench on the routed netlist | pass | pass, 24 of 24 | sign-off run |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | sign-off run, runs/mutants.rst |
| Line and branch coverage | 90% | 99.5% and 98.6% | sign-off run |
| `pass_cycles` | at most 256 | 256 | bench `test=workload` |
| Sample latency after the last record | at most 8 cycles | 4 | tests/latency |
| Setup, all corners, 1.0 GHz | no violation | met, +1.8 ps at SS | sign-off run |
| Hold, all corners | no violation | met, +6.3 ps at FF | sign-off run |
| Slew, capacitance | Liberty limits | 22 SE pins over at FF, 0.335 ns against 0.32 ns; 1 pin at 25.14 fF against 23.04 fF | sign-off run |
| Port register skew | 50 ps | 12.6 ps at SS | sign-off run |
| Clock-pin slew at TT | 60 ps | 33.3 ps | sign-off run |
| Static IR drop, fed at the bump sites | 3% per rail | 2.51% VDD, 2.08% VSS | sign-off run |
| DRC, LVS | clean | clean | sign-off run |
| Cells (R = 1) | about 50,000 (at most 100,000); planned 73,000 synthesized and 80,000 to 85,000 placed at R = 1 | 73,530 synthesized, 79,522 placed | sign-off run, tests/clocks |
| Outline (die) | 4:3, at most 52,200 um2 | 262.7 x 198.7 um, 52,195 um2 | sign-off run (goals) |
| Utilization | 53% at the floorplan | 52.9% at the floorplan, 57.5% routed | floorplan stage, tests/clocks |
| SLVT share | at most 35% | 18.8% | tests/shares |
| Flops behind clock gates | at least 90% | 94.0% | tests/shares |
| Idle power against back-to-back passes | at most 15% | 7.3% | tests/power |
| Quarter-load power against back-to-back | at most 45% | 18.0% | tests/power |
| Operands of idle lanes held | no toggle | 0 toggles of 32 registers, idle and quarter loads | tests/held_operands |
| Scan flush, 16 chains | every bit | 12,472 flops, 0 wrong | tests/scan_flush |
| core_clk insertion delay and skew, SS | no limit | 319.8 to 426.9 ps, 107.1 ps over all registers | tests/clocks |
| Four-state run, control outputs after reset | none unknown | pass | tests/xcheck |
| Hand-off views read back | LEF and GDS agree, models within 5 ps, SDC clean | pass, 6 read-backs | tests/views |

The power figures are standard-cell power at TT, 0.7 V, 25 C with the bench's
activity and the flow's extracted wires (45.6 mW for back-to-back passes, the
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
| `make cts route final eco` | clock tree, routing, final database and GDS, ECO stage (threshold voltage swaps and buffers, a new route of the block where cells were added, swaps again) |
| `make views` | hand-off views: GDS, LEF, late and early Liberty models at SS, TT and FF, netlists, SPEF, SDC by mode |
| `make signoff` | everything to GDS, the sign-off command and the own checks on the final netlist |
| `make -C tests checks` | the own checks: four-state run, scan flush, shares, held operands (power: `check-power`, clocks: `check-clocks`, views: `check-views`) |
| `python3 model/gen_cases.py` | rebuilds tests/cases/ |

`build/` holds every generated file and is never committed.
