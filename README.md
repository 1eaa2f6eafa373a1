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

Layout of the ECO database of the tenth pass (RTL 5737641, flow of ab06cb9),
which the clean rebuild of 13dfb9b repeated:
SRAM macros in red, standard cells in blue, fillers left out, soft blockages
in orange, the M7 stripes kept for the SoC bus hatched.

**Status: release 1.1 signed off, release 1.2 not yet signed off, release 1.3 in work.**

| Release | Content | Built from | Record | Verdict |
|---|---|---|---|---|
| 1.0 | ninth pass | 82d9804 to the final stage, b1e2ad4 from the ECO stage | ebc24e3, runs/release_1_0.rst | SIGNOFF FAIL, electrical open |
| 1.1 | eleventh pass | 13dfb9b | 97028de, runs/release_1_1.rst | SIGNOFF PASS, 28 passed |
| 1.2 | spare cells and a version field set in metal | 5d71dcd, own-check scripts of 7657edf | not yet | SIGNOFF FAIL so far: electrical, hold -1.5 ps at FF |
| 1.3 | STATUS.JOB_ERROR and version 0x02 by metal only on the 1.2 base | not yet | not yet | not run |

Release 1.1 is the signed-off release. One `make signoff` from a clean checkout
of 13dfb9b with an empty build folder (the eleventh pass, runs/eleventh_pass.rst)
rebuilt the block through the ECO stage to GDS in 5 h 25 min on 8 threads, and
the sign-off command on its ECO database ended `SIGNOFF PASS avellino_fps: 28
passed` (setup +1.7 ps at SS, hold +8.0 ps at FF, no pin over a slew or
capacitance limit, DRC and LVS clean), with every own check passing and the
hand-off views read back. Its release run, `signoff run --release` on the same
build, also passed. The releases are named by commit, since their tags are not
kept in the repository.

Release 1.2 gives the base layers what a metal change needs: 72 groups of spare
cells (936 cells, 118.6 um2, about 1% of the cell area) and an ID version field
driven by a kept tie-high and tie-low cell per bit (doc/plan.rst, "Spare cells
and metal changes"). Its `make signoff` from a clean checkout of 5d71dcd (the twelfth
pass, runs/twelfth_pass.rst) started with an empty build folder at 22:36 and
reached the end of the ECO stage at 04:55, with setup +1.2 ps at SS, hold +6.1
ps at FF and one slew miss in the stage's own extraction. The sign-off command
then failed electrical (a selector gate at 24.04 fF against 23.04 after the
second route, and one slew pin at 0.326 ns against 0.32) and hold at FF (-1.5
ps on three ``pt_in`` skid inputs), with setup met, so release 1.2 is not
signed off from this build. The ECO stage's electrical line after its first route read no
capacitance miss, where the selector's AOI21x1 had kept one in the tenth and
eleventh passes, but four slew misses, so the second route still ran. Setup
was 25 to 35 ps worse than in the eleventh pass from the clock tree to the
second route; trials to the clock tree tie that to the version ties' netlist
change, which moves the placement, and not to the spare cells. Its checkout was brought forward to 7657edf before any own
check ran, since the scan flush and power scripts of 5d71dcd fail to build the
netlist simulation with the bench's new tie-cell models (found by CI's own
checks on the changed design). No flow file differs between the two commits.

Release 1.3 adds STATUS.JOB_ERROR and sets the version to 0x02 by metal only
(doc/interface.rst). The checkout now holds the changed RTL and bench, and
eco/job_error.patch, which make undoes on a copy in build/base to rebuild the
base. Stage 8 (flow/8_metal.tcl) rewires ten spare cells and two version ties
on the base's ECO database and routes only the changed nets, and the main
sign-off configuration proves it with its frozen table against the base. The
equivalence and RTL checks passed on the rewired placed base against the
changed RTL, and the routing was tried on the final database of the release
1.2 build (runs/metal_change_trial.rst). No clean `make signoff` of release 1.3
has run.

CI (`make ci`, the test command of .ci/run) passed on 13dfb9b in 19.8
minutes. In a clean clone of 7e78e76 with an empty HOME, on seven cores beside
the release 1.2 build, it took 20.5 minutes: the model, sign-off (bench, mutants,
coverage) and flow steps passed, and the own checks failed on the four-state
check's old version value. 9161a89 and 7657edf fix that and the scan flush's
netlist build, and the four-state check and the scan flush then passed on that
clone's placed database.

**RTL freeze** is declared at e901374. Coverage at freeze is 99.5% of lines and
98.6% of branches, and CI runs it from now on. Three changes followed, each called
for by a timing report and each its own commit. The sign-off run of the eleventh
pass ran the bench, gate-level bench, coverage, mutants and equivalence on them.
Two more changes prepare and make the metal change, listed below the table:

| Commit | Change | Report line that called for it |
|---|---|---|
| f244b01 | a registered copy of the synchronized core reset for each unit (one cycle more reset latency, stated in doc/interface.rst) | second routed database, SS: -42.3 ps from `u_core_reset_sync.rst_n` to lane 0's `read_side[0]`, 62 of 161 failing endpoints |
| 03e8b88 | the load unit's skid/port select copied once per record group | same run: -22.2 ps from `u_load_unit/skid_valid` to `beat_bad` |
| 5737641 | the load unit keeps the zero test of the upper bits of `load_left` in a register | placement of f244b01: -35.2 ps from `load_left[13]` to `part_rec[173]`, 165 of 321 failing endpoints |

| Commit | Change | Called for by |
|---|---|---|
| efd1a8a | the ID version field comes from a kept tie-high and tie-low cell per bit (`fps_version_ties`), so that a new version is a change of metal | release 1.2, the base for a metal change |
| 0b58a24 | STATUS.JOB_ERROR (bit 6) and version 0x02, made on the released base by metal only; the base's RTL is this change undone (eco/job_error.patch) | release 1.3, the register change request in doc/interface.rst |

CI ran the bench, mutants (30 of 30 and 20 of 20) and coverage on the changed
RTL in a clean clone of 7e78e76.

The die outline at 53% starting utilization and 4:3 is 262.656 x 198.720 um
(52,195 um2), with a core of 258.336 x 194.400 um (50,221 um2), measured at
52.8% utilization by the floorplan stage of e901374. It was frozen with the RTL,
and the floorplan stage now takes it as fixed (52.9% with the RTL of 5737641).

Figures are from the sign-off run and the own checks of the eleventh pass, one
`make signoff` from a clean checkout of 13dfb9b (7_eco: RTL 5737641,
runs/eleventh_pass.rst), unless the run column says otherwise. The tenth pass
gave the same figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, 16 bench items with the kit's models | BENCH PASS | pass | sign-off run |
| Gate-level bench on the routed netlist | pass | pass, 24 of 24 | sign-off run |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | sign-off run, runs/mutants.rst |
| Line and branch coverage | 90% | 99.5% and 98.6% | sign-off run |
| `pass_cycles` | at most 256 | 256 | bench `test=workload` |
| Sample latency after the last record | at most 8 cycles | 4 | tests/latency |
| Setup, all corners, 1.0 GHz | no violation | met, +1.7 ps at SS | sign-off run |
| Hold, all corners | no violation | met, +8.0 ps at FF | sign-off run |
| Slew, capacitance | Liberty limits | met, worst 0.304 ns against 0.32 ns and 20.22 fF against 23.04 fF | sign-off run |
| Port register skew | 50 ps | 12.5 ps at FF | sign-off run |
| Clock-pin slew at TT | 60 ps | 37.3 ps | sign-off run |
| Static IR drop, fed at the bump sites | 3% per rail | 2.52% VDD, 2.08% VSS | sign-off run |
| DRC, LVS | clean | clean | sign-off run |
| Cells (R = 1) | about 50,000 (at most 100,000); planned 73,000 synthesized and 80,000 to 85,000 placed at R = 1 | 73,530 synthesized, 79,977 placed | sign-off run, tests/clocks |
| Outline (die) | 4:3, at most 52,200 um2 | 262.7 x 198.7 um, 52,195 um2 | sign-off run (goals) |
| Utilization | 53% at the floorplan | 52.9% at the floorplan, 57.7% routed | floorplan stage, tests/clocks |
| SLVT share | at most 35% | 19.2% | tests/shares |
| Flops behind clock gates | at least 90% | 94.0% | tests/shares |
| Idle power against back-to-back passes | at most 15% | 7.3% | tests/power |
| Quarter-load power against back-to-back | at most 45% | 18.0% | tests/power |
| Operands of idle lanes held | no toggle | 0 toggles of 32 registers, idle and quarter loads | tests/held_operands |
| Scan flush, 16 chains | every bit | 12,472 flops, 0 wrong | tests/scan_flush |
| core_clk insertion delay and skew, SS | no limit | 315.0 to 427.3 ps, 112.4 ps over all registers | tests/clocks |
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
| `make cts route final eco` | clock tree, routing, final database and GDS, ECO stage (threshold voltage swaps and buffers with electrical margins, a new route of the block where cells were added, buffers and a second route for what it left, swaps again) |
| `make views` | hand-off views: GDS, LEF, late and early Liberty models at SS, TT and FF, netlists, SPEF, SDC by mode |
| `make metal` | the metal change (stage 8) on the base's ECO database, after its base layers are compared with release 1.2's digest, and the changed RTL's netlist |
| `make signoff` | everything to GDS, the metal change, the sign-off command on the changed design and on the base (`make signoff-base`), and the own checks on the final netlist |
| `make -C tests checks` | the own checks: four-state run, scan flush, shares, held operands (power: `check-power`, clocks: `check-clocks`, views: `check-views`) |
| `python3 model/gen_cases.py` | rebuilds tests/cases/ |

`build/` holds every generated file and is never committed.
