# Itzehoe-MMSE

Itzehoe-MMSE is one slice of a 5G uplink MIMO detector for eight antennas and four layers.
It keeps a QR factor of the regularized channel for each resource block of its sub-band, updates it with a programmable forgetting factor as channel estimates arrive, turns each factor into a 4x8 MMSE combining matrix with per-layer SINR, and applies that matrix to the received samples, one resource element every 16 cycles.
The level `itzehoe_mmse` is hardened flat in ASAP7 at 983.04 MHz, with eleven SRAM macros, AXI4-Stream sample, estimate and detected-symbol ports, APB3 configuration, a JTAG TAP for memory BIST, and a neighbour's 512-bit bus that crosses it in two register stages.

![routed layout](doc/routed.png)

## Targets and results

The block stands on the outline of the requirements: a core of 297.216 x 185.760 um at 51.9% starting utilization and 1.6 : 1, in a die of 301.536 x 190.080 um (57,316 um2), from commit 0dadc08.
It is not signed off: run 23 is the first design on this outline through its ECO stage, and it has not been through `make signoff`.
Run 21 (`runs/21-clock-cells-spread.rst`) took run 20's placement through the clock-tree stage of commit 4be606f, which spreads clock cells out of the macro channels and out of piles, and on through the global route (no overflow; setup -19.32 ps and hold -11.71 ps at FF after repair) and the detailed route (commit 4be606f for the flow), which left 685 violations after five repair passes (run 20: 2,563 after two), 451 of them in one strip at the south mouth of the channel between `u_fstore1` and `u_fstore2`; its routed design reads setup -44.44 ps and hold -16.92 ps at FF on the flow's extraction, before its ECO, whose route was stopped in its second repair pass at 1,793 violations.
Run 22 (`runs/22-channel-mouth-limit.rst`) placed run 20's floorplan again with a density limit on the zones at the macro channels' open ends (commit e735be8; that zone at the factor store's mouth went from 49% to 20% under cells) and reached the global route with the tree of commit 4aca466: no overflow, setup -16.95 ps, and hold -128.39 ps (at SS; -105.01 ps at FF) on one shift path into `u_qr_engine/chain_factor[968]_reg` that the repair could not mend, whose leaf buffer the tree stage had moved out of the channel where its registers stand, 91.5 um outside their box; it was not routed.
Run 23 (`runs/23-channel-leaf-buffers.rst`) took run 22's placement through the tree stage of commit ca8bcc4, which keeps leaf buffers in the macro channels (at most 4 in a 10 x 10 um bin), and reached the global route with no overflow, setup -11.23 ps (TNS -0.035 ns) and hold +2.09 ps after repair. Its detailed route (1.6 hours on 14 threads) left 16 violations after five repair passes, none in run 21's strip at the south mouth of the factor store's channel, and its routed design reads setup -50.47 ps and hold -13.00 ps (at SS; -3.83 ps at FF) on the flow's extraction. Its ECO stage (1.4 hours) rerouted 207 nets to no violation, and left setup -63.24 ps at SS (TNS -0.313 ns), -25 to -63 ps on six registers of `u_qr_engine/u_rotator/multiplicand` and within -5 ps elsewhere, and hold +0.08 ps on the flow's extraction. Its finished design went through the GDS, the views (`make views-check` passes) and `signoff run --only timing`, which gave `SIGNOFF PARTIAL` with parasitics, corners, sdc, constrained and exceptions passing and slack (that setup miss; hold met everywhere), clocks (port skew and clock slew) and electrical (data slew) open; `make signoff` has not been run on it.
Run 20 (`runs/20-interface-mends-dense-grid.rst`) took the RTL and flow of commit 0cc80f9, with the TAP, BIST and APB mends, the denser grid and the clock cells moved out of the macro channels, from an empty build folder to the global route (no overflow; setup -8.37 ps and hold +2.44 ps at FF after repair). Its detailed route converged far more slowly than run 18's (2,563 violations after two repair passes, against 425) and was stopped in its third repair pass, so run 20 has no routed design.
Run 18 (`runs/18-wide-channel-and-windows.rst`) took the flow of commit d1babcc, with the 27.6 um combining-store channel, from an empty build folder through the detailed route, which left 245 violations, all in two clusters of clock gates and tree roots in the factor store's channel (P9); its ECO stage was still in its repair passes (249 violations after four) when it was stopped, so run 18 has no sign-off.
Run 17 (`runs/17-outline-at-52.rst`) took the same outline with the flow of commit 88062b1 through the detailed route; its ECO stage was stopped after six repair passes, at 27 violations.
To read the grid, the tree and the electrical checks on the new outline, run 17's routed database then went through the finish, GDS and views steps as it stood, and `signoff run` judged it with every check in both modes (finish and views by the scripts of commit 24c46a4, `signoff run` at commit d09b499; the "diagnostic sign-off" below). It gave `SIGNOFF FAIL`: 23 checks passed, lvs, drc, goals (a stale pending row for the die area, which now passes) and record (`runs/signoff.csv` still holds run 15's figures) failed, and routing, slack, clocks and electrical were open on their pending rows.
That design has none of the ECO's repairs, so its routing, timing and slew figures are those of the detailed route.
The last full sign-off of a design with its ECO stage is run 15's, on the earlier outline (core 304.776 x 196.560 um, die 62,091 um2; `runs/15-flow-to-sign-off.rst`, `runs/signoff.csv`), which gave `SIGNOFF FAIL`.
The flow at the head of this repository is run 23's (commit ca8bcc4). It differs from run 18's in its power grid (M5 and M6 at half pitch and M7 at twice its density over the whole core), in a density limit of 40% during global placement on the zones at the open ends of the macro channels, and in its clock-tree stage, which moves clock cells other than leaf buffers out of the macro channels, keeps at most 4 leaf buffers in a 10 x 10 um bin of a channel, and moves clock cells out of any other bin that holds more than 24. Run 21 had the grid and a tree stage that sent every clock cell out of the channels, without the zones.
Each row names its run.
The picture is run 23's design after its ECO, with fill, drawn by the flow's finish stage without the supply straps (`reports/final.png`, reduced to 1,000 pixels and 256 colours with ImageMagick): the factor store and the combining store stand at the north edge, the sample buffer at the south edge, and the crossing bus runs east to west over the macros on M6.
Setup is at SS (0.63 V, 100 C) and hold at FF, with 5% OCV.

| Target | Limit | Result | Run |
|---|---|---|---|
| outline | 52% starting utilization, 1.6 : 1; die at most 57,500 um2 | 51.94%, aspect 1.600, die 57,316 um2 (sign-off's goal passes; own check `make check-utilization` passes) | run 17, diagnostic sign-off |
| core clock | 983.04 MHz (1017.2 ps) | run 23 in `signoff run --only timing`: setup -63.24 ps at SS in operation on 14 of 37,103 endpoints (TNS -0.313 ns), worst `u_qr_engine/act_r_select[8]_reg` to `u_qr_engine/u_rotator/multiplicand[55]_reg`, with 117 ps of clock skew against it; shift mode meets setup; run 17: setup -18.1 ps at SS on 21 of 37,103 endpoints (TNS -0.166 ns), worst `u_bist/bist_clear_reg` to `u_cstore1/u_macro/wd_in[38]`, without the ECO; +3.7 ps in run 15's sign-off; estimates on the macros' typical placeholder view | run 23, timing sign-off; runs 17, 15 |
| hold | 0 | run 23 in `signoff run --only timing`: +0.1 ps at FF, +4.8 ps at SS and +8.2 ps at TT, in both modes; run 17: -2.7 ps at FF (1 endpoint) and -1.5 ps at SS (3 endpoints, from `u_fstore2/u_macro/rd_out[40]`), without the ECO; estimates on the macros' typical placeholder view | run 23, timing sign-off; run 17, diagnostic sign-off |
| hold buffers | hundreds, not thousands | 2,457 after the tree and 107 at the global route (run 22: 1,364 and 33, with one shift path left at -128 ps; run 21: 2,485 and 48; run 20: 2,117 and 85; run 15: 7,686 and 347) | run 23 |
| global-route overflow | 0 | 0; setup -11.23 ps and hold +2.09 ps after the global route's repair (run 22: -16.95 and -128.39 ps; run 21: -19.32 and -11.71 ps; run 20: -8.37 and +2.44 ps) | run 23 |
| detailed route | no violation | run 23: 16 router violations after two passes over the die and five repair passes (1.6 hours, 35.4 GB on 14 threads), none in run 21's strip, 11 in one 10 x 10 um bin south of `u_fstore1`, and 0 after its ECO's route; run 21: 685 router violations after two passes over the die and five repair passes (3.2 hours, 35.8 GB on 14 threads), 451 of them in one strip at the south mouth of the factor store's channel; run 20: 2,563 after two repair passes, stopped; run 18: 245 after five, all in the factor store's channel (P9); run 17: 92, and its ECO stage reached 27 after six repair passes and was stopped | runs 23, 21, 20, 18 |
| LVS and DRC | clean | LVS: 15 shorts, all in and beside the combining store's channel, from the route's violations; DRC: 2 M4 spacings (M4.S.1) on the deck's 124 windows; both passed in run 15 | run 17, diagnostic sign-off |
| clock tree at SS | insertion at most 600 ps, register spread (1st to 99th percentile) at most 60 ps, macros 80 ps within 20 ahead of their launching registers | 738.7 ps at the latest register (mean 572.1 ps); 130.0 ps (248.1 ps in all); 4.1 to 133.8 ps (`make clock-tree` on the finished design; run 17: 515.0 ps, 107.7 ps, 34.7 to 113.4 ps); estimates on the macros' typical placeholder view, from which the 80 ps is derived | run 23 |
| clock slew at TT | at most 60 ps (sign-off) | 191.4 ps on 31 of 17,628 clock pins, worst `u_qr_engine/chain_factor[514]_reg`, whose leaf net reaches across `u_fstore1` (run 17: 85.8 ps on 2; run 15: 219.8 ps on 93) | run 23, timing sign-off |
| port skew of `clk` at SS | at most 50.9 ps (sign-off) | 68.1 ps at `u_qr_engine/chain_factor[968]_reg`, 3 of 1,333 port registers (58.9 ps at TT, 57.7 ps at FF; run 17: 93.7 ps at SS); an estimate on the macros' typical placeholder view | run 23, timing sign-off |
| data slew at SS | at most 320 ps (sign-off) | 14 pins over at SS and 4 at TT and FF, in both modes, worst `u_qr_engine/_11302_/B2` at 380.2 ps (run 17 without its ECO: 95, worst 423.2 ps) | run 23, timing sign-off |
| power at the workload | reported | 110.28 mW, 67.05 mW of it in the macros | run 17, diagnostic sign-off |
| static IR at the workload's power | at most 2.4% a rail (sign-off) | VDD 1.38% (8.67 mV at `u_cstore0/u_macro`), VSS 1.40% (8.82 mV at `u_sbuf1/u_macro`) | run 17, diagnostic sign-off |
| static IR at 1.25 times that power | at most 3% a rail | VDD 1.72%, VSS 1.75% (`make check-ir-margin` passes) | run 17, own check |
| clock-buffer drop at that load | at most 2% (VDD drop plus VSS rise) | 16.73 mV, 2.65% of 0.63 V, at `clkbuf_leaf_146_clk_regs` near the east edge (VDD drop 8.85 mV, VSS rise 7.87 mV; `make check-clock-drop` fails; run 15: 2.92%) | run 17, own check |
| element period | at most 16 cycles | 16 cycles | bench `+test=workload` |
| row absorption | at most 80 cycles | 70 cycles seen at the ports | bench `+test=workload` |
| estimate rate in block order | at most 897 cycles an estimate | 260 cycles | bench `+test=estimates` |
| power-virus workload | all chains, both lanes at full scale, every macro, every bus bit | chains 225 to 227 rows, at most 292 cycles between write-backs; 4,896 sample beats, none off full scale or keeping its sign; every macro read and written; every `fh_in` and `fh_out` bit toggling each cycle | bench `+test=workload` |
| memory BIST on the final netlist | passes, stuck bit caught | passes alone and beside traffic, stuck bit reported (`make bist-netlist`) | run 17, diagnostic final netlist |
| SLVT share | at most 25% of cells | 2,133 of 113,286 standard cells (1.9%) | run 17, own check |
| synthesized cells | the size check's ceiling of 147,000 (1.5 times the locked 98,000) | 103,993; the requirements estimated 49,000, and the specification's size table is the plan | run 17, sign-off |
| bench against the model | every run | all twelve runs pass on the RTL (commit 0afcdfb); on both netlists in run 17, before the TAP, BIST and APB mends | commit 0afcdfb; run 17, diagnostic sign-off |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | `signoff run --only lock,design,bench,coverage,mutants,faults` at commit 0afcdfb |
| coverage | 90% lines and branches | 98.5% lines, 96.8% branches | the same run at commit 0afcdfb |
| crossings, structure, equivalence, RTL match, gate-level simulation, SDC, grid, power, macros, placement, parasitics, corners | every check | pass | run 17, diagnostic sign-off |
| hand-off views | built and read back | all eight built and `make views-check` passes (run 23); each of its six planted faults failed it on run 17's views | runs 23, 17 |

## Status

The RTL is frozen at commit 408d893 (Specification, RTL freeze), with the TAP, BIST and APB mends of commit 0cc80f9, each of which a bench run fails without, and the outline follows from it: the floorplan stage computes the core from the netlist's cell and macro areas at 52% and 1.6 : 1, rounded only to rows and the placement grid, and stops if the cells differ from the freeze's by more than 1%.
Later RTL changes need a reason from a report, a review or a failing test.

Closed:
- the specification, the interface and the bit-exact arithmetic, with the reference model and its error analysis (`doc/accuracy.rst`);
- the full RTL at full size, each unit with a unit bench against the model, and its freeze;
- the self-checking top-level bench, whose twelve runs pass on the RTL of commit 0cc80f9 (`signoff run --only lock,design,bench,coverage,mutants,faults` at commit 0afcdfb); sign-off's gate-level runs on the synthesized and routed netlists last passed on run 17's netlists, before those mends;
- the power-virus workload, measured by the bench over sign-off's power window (all four chains, full-scale alternating samples in both lanes, every macro read and written, every crossing-bus bit toggling each cycle), with five planted misses caught (`make virus-faults`);
- memory BIST on the final netlist (`make bist-netlist`, run by `make signoff`), passing on clean arrays and reporting the planted stuck bit, on a netlist written from run 17's routed database;
- mutants (28 of 30 and 20 of 20) and coverage (98.5% of lines, 96.8% of branches) above their bars, both BIST faults caught, in the same run at commit 0afcdfb, and coverage in CI;
- the constraints of both modes, held by `signoff --early` to the specification's limits;
- synthesis that keeps every register's RTL name, so that signoff's `rtl` check passes, as do `equiv`, `structure` and `crossings`;
- scan stitching into 17 chains with port buffers and gated `scan_out`, checked on the stitched design;
- the outline of the requirements (51.94%, 1.600 : 1), held by the utilization check; the floorplan and grid reviewed at that outline (`doc/design_review.rst`, P1 to P8);
- static IR at the workload's power on the new outline and bump grid, both rails within 2.4% on run 17's routed design;
- the hand-off views (`make views`: GDS, LEF abstract, Liberty at SS and FF each written in a session of its own, netlist, SPEF, SDC of both modes), each read back by `make views-check`, which passed on run 17's routed design and on run 23's finished design, and `make views-check-faults`, whose six planted faults all failed the read there;
- the sign-off configuration for the whole run and `make signoff`, with the project's own checks (four-state simulation, scan shift, SLVT share, IR margin, clock-tree drop, starting utilization), each seen to fail on its planted case.

Open:
- sign-off: no design on the 52% outline has yet been through its ECO stage and `make signoff`; run 18's ECO stage was still in its repair passes (249 violations after four) when it had to stop, run 20 was stopped in its detailed route, run 21's ECO route was stopped at 1,793 violations after its first repair pass, run 22 was not routed, and run 23 has been through its ECO stage (0 route violations, setup -63.24 ps) but not through `make signoff`;
- route: run 23's detailed route left 16 violations (11 of them in one 10 x 10 um bin south of `u_fstore1`), and its ECO's route none. Run 21's had left 685, 451 of them in a strip 6 um wide at the south mouth of the channel between `u_fstore1` and `u_fstore2`, in rows 55 to 88% full (P9); run 23, the first detailed route with the density limit at the channels' open ends and with leaf buffers kept in the channels, left none there, in half of run 21's time on the same grid. A probe of denser M6 and M7 over the kit's M5 pitch put the clock cells' drop about halfway between the kit's grid and the flow's, above the limit (`runs/21-clock-cells-spread.rst`), so the grid stays;
- the tree stage's final legalization moves 22 clock gates into the macro channels after its passes have sent them out (run 23's record);
- the detailed router's memory: 35.8 GB at 14 threads in run 21, 36.6 GB in run 20 and 35.3 GB in run 18 with windows of 14 gcells over the die (run 17: 47.9 GB with windows of 7), and the ECO's route 35.4 GB, so two routes cannot run side by side;
- timing: run 23's ECO left setup -63.24 ps at SS on `u_qr_engine/u_rotator/multiplicand[51]` to `[56]` (the routed design's worst before it too, at -50.47 ps), which its plan had met on placement estimates; the launching register is clocked 117 ps after the capturing one, behind the rotator's input clock gate, and two long nets on the path cost 184 and 95 ps. Its worst slew at SS is 380.17 ps against 320. A further ECO round, or a tree that clocks that gate later, is the next step;
- timing of run 17's routed design without its ECO: setup -18.1 ps (21 endpoints), hold -2.7 ps at FF (1 endpoint) and -1.5 ps at SS (3), 95 pins over 320 ps of slew at SS; run 18's routed design reads setup +2.91 ps and hold -18.9 ps at FF on the flow's own extraction, before its ECO;
- clocks: in run 23's timing sign-off, port skew of `clk` 68.1 ps at SS against 50.9 at `u_qr_engine/chain_factor[968]_reg`, and 31 clock pins over 60 ps at TT (191.4 ps at `u_qr_engine/chain_factor[514]_reg`); both registers hang on leaf nets that reach across a factor-store macro, which the tree stage's split of wide leaf nets does not look for (run 17: 93.7 ps and 2 pins); on the finished design the core registers arrive from 490.5 to 738.7 ps at SS (mean 572.1 ps) against at most 600 ps of insertion, spread 130.0 ps from the 1st to the 99th percentile against 60, and the macros are clocked 4.1 to 133.8 ps ahead of their launching registers against 80 within 20 (`make clock-tree`); about half of the tree's cells are dummy loads and balancing buffers;
- clock-tree drop: 16.73 mV (2.65%) against 12.6 mV (2%) at 1.25 times the power in run 17, at the leaf buffer `clkbuf_leaf_146_clk_regs` near the east edge, where the drop maps put the deepest drop of both rails. The grid at the head has M5 and M6 straps at half pitch and M7 at twice its density over the whole core; a probe on run 17's placement with its sign-off power put the worst clock-tree buffer at 10.7 mV with it, against 15.3 mV with run 17's grid, and no routed design has it yet;
- the ready and valid outputs are a register gated by the synchronous clear, and they meet their budgets only after repair;
- two mutants survive, above the bars, and neither changes anything that the specification defines at the ports: the clear value of `u_apply.product_first` reaches only `m_det_tdata` while `m_det_tvalid` is 0, where the interface leaves the data undefined, and a case match stuck at 1 in `u_qr_engine.issue_rotator` issues rotations whose results no later step reads (a per-cycle trace of every port in six tests showed no difference with valid data); the BIST's compare of the combining store (`u_bist.read_short`) is now caught by BIST runs with a stuck cell planted in one macro of each kind, and `u_bist.op_write` stuck at 1 by counting each macro's BIST reads and writes;
- the ECO stage can run for hours: from its second repair pass on the router works along the guides of the nets in violation on about two cores, 8 to 13 minutes a pass, so the repair passes now stop after a round of seven without a new lowest count; a DRT-1231 stop in its pass over the die ends the stage, which its recipe starts again with the pin's net rerouted (up to six starts);
- release 1.0 waits for a signed-off design.

## Tests

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, the unit benches, `signoff run signoff/itzehoe_mmse.toml --only lock,design,bench,coverage,mutants,faults`, the flow through global placement with the floorplan check and the starting-utilization check (52% within 0.5 points, seen to refuse a planted outline at 50.5%), and `signoff run --early` on the placed database.
CI's flow runs in `build/ci/` and places for wirelength alone (`flow/ci_global_place.tcl`), since its checks read no placement figure; the flow's own stages place for timing.
`.ci/run` passed on a fresh clone of commit 6738c6a with an empty HOME (rc 0); the later commits change only the README, the run records and the reasons in `signoff/pending`. CI passed at commit d1babcc in 627 s (10.5 minutes), within the aim of 20.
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
