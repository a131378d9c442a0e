# Bestla-ILP

Bestla-ILP is the inter-layer block of a spatially scalable video decoder. For every enhancement macroblock it upsamples the co-located base-layer residual by two in each direction, adds it to the enhancement residual and the motion-compensated prediction, and answers the enhancement decoder's request for inherited motion. One instance serves two 1080p30 streams. The block is `bestla_ilp`, one flat block on IHP SG13G2 at 120 MHz with five 512x64 SRAMs, 41,828 cells after synthesis at two lanes, clock gating and operand isolation, built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout](runs/layout.png)

## Status

The design is **not signed off**, and release 1.0 is not made. The figures below come from run 017 (commit a0484c6: run 015's database up to detailed routing, whose flow inputs are those of commit b18ddf1, then the ECO and GDS; `make signoff` from a clean clone of commit a0484c6 with the flow stages taken from the build cache on matching input hashes) unless a row names another run (`runs/017-hold-clock-derate.rst`). On the run 017 layout every sign-off check passed in both modes `func` and `scan_shift` but two: `slack` failed only on its pending row for run 015's hold miss, which commit a0484c6 still held and which no longer matches a failure, and `drc`. DRC found no marker over the kit's main rules and four of the six decks of its extra rules; the other two (extra0, 181 rules, and extra4, the latch-up rules LU.c and LU.c1) did not end within sign-off's time-out of 180 minutes, so the drc item stays open, and `signoff/bestla_ilp.toml` now sets `patience = 3` for the next run. Its verdict was SIGNOFF FAIL (slack on the stale row; drc open), and its `--record` step wrote `runs/signoff.csv`. A second run from a clean clone of commit 3810d94, whose pending rows are this commit's but for DRC, ran every check but drc (`signoff run --record --only ...`, 29 minutes): all 28 passed, and it wrote the same 17 figures. Its verdict was SIGNOFF PARTIAL, since drc did not run. Of the project's own checks, only the clock tree check fails: read on sign-off's parasitics, as `make signoff` now reads it, the `core_clk` insertion delay is 2.773 ns against 2.7 ns and the skew 0.640 ns against 0.6 ns (`runs/016-clock-estimate.rst` finds the cause in the clock nets of over 700 um with several loads, which route up to 0.15 ns slower each than any estimate). Every open item stands in `signoff/pending` with its figure and cause.

**RTL freeze.** The RTL is frozen again at commit 92127d1, after a change that the run 009 reports called for: the per-picture residual prediction control (PICTURE.RES_PRED) and the per-macroblock power savings, reviewed from their specification before the RTL (`doc/design_review.rst`, P1 to P12), the row selects decoded per line for the select path, and gates for the registers that were clocked in every cycle. The testbench was rebuilt for the control at commit 56593cf and passes on that RTL. The outline stays as fixed at the first freeze (`doc/spec.rst`, Floorplan).

Closed: setup, hold in both modes at every corner, slew, capacitance and fan-out, the clock pin slew, partial-load and idle power, the select path, the specification, interface and reference model, the 12-run testbench, coverage, mutants (four survivors, none of which can change a port, `tests/mutant_survivors.rst`), the FIFO proofs, equivalence, crossings, gate-level simulation, the power grid and its static drop, antennas, LVS, scan, the four-state simulation and the hand-off views (`make views`, `make views-check`, `runs/handoff-views-017.rst`). Open: the `core_clk` insertion delay and skew (2.773 ns and 0.640 ns on sign-off's parasitics), and DRC with two decks of the kit's extra rules, which did not end within sign-off's time-out on the run 017 layout.

CI (`.ci/run`, which calls `make ci`) passed on a clean clone with an empty HOME at commit a0484c6 in 39 minutes, with other runs sharing the cores (15 minutes alone at commit e79fbdd); the later commits change only documents, records, `runs/signoff.csv`, `signoff/pending` and the sign-off time-out (`patience`).

The block is flat, so no flat-timing script across levels is needed. The sign-off command's `ir` check reports the static drop of each rail (VDD and VSS), so no own drop script is needed either.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (`bench_cycles_per_mb`) | at most 245 cycles | 197 | sign-off bench, run 017 |
| Motion answer time (`bench_motion_latency`) | at most 10 cycles | 4 | sign-off bench, run 017 |
| Coverage | 90 % of lines and branches | pass | sign-off coverage, run 017 |
| Outline | fixed at RTL freeze | die 2,193.96 x 1,572.86 um, core 2,173.44 x 1,549.80 um | `die_area_um2` goal, run 012 |
| Utilization of that outline | about 52 % | 52.63 % at floorplan | `scripts/own/utilization.tcl`, runs 012, 015 and 017 (same placement) |
| Setup, slow corner | no miss | +0.165 ns | sign-off slack, run 017 |
| Hold, every corner and mode | no miss | +0.050 ns (`func`, fast corner), +0.082 ns (`scan_shift`, fast corner) | sign-off slack, run 017 |
| Slew, capacitance, fan-out, port buffers | no miss | pass | sign-off electrical, run 017 |
| Clock pin slew | 150 ps at the typical corner | 106.6 ps, worst of 11,682 pins | sign-off clocks, run 017 |
| Clock insertion and skew, slow corner | 2.7 ns, 0.6 ns | `core_clk` 2.132 to 2.773 ns, skew 0.640 ns (both missed); `axi_clk` 2.094 to 2.340 ns, skew 0.246 ns | `scripts/own/clock_tree.tcl` on sign-off's parasitics, run 017 |
| Static IR drop | 3 % per rail | 1.58 mV (0.13 %) on VDD, 1.41 mV (0.12 %) on VSS | sign-off ir, run 017 |
| DRC | no marker | main rules and four of the six extra-rule decks: no marker; decks extra0 and extra4 timed out after 180 minutes (not judged) | `make signoff`, run 017 |
| Full-load power, typical corner | (reported) | 14.185 mW (clock network 3.709 mW) | `make power` and `scripts/own/power_ratio.sh`, run 017 |
| Partial / full-load power | at most 55 % | 52.71 % | `scripts/own/power_ratio.sh`, run 017 |
| Idle / full-load standard-cell power | at most 15 % | 13.71 % | `scripts/own/power_ratio.sh`, run 017 |
| Sign-off (`signoff run signoff/bestla_ilp.toml`) | SIGNOFF PASS | not passed: SIGNOFF FAIL (slack only on its stale pending row; drc open on the two timed-out decks) | run 017 |

## Using it

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator 5, Icarus Verilog, SBY with Z3, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the FIFO proof, the flow through global placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, scan and global placement into `build/flow` |
| `make final` | every stage to GDS, including the timing ECO on the routed layout (`make eco`) |
| `make signoff` | the full sign-off in both modes beside the project's own checks on the final layout, then the clock tree check on sign-off's parasitics |
| `make views` | the hand-off views (GDS, LEF, Liberty and SPEF a corner, netlists with and without supplies, SDC a mode) in `build/views`, then `make views-check`, which uses them as an integrator would |
| `make power` | the power table of `doc/spec.rst` (Power): full, idle and both partial loads at the typical corner, and full load at the slow corner |

`build/` may be a link to a cache folder. A stage reruns only when the content of its inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the reference model and the self-checking testbench |
| `formal/` | the FIFO proof |
| `constraints/` | the SDC for the `func` and `scan_shift` modes |
| `flow/` | the flow settings and Tcl hooks by stage |
| `scripts/` | the placement check, the view and layout-picture generators, and the project's own sign-off scripts |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | the specification, the interface, the review table and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
