# Itzehoe-MMSE

Itzehoe-MMSE is one slice of a 5G uplink MIMO detector for eight antennas and four layers.
It keeps a QR factor of the regularized channel for each resource block of its sub-band, updates it with a programmable forgetting factor as channel estimates arrive, turns each factor into a 4x8 MMSE combining matrix with per-layer SINR, and applies that matrix to the received samples, one resource element every 16 cycles.
The level `itzehoe_mmse` is hardened flat in ASAP7 at 983.04 MHz, with eleven SRAM macros, AXI4-Stream sample, estimate and detected-symbol ports, APB3 configuration, a JTAG TAP for memory BIST, and a neighbour's 512-bit bus that crosses it in two register stages.

![routed layout](doc/routed.png)

## Targets and results

Synthesis figures are from run 08 on the flow of commit 0a23dbe, and the clock-tree and global-route figures from run 15, which ran the flow of commit 4540f2d from an empty build folder, with the ECO stage of commit 2d55f86; sign-off figures are from the whole `signoff run` on run 15's final design (`runs/15-flow-to-sign-off.rst`, `runs/signoff.csv` as that run recorded it), unless a row says otherwise.
The picture is run 15's design after the ECO stage, with fill, drawn by the flow's finish stage without the supply straps (`reports/final.png`, reduced to 1,000 pixels): the macros are the light blue blocks, the crossing bus runs east to west across them on M6, and the dense bands between the macro columns are the routes to their pin edges. `doc/placed.png` is the unit map of run 04's placed design.
Setup is at SS (0.63 V, 100 C) and hold at FF, with 5% OCV.
That sign-off run's verdict is `SIGNOFF FAIL`: 23 checks pass; routing, slack, electrical and clocks are open on their rows in `signoff/pending`; LVS, DRC and IR pass every item and fail only because their rows, from run 12, had nothing left to list.
Those three rows are now removed and the four open rows carry run 15's figures; no sign-off run with the new rows has been made yet.

| Target | Limit | Result | Run |
|---|---|---|---|
| core clock | 983.04 MHz (1017.2 ps) | setup met in sign-off, +3.7 ps; not signed off while hold, slew and clock slew are open | run 15, sign-off |
| hold | 0 | -2.3 ps at FF on 1 of 36,999 endpoints, a scan shift path in `u_backsub` (sign-off); -10.1 ps (TNS -0.03 ns) on the extracted routed design before the ECO stage | run 15 |
| setup after detailed placement | 0 | +3.74 ps | run 15 |
| clock-tree latency of the core registers at SS | balanced | setup skew 281.9 ps on estimated wires after the tree; 529 to 591 ps (1st to 99th percentile) on estimated wires in run 08 | runs 08, 15 |
| hold after the clock tree, on the global route | 0 | 7,686 hold buffers after the tree; -6.3 ps (TNS -0.006 ns) after the global route's repair, with 347 more | run 15 |
| setup after global route and repair | 0 | +0.45 ps, TNS 0 | run 15 |
| global-route overflow | 0 | 0 | run 15 |
| detailed route | no violation | 109 router violations after the detailed route's two passes over the die and five repair passes (1 h 55 min at 14 threads, 47.8 GB); 2 after the ECO route (1 h 47 min), both M4 spacings where `u_cstore0` and `u_cstore1` stood on `u_cstore2` and `u_cstore3` with no gap; the floorplan now leaves 0.096 um there (commit 04c84ce) | run 15 |
| LVS and DRC | clean | pass: 0 shorts, 0 of 124,767 nets open; the deck's rule items pass on its 131 windows | run 15, sign-off |
| element period | at most 16 cycles | 16 cycles | bench `+test=workload` |
| row absorption | at most 80 cycles | 70 cycles seen at the ports | bench `+test=workload` |
| estimate rate in block order | at most 897 cycles an estimate | 260 cycles | bench `+test=estimates` |
| starting utilization | 52% rule | 47.9%, the core fitted to the bump grid | run 15, own check |
| outline, frozen with the RTL | 1.6 : 1 at 52% | core 304.776 x 196.560 um (59,907 um2), die 309.096 x 200.880 um (62,091 um2) | run 04 |
| SLVT share | at most 25% of cells | 2,232 of 122,552 standard cells (1.8%) on the final design | run 15, own check |
| static IR at the workload's power | at most 2.4% a rail (sign-off) | VDD 1.37%, VSS 1.26% at 110.18 mW | run 15, sign-off |
| static IR at 1.25 times that power | at most 3% a rail | VDD 1.71% | run 15, own check |
| clock-buffer drop at that load | at most 2% | 18.42 mV, 2.92% of 0.63 V, at `u_backsub/delaybuf_21_clk` | run 15, own check |
| data slew at SS | at most 320 ps (sign-off) | 16 pins over, worst 347.5 ps at `u_backsub/w_write_data[676]_reg/D` | run 15, sign-off |
| clock slew at TT | at most 60 ps (sign-off) | 219.8 ps on 93 of 17,628 clock pins, worst `u_qr_engine/chain_factor[95]_reg` | run 15, sign-off |
| port skew of `clk` at SS | at most 50.9 ps (sign-off) | 47.9 ps | run 15, sign-off |
| synthesized cells | planned 49,000 | 104,004; the specification's plan is corrected | run 08 |
| bench against the model | every run | 11 of 11 pass | `signoff` function checks |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | `signoff` function checks |
| coverage | 90% lines and branches | 98.6% lines, 96.9% branches | `signoff` function checks |
| crossings, structure, equivalence, RTL match, gate-level simulation | every check | pass on the final design | run 15, sign-off |

## Status

The RTL is frozen at commit 408d893, and the outline with it: a core of 304.776 x 196.560 um (59,907 um2) in a die of 309.096 x 200.880 um (62,091 um2), computed from that synthesis (Specification, RTL freeze).
Later RTL changes need a reason from a report, a review or a failing test.

Closed:
- the specification, the interface and the bit-exact arithmetic, with the reference model and its error analysis (`doc/accuracy.rst`);
- the full RTL at full size, each unit with a unit bench against the model, and its freeze with the outline;
- the self-checking top-level bench, whose eleven runs pass on the RTL and on the synthesized netlist (gate-level, from three random starts and all ones);
- mutants (27 of 30 and 19 of 20) and coverage (98.6% of lines, 96.9% of branches) above their bars, both BIST faults caught, and coverage in CI;
- the constraints of both modes, held by `signoff --early` to the specification's limits;
- synthesis that keeps every register's RTL name, so that signoff's `rtl` check passes, as do `equiv`, `structure` and `crossings`;
- scan stitching into 17 chains with port buffers and gated `scan_out`, checked on the stitched design, and a clock tree whose long nets are split and whose early branches are delayed until they match the late ones on estimated wires, with each macro clocked by its own buffer at the latency of the registers that launch into it;
- the sign-off configuration for the whole run (scan as inserted, every crossing listed, the structure allowances, IR fed at the bump pads) and `make signoff`;
- the flow from RTL to GDS and timing views, with a detailed route that steps the router through two passes over the die and then repair passes, and an ECO stage that routes its edits with repair passes until none is left or 42 have run;
- a first full pass through the whole sign-off (run 15): every miss of the final design is known and has a row in `signoff/pending`; LVS, DRC, IR, setup and the port skew of `clk` pass;
- stages judged by the content of their committed inputs, not by the dates of a checkout;
- the project's own checks (four-state simulation, scan shift, SLVT share, IR margin, clock-tree drop, starting utilization), each seen to fail on its planted case; on run 15's final design all pass but the clock-tree drop.

Open (figures from run 15's final design):
- the sign-off verdict: no run has been made with the pending rows of run 15, so `SIGNOFF OPEN` with every miss listed is still to be shown;
- route: two M4 spacings at the stacked combining-store macros; the floorplan now leaves two M4 tracks between them (commit 04c84ce), and no routed design has it yet;
- hold: -2.3 ps on one scan shift path in `u_backsub` at FF;
- slew: 16 pins over 320 ps at SS, worst 347.5 ps at `u_backsub/w_write_data[676]_reg/D`;
- clock slew: up to 219.8 ps at TT against 60 on 93 clock pins, at `u_qr_engine/chain_factor` registers; the cause is found: leaf clock nets are routed as signal nets, on M2 and M3 too, and some leaf buffers stood far from their registers; the tree stage now moves such buffers and splits wide leaf nets (commit ccc53f8), which took the pins over 60 ps at SS on a global route from 154 to 11; run 16 (`runs/16-macro-gap-and-leaf-spread.rst`) carries it and the macro gap into the detailed route, which had not ended when this was written;
- clock-tree drop: 18.42 mV (2.92%) at the worst clock buffer at 1.25 times the power, against 2%;
- the detailed router holds up to 48.9 GB, more than the machine's 47 GB, and works only with swap;
- the ECO route's handling of DRT-1231 (a pin without an access point, seen twice in run 15's earlier attempts) has not been exercised: the attempt that ended hit no such stop;
- the units are not fenced, so the QR engine's arithmetic does not sit under the half-pitch straps of the planned QR band;
- the ready and valid outputs are a register gated by the synchronous clear, and they meet their budgets only after repair;
- four mutants survive that change no port under any input the interface allows, or only undefined data;
- CI took 31 minutes in its last local run, at commit 04c84ce, at low priority beside the detailed route (21 minutes at commit c538550 on a faster machine), against the aim of 20, most of it in timing-driven global placement.

The locked planned size of 98,000 cells is listed as a project item in `signoff/pending`, because the requirements plan 49,000 and the synthesis gives 104,004.

## Tests

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, the unit benches, `signoff run signoff/itzehoe_mmse.toml --only lock,design,bench,coverage,mutants,faults`, the flow through global placement with the floorplan check, and `signoff run --early` on the placed database.
It passed in a fresh clone with an empty `HOME` at commit 04c84ce, in 31 minutes at low priority beside the detailed route; at commit 4540f2d it took 52 minutes beside the flow's first stages, and 21 minutes at commit c538550 on a machine about twice as fast.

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
