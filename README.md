# Itzehoe-MMSE

Itzehoe-MMSE is one slice of a 5G uplink MIMO detector for eight antennas and four layers.
It keeps a QR factor of the regularized channel for each resource block of its sub-band, updates it with a programmable forgetting factor as channel estimates arrive, turns each factor into a 4x8 MMSE combining matrix with per-layer SINR, and applies that matrix to the received samples, one resource element every 16 cycles.
The level `itzehoe_mmse` is hardened flat in ASAP7 at 983.04 MHz, with eleven SRAM macros, AXI4-Stream sample, estimate and detected-symbol ports, APB3 configuration, a JTAG TAP for memory BIST, and a neighbour's 512-bit bus that crosses it in two register stages.

![routed layout](doc/routed.png)

## Targets and results

The block now stands on the outline of the requirements: a core of 297.216 x 185.760 um at 51.9% starting utilization and 1.6 : 1, in a die of 301.536 x 190.080 um (57,316 um2), from commit 0dadc08.
Run 17 (`runs/17-outline-at-52.rst`) carries that outline, and the flow of commit 88062b1, from an empty build folder through the detailed route; its ECO stage and sign-off have not run.
Sign-off figures are still those of run 15 on the earlier outline (core 304.776 x 196.560 um, die 62,091 um2): the whole `signoff run` on its final design (`runs/15-flow-to-sign-off.rst`, `runs/signoff.csv` as that run recorded it), which gave `SIGNOFF FAIL`, with 23 checks passing and routing, slack, electrical and clocks open.
Each row names its run.
The picture is run 15's design after the ECO stage, with fill, drawn by the flow's finish stage without the supply straps (`reports/final.png`, reduced to 1,000 pixels): the macros are the light blue blocks, the crossing bus runs east to west across them on M6, and the dense bands between the macro columns are the routes to their pin edges. `doc/placed.png` is the unit map of run 04's placed design.
Setup is at SS (0.63 V, 100 C) and hold at FF, with 5% OCV.

| Target | Limit | Result | Run |
|---|---|---|---|
| outline | 52% starting utilization, 1.6 : 1; die at most 57,500 um2 | 51.94%, aspect 1.600, die 57,316 um2 (own check `make check-utilization` passes on the floorplan) | run 17 |
| core clock | 983.04 MHz (1017.2 ps) | setup -7.78 ps (TNS -0.034 ns) after the global route's repair; +3.7 ps in sign-off on the earlier outline | runs 17, 15 |
| hold | 0 | +5.16 ps at FF after the global route's repair; -2.3 ps at FF in sign-off on 1 of 36,999 endpoints, a scan shift path in `u_backsub` | runs 17, 15 |
| hold buffers | hundreds, not thousands | 2,109 after the tree and 34 at the global route (run 15: 7,686 and 347), with each macro clocked 80 ps ahead of its launching registers and the kit's delay cells freed for hold repair | run 17 |
| setup after detailed placement | 0 | -4.37 ps (TNS -0.005 ns) | run 17 |
| clock tree at SS | balanced | setup skew 284.6 ps on estimated wires after the tree, with 1,164 delay buffers balancing its branches | run 17 |
| global-route overflow | 0 | 0 | run 17 |
| detailed route | no violation | run 17: 45,348 router violations after the first pass over the die, 9,212 after the second, 92 after five repair passes (2 h 15 min on 14 threads, 47.9 GB with swap); extracted, setup -18.10 ps and hold -2.71 ps; its ECO stage has not run. Run 15: 2 after the ECO route, both M4 spacings at the abutted combining-store macros, which now stand two M4 tracks apart | runs 17, 15 |
| LVS and DRC | clean | pass: 0 shorts, 0 of 124,767 nets open; the deck's rule items pass on its 131 windows | run 15, sign-off |
| element period | at most 16 cycles | 16 cycles | bench `+test=workload` |
| row absorption | at most 80 cycles | 70 cycles seen at the ports | bench `+test=workload` |
| estimate rate in block order | at most 897 cycles an estimate | 260 cycles | bench `+test=estimates` |
| SLVT share | at most 25% of cells | 2,232 of 122,552 standard cells (1.8%) on the final design | run 15, own check |
| static IR at the workload's power | at most 2.4% a rail (sign-off) | VDD 1.37%, VSS 1.26% at 110.18 mW on the earlier outline and bump grid; run 17 has only the estimate on its placed design (377 mW of estimated activity: VDD 5.97%, VSS 7.21%, against 6.74% and 7.83% for run 14 on the same estimate) | runs 15, 17 |
| static IR at 1.25 times that power | at most 3% a rail | VDD 1.71% | run 15, own check |
| clock-buffer drop at that load | at most 2% (VDD drop plus VSS rise) | 18.42 mV, 2.92% of 0.63 V, at `u_backsub/delaybuf_21_clk` | run 15, own check |
| data slew at SS | at most 320 ps (sign-off) | 16 pins over, worst 347.5 ps at `u_backsub/w_write_data[676]_reg/D` | run 15, sign-off |
| clock slew at TT | at most 60 ps (sign-off) | 219.8 ps on 93 of 17,628 clock pins, worst `u_qr_engine/chain_factor[95]_reg` | run 15, sign-off |
| port skew of `clk` at SS | at most 50.9 ps (sign-off) | 47.9 ps | run 15, sign-off |
| synthesized cells | the size check's ceiling of 147,000 (1.5 times the locked 98,000) | 104,004; the requirements estimated 49,000, and the specification's size table is the plan | run 08 |
| bench against the model | every run | 11 of 11 pass | `signoff` function checks |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | `signoff` function checks |
| coverage | 90% lines and branches | 98.6% lines, 96.9% branches | `signoff` function checks |
| crossings, structure, equivalence, RTL match, gate-level simulation | every check | pass on the final design | run 15, sign-off |

## Status

The RTL is frozen at commit 408d893 (Specification, RTL freeze), and the outline follows from it: the floorplan stage computes the core from the netlist's cell and macro areas at 52% and 1.6 : 1, rounded only to rows and the placement grid, and stops if the cells differ from the freeze's by more than 1%.
Later RTL changes need a reason from a report, a review or a failing test.

Closed:
- the specification, the interface and the bit-exact arithmetic, with the reference model and its error analysis (`doc/accuracy.rst`);
- the full RTL at full size, each unit with a unit bench against the model, and its freeze;
- the self-checking top-level bench, whose eleven runs pass on the RTL and on the synthesized netlist (gate-level, from three random starts and all ones);
- mutants (27 of 30 and 19 of 20) and coverage (98.6% of lines, 96.9% of branches) above their bars, both BIST faults caught, and coverage in CI;
- the constraints of both modes, held by `signoff --early` to the specification's limits;
- synthesis that keeps every register's RTL name, so that signoff's `rtl` check passes, as do `equiv`, `structure` and `crossings`;
- scan stitching into 17 chains with port buffers and gated `scan_out`, checked on the stitched design;
- the outline of the requirements (51.94%, 1.600 : 1), held by the utilization check, which fails on its two planted outlines (1.7 : 1, and 50.5%); the floorplan and grid reviewed at that outline (`doc/design_review.rst`, P1 to P8);
- the sign-off configuration for the whole run (scan as inserted, every crossing listed, the structure allowances, IR fed at the bump pads) and `make signoff`;
- the flow from RTL to GDS and timing views, with a detailed route that steps the router through two passes over the die and then repair passes, and an ECO stage that routes its edits with repair passes;
- hold repair in hundreds of buffers where it took thousands: 2,143 in run 17 against 8,033 in run 15;
- stages judged by the content of their committed inputs, not by the dates of a checkout;
- the project's own checks (four-state simulation, scan shift, SLVT share, IR margin, clock-tree drop, starting utilization), each seen to fail on its planted case; on run 15's final design all passed but the clock-tree drop.

Open:
- sign-off on the 52% outline: run 17 is routed, with its ECO stage and `make signoff` still to come, so the die-area goal stays in `signoff/pending` with run 15's 62,091 um2;
- route: the detailed route's first pass leaves over 40,000 violations on a global route with no overflow, 44% of them on M2, most of them end-of-line keep-outs at cell pins, and a fifth on M4 (run 17); run 15 converged to 2 violations only after its ECO route's repair passes;
- the detailed router's memory: a peak of 47.9 GB on 14 threads in run 17, against the machine's 47 GB, so it works only with swap; the memory grows with the windows routed in a pass, from 3.6 GB at the first pass's start (probes in the run record);
- the combining store's 14 um channel is short of M4 tracks and rows for its 2,084 pins (P1); a floorplan with a 27.6 um channel was drawn in a trial and goes into the flow after run 17's sign-off, whose inputs it would change;
- clock tree: setup skew about 285 ps after the tree, balanced by about 1,200 delay buffers; clock slew up to 219.8 ps at TT against 60 on run 15's design, where leaf nets were routed as signal nets (the tree stage's leaf spread, commit ccc53f8, is in run 17);
- clock-tree drop: 2.92% against 2% at run 15's worst clock buffer; the review finds the limit at risk over a third of the area (P4), and the arithmetic is not under the half-pitch straps, since the units are not fenced;
- hold: -2.3 ps on one scan shift path, and 16 slews over 320 ps, worst on the W write path (run 15);
- the ready and valid outputs are a register gated by the synchronous clear, and they meet their budgets only after repair;
- four mutants survive that change no port under any input the interface allows, or only undefined data;
- CI took 31 minutes at commit 04c84ce against the aim of 20, most of it in timing-driven global placement, which CI's build now skips (92 s at 2 threads for that step); CI has not been timed since.

## Tests

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, the unit benches, `signoff run signoff/itzehoe_mmse.toml --only lock,design,bench,coverage,mutants,faults`, the flow through global placement with the floorplan check, and `signoff run --early` on the placed database.
CI's flow runs in `build/ci/` and places for wirelength alone (`flow/ci_global_place.tcl`), since its checks read no placement figure; the flow's own stages place for timing.
CI passed in a fresh clone with an empty `HOME` at commit 04c84ce, in 31 minutes at low priority beside the detailed route, before that change.

`make place` runs the flow through detailed placement, `make report` writes the timing and area reports and the layout picture, and `make ir` the estimated IR run.
`make signoff` runs the whole flow to the GDS and the views, then `signoff run signoff/itzehoe_mmse.toml` with every check in both modes, then the project's own checks; `make signoff RECORD=1` also records `runs/signoff.csv`.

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
