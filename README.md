# Avellino-FPS

Avellino-FPS is the farthest point sampling engine of an automotive perception
SoC. It thins each lidar sweep to K samples by bucket-based farthest point
sampling, and builds the sweep's KD-tree during the sampling passes, as
described in "FuseFPS: Accelerating Farthest Point Sampling with Fusing KD-tree
Construction for Point Clouds". The block is one flat ASAP7 level,
`avellino_fps`, with ten SRAM macros, closed at 1.0 GHz on `core_clk` at the SS
corner. The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst.

![Layout of the block](runs/final.png)

Layout of the ECO database (7_eco) of the sixteenth pass, release 1.3: SRAM
macros in red, standard cells in blue, spare cell groups in green, the version
ties in magenta, fillers left out, soft blockages in orange, the M7 stripes
kept for the SoC bus hatched.

**Status: release 1.3 is signed off. One `make signoff` of 1b494b7 from a
clean checkout with an empty build folder (the sixteenth pass) ended `SIGNOFF
PASS`, also with `--release`, and every own check passed, the base-layer
comparison with release 1.3's digest among them.**

| Release | Content | Built from | Record | Verdict |
|---|---|---|---|---|
| 1.0 | ninth pass | 82d9804 to the final stage, b1e2ad4 from the ECO stage | ebc24e3, runs/release_1_0.rst | SIGNOFF FAIL, electrical open |
| 1.1 | eleventh pass | 13dfb9b | 97028de, runs/release_1_1.rst | SIGNOFF PASS, 28 passed |
| 1.2 | spare cells and a version field set in metal | 5d71dcd, own-check scripts of 7657edf | runs/twelfth_pass.rst | SIGNOFF FAIL: electrical (one slew and one capacitance pin), hold -1.5 ps at FF |
| 1.3 | STATUS.JOB_ERROR, version 0x02 and the load request repair, as a new layout | 1b494b7, one clean `make signoff` (sixteenth pass) | runs/sixteenth_pass.rst | SIGNOFF PASS, 29 passed, also with `--release` |

Release 1.3 adds STATUS.JOB_ERROR with version 0x02 (the register change in
doc/interface.rst) and repairs the load request fault: a load is now owed
records at ``pt_in`` only from the transfer of its request on ``ldreq_``, so no
beat is taken ahead of its request and no job ends while its own request
waits (6103f12, with the bench case of runs/load_request_bench.rst). The repair
changes the load unit and the bucket manager, so release 1.3 is one new layout
built from the checkout's own RTL, not a change of metal on the 1.2 base: `make
signoff` synthesizes design.json, and the ECO database (7_eco) is final.

The layout comes from one `make signoff` of 1b494b7, from a clean clone with
an empty build folder on 12 threads, with no output touched by hand
(runs/sixteenth_pass.rst). Setup is met at +3.4 ps at SS and hold at +6.9 ps
at FF, no pin is over a slew or capacitance limit, DRC, LVS and IR drop pass,
and the record check holds the figures to runs/signoff.csv. The lock check
ran in that build and passed. The base layers of its ECO database equal
runs/release_1_3_base_layers.sha256.

Two weaknesses of the flow showed in that build and are not mended in it
(runs/sixteenth_pass.rst). The clock-tree stage's mirroring step breaks ties
differently from run to run: it turned one delay buffer otherwise than in the
fourteenth pass, and the base layers still came out equal by the ECO stage,
but a later rebuild may fail the base-layer comparison through it. And when
the ECO electrical step finds no miss, it copies the route's SPEF with the
time cut to the second, so any later `make` on a finished build runs that step
and the ECO's second round again; a single `make signoff` is not affected.

Release 1.2 gives the base layers what a metal change needs: 72 groups of spare
cells (936 cells, 118.6 um2, about 1% of the cell area) and an ID version field
driven by a kept tie-high and tie-low cell per bit (doc/plan.rst, "Spare cells
and metal changes"). Its `make signoff` from a clean checkout of 5d71dcd (the
twelfth pass) met setup, but the sign-off command failed electrical (a selector
gate at 24.04 fF against 23.04 after the ECO's second route of the block, and
one slew pin at 0.326 ns against 0.32) and hold at FF (-1.5 ps on three
``pt_in`` skid inputs). Release 1.3 carries the same spare cells and version
ties and passes those checks. Release 1.1 stays signed off as it was built
(runs/release_1_1.rst). The releases are named by commit, since their tags are
not kept in the repository.

The metal change of 1.3 as first planned stays in the tree, outside the build
and CI: flow/8_metal.tcl and eco/job_error.patch run with the Makefile of
c462e59, which derives the 1.2 base by undoing the patch and runs stage 8 on
it (runs/metal_change_trial.rst). `make base-layers` writes the digest of the
ECO database's base layers (flow/base_layers.tcl) and compares it with
runs/release_1_3_base_layers.sha256, the digest that it wrote for release 1.3
and that a later metal change is held to. An empty BASE_DIGEST only writes the
digest. The comparison's failure on a database with one cell moved runs in
`make signoff`.

**RTL freeze** is declared at e901374. Coverage at freeze is 99.5% of lines and
98.6% of branches, and CI runs it from now on. Three changes followed, each called
for by a timing report and each its own commit. The sign-off run of the eleventh
pass ran the bench, gate-level bench, coverage, mutants and equivalence on them.
Four more changes followed for releases 1.2 and 1.3, listed below the table:

| Commit | Change | Report line that called for it |
|---|---|---|
| f244b01 | a registered copy of the synchronized core reset for each unit (one cycle more reset latency, stated in doc/interface.rst) | second routed database, SS: -42.3 ps from `u_core_reset_sync.rst_n` to lane 0's `read_side[0]`, 62 of 161 failing endpoints |
| 03e8b88 | the load unit's skid/port select copied once per record group | same run: -22.2 ps from `u_load_unit/skid_valid` to `beat_bad` |
| 5737641 | the load unit keeps the zero test of the upper bits of `load_left` in a register | placement of f244b01: -35.2 ps from `load_left[13]` to `part_rec[173]`, 165 of 321 failing endpoints |

| Commit | Change | Called for by |
|---|---|---|
| efd1a8a | the ID version field comes from a kept tie-high and tie-low cell per bit (`fps_version_ties`), so that a new version is a change of metal | release 1.2, the base for a metal change |
| 0b58a24 | STATUS.JOB_ERROR (bit 6) and version 0x02 | release 1.3, the register change request in doc/interface.rst |
| 6103f12 | a load is owed records at `pt_in` from the transfer of its request on `ldreq_`, not from its queue entry | release 1.3, a beat taken ahead of its request and a job ending with its request pending (runs/load_request_bench.rst) |
| 75d825b | `pt_in_tready` closes for one cycle after a beat taken with four or fewer records owed, whatever its `tkeep` | thirteenth pass, global route: -103.8 ps from `pt_in_tkeep[17]` to `u_load_unit/pt_in_tready` after repair |

`.ci/run` on 0d21b4b, from a fresh clone with an empty HOME and an empty
build folder, passed in 31 minutes: the model tests, the sign-off part (design,
bench, coverage, mutants; the lock is not applicable in a clone with no lock
folder beside it), the flow through global placement with
early sign-off, grid and macros, the floorplan check and its failure cases,
and the own checks (four-state run, scan flush, SLVT 20.6% and gated flops
92.96% on the placed database).

The die outline at 53% starting utilization and 4:3 is 262.656 x 198.720 um
(52,195 um2), with a core of 258.336 x 194.400 um (50,221 um2), measured at
52.8% utilization by the floorplan stage of e901374. It was frozen with the RTL,
and the floorplan stage now takes it as fixed (52.9% with the RTL of 5737641).

Figures are from the sign-off run and the own checks of the sixteenth pass
(release 1.3, 7_eco of a clean `make signoff` of 1b494b7,
runs/sixteenth_pass.rst), unless the run column says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function, 16 bench items with the kit's models | BENCH PASS | pass | sign-off run |
| Gate-level bench on the synthesized and routed netlists | pass | pass, 24 of 24 | sign-off run |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | sign-off run, runs/mutants.rst |
| Line and branch coverage | 90% | 99.6% and 98.6% | sign-off run |
| `pass_cycles` | at most 256 | 256 | bench `test=workload` |
| Sample latency after the last record | at most 8 cycles | 4 | tests/latency |
| Setup, all corners, 1.0 GHz | no violation | met, +3.4 ps at SS | sign-off run |
| Hold, all corners | no violation | met, +6.9 ps at FF | sign-off run |
| Slew, capacitance | Liberty limits | met, worst 0.291 ns against 0.32 ns and 17.69 fF against 23.04 fF | sign-off run |
| Port register skew | 50 ps | 19.1 ps at FF | sign-off run |
| Clock-pin slew at TT | 60 ps | 40.0 ps | sign-off run |
| Static IR drop, fed at the bump sites | 3% per rail | 2.51% VDD, 2.10% VSS | sign-off run |
| DRC, LVS | clean | clean | sign-off run |
| Cells (R = 1) | about 50,000 (at most 100,000); planned 73,000 synthesized and 80,000 to 85,000 placed at R = 1 | 73,609 synthesized, 82,941 placed | sign-off run, tests/clocks |
| Outline (die) | 4:3, at most 52,200 um2 | 262.7 x 198.7 um, 52,195 um2 | sign-off run (goals) |
| Utilization | 53% at the floorplan | 52.9% at the floorplan, 58.3% routed | floorplan stage, tests/clocks |
| SLVT share | at most 35% | 19.2% | tests/shares |
| Flops behind clock gates | at least 90% | 93.0% | tests/shares |
| Idle power against back-to-back passes | at most 15% | 9.7% | tests/power |
| Quarter-load power against back-to-back | at most 45% | 20.4% | tests/power |
| Operands of idle lanes held | no toggle | 0 toggles of 32 registers, idle and quarter loads | tests/held_operands |
| Scan flush, 16 chains | every bit | 12,617 flops, 0 wrong | tests/scan_flush |
| core_clk insertion delay and skew, SS | no limit | 388.6 to 501.5 ps, 112.9 ps over all registers | tests/clocks |
| Four-state run, control outputs after reset | none unknown | pass | tests/xcheck |
| Hand-off views read back | LEF and GDS agree, models within 5 ps, SDC clean | pass, 6 read-backs | tests/views |

The power figures are standard-cell power at TT, 0.7 V, 25 C with the bench's
activity and the flow's extracted wires (47.3 mW for back-to-back passes, the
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
| `make cts route final eco` | clock tree, routing, final database and GDS, ECO stage (threshold voltage swaps and buffers with electrical margins, a new route of the block where cells were added with the guides of untouched nets kept, buffers and a second route for what it left, swaps again) |
| `make views` | hand-off views: GDS, LEF, late and early Liberty models at SS, TT and FF, netlists, SPEF, SDC by mode |
| `make base-layers` | the digest of the ECO database's base layers, compared with release 1.3's (BASE_DIGEST, runs/release_1_3_base_layers.sha256) |
| `make signoff` | everything to GDS and the hand-off views, the sign-off command on the ECO database, and the own checks on its netlist |
| `make -C tests checks` | the own checks: four-state run, scan flush, shares, held operands (power: `check-power`, clocks: `check-clocks`, views: `check-views`) |
| `python3 model/gen_cases.py` | rebuilds tests/cases/ |

`build/` holds every generated file and is never committed.
