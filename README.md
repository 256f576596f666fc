# Itzehoe-MMSE

Itzehoe-MMSE is one slice of a 5G uplink MIMO detector for eight antennas and four layers.
It keeps a QR factor of the regularized channel for each resource block of its sub-band, updates it with a programmable forgetting factor as channel estimates arrive, turns each factor into a 4x8 MMSE combining matrix with per-layer SINR, and applies that matrix to the received samples, one resource element every 16 cycles.
The level `itzehoe_mmse` is hardened flat in ASAP7 at 983.04 MHz, with eleven SRAM macros, AXI4-Stream sample, estimate and detected-symbol ports, APB3 configuration, a JTAG TAP for memory BIST, and a neighbour's 512-bit bus that crosses it in two register stages.

![routed layout](doc/routed.png)

## Targets and results

The block stands on the outline of the requirements: a core of 297.216 x 185.760 um at 51.9% starting utilization and 1.6 : 1, in a die of 301.536 x 190.080 um (57,316 um2), from commit 0dadc08.
It is not signed off.
The figures below are from run 23 (`runs/23-channel-leaf-buffers.rst`): the RTL of commit 0cc80f9 with the TAP, BIST and APB mends, placed by the flow of commit e735be8 and taken from the clock-tree stage on by the flow of commit ca8bcc4, through the detailed route, one ECO round, the finish stage, the GDS and the views, and then through `make signoff RECORD=1` (the scripts and sign-off configuration of commit 79c0434; `runs/signoff.csv`).
That run gave `SIGNOFF FAIL` with 24 checks passing: routing, drc and lvs found nothing and failed only on pending rows from run 17 that no longer applied, which are now removed, and slack, clocks and electrical stay open on the misses below.
Earlier runs and the causes that each one found are in `runs/runs.rst`.
The flow at the head is run 26's: run 23's, with two changes to its ECO scripts (a cell whose threshold-voltage flavour alone changes keeps its wires, and a second, optional ECO round, `make eco2`, taken by the finish stage with `FINISH_FROM=eco2`, can follow the first) and two changes to the stages before the route (the tree stage parts each leaf net whose registers stand on both sides of a macro, and the global route repairs setup with 30 ps and slew with 15% of margin).
Run 24 (`runs/24-second-eco-round.rst`) ran that round on run 23 with clock nets split as well, and its route was stopped at 160 violations after 19 repair passes; the round now splits no clock net by default.
Run 25 (`runs/25-second-eco-round-margins.rst`) ran it so and routed clean, but read setup -60.00 ps and a worst slew of 396.0 ps on the flow's extraction (run 23: -63.24 and 380.2), so it was not taken further.
Run 26 (`runs/26-leaf-nets-parted-at-macros.rst`) ran the head's flow from an empty build folder on a slower machine (commit 884fe9a).
Against run 23's stages rerun on the same placement, its tree left 6 clock nets with registers on both sides of a macro against 53, and at the global route its worst register clock slew at SS read 101.7 ps against 191.3 ps, with setup -16.09 ps against -11.23 ps and hold +5.67 ps against +2.09 ps.
Its detailed route was stopped in its first repair pass, after 2.6 hours on 14 threads (33,286 and 8,109 violations after the two passes over the die, against run 23's 32,716 and 7,874), so run 26 has no routed result yet, and run 23 stays the design here.
The picture is run 23's design after its ECO, with fill, drawn by the flow's finish stage without the supply straps (`reports/final.png`, reduced to 1,000 pixels and 256 colours with ImageMagick): the factor store and the combining store stand at the north edge, the sample buffer at the south edge, and the crossing bus runs east to west over the macros on M6.
Setup is at SS (0.63 V, 100 C) and hold at FF, with 5% OCV. Figures that rest on the macros' typical placeholder views are estimates.

| Target | Limit | Result |
|---|---|---|
| outline | 52% starting utilization, 1.6 : 1; die at most 57,500 um2 | 51.93%, aspect 1.600, die 57,316 um2 (sign-off's goal and `make check-utilization` pass) |
| core clock | 983.04 MHz (1017.2 ps) | missed: setup -63.24 ps at SS in operation on 14 of 37,103 endpoints (TNS -0.313 ns), worst `u_qr_engine/act_r_select[8]_reg` to `u_qr_engine/u_rotator/multiplicand[55]_reg`, with 117 ps of clock skew against it; shift mode meets setup |
| hold | 0 | met: +0.1 ps at FF, +4.8 ps at SS and +8.2 ps at TT, in both modes |
| hold buffers | hundreds, not thousands | missed: 4,320 hold cells after the tree and 4,423 at the global route, read off the databases of run 23's stages rerun on its placement (run 26's baseline); the repair's log counts 2,457 and 107 insertions, the figures that stood here before; run 26: 4,862 and 4,913 |
| global-route overflow | 0 | 0; setup -11.23 ps and hold +2.09 ps after the global route's repair |
| detailed route | no violation | 16 router violations after five repair passes (1.6 hours, 35.4 GB on 14 threads), 0 after the ECO's route; sign-off's routing check finds 0 opens, 0 shorts and 0 rule violations |
| LVS and DRC | clean | clean: 0 shorts and 0 opens of 115,483 nets; the DRC deck's 258 rules on 124 of the 620 windows, nothing outside the classes that stock blocks break |
| clock tree at SS | insertion at most 600 ps, register spread (1st to 99th percentile) at most 60 ps, macros 80 ps within 20 ahead of their launching registers | missed: 738.7 ps at the latest register (mean 572.1 ps); 130.0 ps (248.1 ps in all); 4.1 to 133.8 ps (`make clock-tree`); estimates |
| clock slew at TT | at most 60 ps (sign-off) | missed: 191.4 ps on 31 of 17,628 clock pins, worst `u_qr_engine/chain_factor[514]_reg`, whose clock net reaches across `u_fstore1` |
| port skew of `clk` at SS | at most 50.9 ps (sign-off) | missed: 68.1 ps at `u_qr_engine/chain_factor[968]_reg`, 3 of 1,333 port registers (58.9 ps at TT, 57.7 ps at FF); an estimate |
| data slew at SS | at most 320 ps (sign-off) | missed: 14 pins over at SS and 4 at TT and FF, in both modes, worst `u_qr_engine/_11302_/B2` at 380.2 ps |
| power at the workload | reported | 109.8 mW at SS |
| static IR at the workload's power | at most 2.4% a rail (sign-off) | VDD 0.85% (5.36 mV at `u_cstore3/u_macro`), VSS 0.97% (6.13 mV at `output1272`) |
| static IR at 1.25 times that power | at most 3% a rail | VSS 1.215%, VDD 1.064% (`scripts/ir_margin.py`, run by hand, see Status) |
| clock-buffer drop at that load | at most 2% (VDD drop plus VSS rise) | 11.79 mV, 1.87% of 0.63 V, at `wire15602` (VDD drop 4.61 mV, VSS rise 7.19 mV; `scripts/clock_tree_drop.py`, run by hand, see Status) |
| element period | at most 16 cycles | 16 cycles (bench `+test=workload`) |
| row absorption | at most 80 cycles | 70 cycles seen at the ports (bench `+test=workload`) |
| estimate rate in block order | at most 897 cycles an estimate | 260 cycles (bench `+test=estimates`) |
| power-virus workload | all chains, both lanes at full scale, every macro, every bus bit | chains 225 to 227 rows, at most 292 cycles between write-backs; 4,896 sample beats, none off full scale or keeping its sign; every macro read and written; every `fh_in` and `fh_out` bit toggling each cycle |
| memory BIST on the final netlist | passes, stuck bit caught | passes alone and beside traffic, stuck bit reported (`make bist-netlist`) |
| SLVT share | at most 25% of cells | 1,759 of 113,189 standard cells (1.6%) |
| synthesized cells | the size check's ceiling of 147,000 (1.5 times the locked 98,000) | 95,328 after buffers and ties; the requirements estimated 49,000, and the specification's size table is the plan |
| bench against the model | every run | all runs pass on the RTL and on both netlists (sign-off's bench and gatesim) |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 (`signoff run --only lock,design,bench,coverage,mutants,faults` at commit 0afcdfb) |
| coverage | 90% lines and branches | 98.5% lines, 96.8% branches (the same run) |
| crossings, structure, equivalence, RTL match, gate-level simulation, SDC, grid, power, macros, placement, parasitics, corners | every check | pass |
| hand-off views | built and read back | all eight built and `make views-check` passes; each of its six planted faults failed it on run 17's views |

## Status

The RTL is frozen at commit 408d893 (Specification, RTL freeze), with the TAP, BIST and APB mends of commit 0cc80f9, each of which a bench run fails without, and the outline follows from it: the floorplan stage computes the core from the netlist's cell and macro areas at 52% and 1.6 : 1, rounded only to rows and the placement grid, and stops if the cells differ from the freeze's by more than 1%.
Later RTL changes need a reason from a report, a review or a failing test.

Closed:
- the specification, the interface and the bit-exact arithmetic, with the reference model and its error analysis (`doc/accuracy.rst`);
- the full RTL at full size, each unit with a unit bench against the model, and its freeze;
- the self-checking top-level bench, whose runs pass on the RTL and, in run 23's sign-off, on the synthesized and routed netlists;
- the power-virus workload, measured by the bench over sign-off's power window (all four chains, full-scale alternating samples in both lanes, every macro read and written, every crossing-bus bit toggling each cycle), with five planted misses caught (`make virus-faults`);
- memory BIST on run 23's final netlist, passing on clean arrays and reporting the planted stuck bit;
- mutants (28 of 30 and 20 of 20) and coverage (98.5% of lines, 96.8% of branches) above their bars, both BIST faults caught, and coverage in CI;
- the constraints of both modes, held by `signoff --early` to the specification's limits;
- synthesis that keeps every register's RTL name, so that signoff's `rtl` check passes, as do `equiv`, `structure` and `crossings`;
- scan stitching into 17 chains with port buffers and gated `scan_out`, each chain shifted through on run 23's final netlist;
- the outline of the requirements (51.93%, 1.600 : 1), held by the utilization check; the floorplan and grid reviewed at that outline (`doc/design_review.rst`, P1 to P9);
- routing, DRC and LVS of run 23's finished design;
- static IR at the workload's power and at 1.25 times it, and the clock-tree drop at 1.25 times it, on run 23's design with the denser grid (M5 and M6 straps at half pitch and M7 at twice its density);
- the hand-off views (`make views`: GDS, LEF abstract, Liberty at SS and FF each written in a session of its own, netlist, SPEF, SDC of both modes), each read back by `make views-check`, and `make views-check-faults`, whose six planted faults all failed the read;
- the sign-off configuration for the whole run and `make signoff`, with the project's own checks (four-state simulation, scan shift, SLVT share, IR margin, clock-tree drop, starting utilization), each seen to fail on its planted case.

Open:
- setup: -63.24 ps at SS on `u_qr_engine/u_rotator/multiplicand[51]` to `[56]` (and within -5 ps on `u_backsub` queue registers), which run 23's ECO plan had met on placement estimates; the launching register is clocked 117 ps after the capturing one, behind the rotator's input clock gate, and two long nets on the path cost 184 and 95 ps; a second ECO round with a 15 ps margin (run 25) reached only -60.00 ps, since the 170 ps of one stage come from a 66.5 fF net that the plan estimates from placement and the router detours;
- data slew: 14 pins over 320 ps at SS, worst 380.2 ps;
- clocks: port skew of `clk` 68.1 ps against 50.9, and 31 clock pins over 60 ps of slew at TT, on clock nets that reach across a factor-store macro; a second ECO round that split such nets (run 24) moved the crossing to the parent nets, over the crossing bus's tracks on M5 and M6, and its route stalled at 160 violations; the tree stage now parts such leaf nets before the global route (run 26, not yet signed off), but 6 nets are left that its rule misses: 4 halves that the later spreading of wide leaf nets cuts from nets that reach round a macro's end, one net whose dummy load stands across a macro, and one that reaches over the corner of a sample-buffer macro;
- the clock tree's own targets (latest register 738.7 ps against 600, spread 130.0 ps against 60, macros 4.1 to 133.8 ps ahead against 80 within 20); about half of the tree's cells are dummy loads and balancing buffers;
- the tree stage's final legalization moves 22 clock gates into the macro channels after its passes have sent them out;
- the router's memory: 35.4 GB for the detailed route and 49.0 GB at the peak of the ECO's route on 14 threads (47.8 GB in run 24's), above the machine's 47 GB, so swap was in use and no two routes can run side by side;
- in run 23's `make signoff`, the IR margin and clock-tree drop checks stopped, since the run had been started with a build path outside the checkout, which `signoff` does not record among its inputs; their figures above come from the same checks run by hand on that run's `ir` folder, and `make signoff` now refuses such a path;
- the ready and valid outputs are a register gated by the synchronous clear, and they meet their budgets only after repair;
- two mutants survive, above the bars, and neither changes anything that the specification defines at the ports: the clear value of `u_apply.product_first` reaches only `m_det_tdata` while `m_det_tvalid` is 0, where the interface leaves the data undefined, and a case match stuck at 1 in `u_qr_engine.issue_rotator` issues rotations whose results no later step reads (a per-cycle trace of every port in six tests showed no difference with valid data);
- the ECO's route can run for hours: from its second repair pass on the router works along the guides of the nets in violation on about two cores, so the repair passes stop after a round of seven without a new lowest count; a DRT-1231 stop in its pass over the die ends the stage, which its recipe starts again with the pin's net rerouted (up to six starts);
- release 1.0 waits for a signed-off design.

## Tests

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, the unit benches, `signoff run signoff/itzehoe_mmse.toml --only lock,design,bench,coverage,mutants,faults`, the flow through global placement with the floorplan check and the starting-utilization check (52% within 0.5 points, seen to refuse a planted outline at 50.5%), and `signoff run --early` on the placed database.
CI's flow runs in `build/ci/` and places for wirelength alone (`flow/ci_global_place.tcl`), since its checks read no placement figure; the flow's own stages place for timing.
`.ci/run` passed on a fresh clone of commit 64057a7 with an empty HOME in 1,294 s, beside a detailed route on 14 threads of the machine's 15 cores, which is over the aim of 20 minutes; alone, on the faster machine of run 23, it took 507 s at commit 92f7ef1. The later commits change only the README and the run records.
`make virus-faults` (about 11 minutes) is not part of CI.

`make place` runs the flow through detailed placement, `make report` writes the timing and area reports and the layout picture, and `make ir` the estimated IR run.
`make signoff` runs the whole flow to the GDS and the views, reads every view back (`make views-check`), writes the clock tree's figures (`make clock-tree`), then runs `signoff run signoff/itzehoe_mmse.toml` with every check in both modes, the project's own checks with their planted faults, and memory BIST on the final netlist (`make bist-netlist`); `make signoff RECORD=1` also records `runs/signoff.csv`.

## Release

There is no release yet. Release 1.0 waits for a `make signoff` from a clean checkout that gives SIGNOFF PASS, or leaves only misses that three well-founded attempts have missed.

## Tools

- `signoff`, the sign-off command of this machine, which judges every check; only its SIGNOFF PASS is a sign-off.
- Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus Verilog and KLayout.
- The ASAP7 kit and its OpenROAD platform files, read where they are installed (`$PDK_ROOT`, `$FLOW_HOME`).
- Python 3 with NumPy and pytest (`requirements.txt`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, accuracy, physical design, design review, integration notes |
| `rtl/` | the RTL, one module a file |
| `sim/` | behavioural models of the three SRAM macros |
| `model/` | the bit-accurate reference model and its error analysis |
| `tb/`, `tests/` | the top-level bench, its generated cases, unit benches, model tests, faults |
| `constraints/` | the SDC of each mode |
| `flow/`, `scripts/` | the flow's stages and the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
