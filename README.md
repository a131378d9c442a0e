# Bestla-ILP

Bestla-ILP is the inter-layer block of a spatially scalable video decoder. For every enhancement macroblock it upsamples the co-located base-layer residual by two in each direction, adds it to the enhancement residual and the motion-compensated prediction, and answers the enhancement decoder's request for inherited motion. One instance serves two 1080p30 streams. The block is `bestla_ilp`, one flat block on IHP SG13G2 at 120 MHz with five 512x64 SRAMs, 41,828 cells after synthesis at two lanes, clock gating and operand isolation, built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout](runs/layout.png)

## Status

The design is **signed off**, and this is **release 1.0**: commit 8a08ab6, the release candidate, whose layout is run 021's (commit ff612be: run 015's database up to detailed routing, whose flow inputs are those of commit b18ddf1; the ECO of commit a20ba4e, which balances the clock tree again on the routed wires; the final stage with the touch-up of commit ff612be). `make signoff` from a clean clone of 8a08ab6 gave **SIGNOFF PASS** in both modes `func` and `scan_shift` (29 passed; N/A: frozen and rebuilt, none configured; levels, the block is flat; faults, none listed; record, a `--record` run writes its figures instead of comparing them), DRC with the kit's main rules and all six extra-rule decks included, with no marker, and every project check beside it passed, the clock tree check last on sign-off's parasitics. `signoff run signoff/bestla_ilp.toml --release` at the same commit gave **SIGNOFF PASS** (30 passed; a release run leaves the extra DRC rules out for a block of over 10,000 cells, and `record` compared its figures with `runs/signoff.csv`). Both clones had an empty `build/` link whose `flow` folder was linked to run 021's build cache, and every flow stage was skipped on matching input hashes; the flow was not rebuilt from an empty cache for this sign-off (about seven hours). The figures below come from that `make signoff` run unless a row names another (`runs/release-1.0.rst`, `runs/021-touchup-patches.rst`, `runs/019-routed-clock-balance.rst`). `signoff/pending` is empty. Figures in this README come from commit 8a08ab6 (run 021's layout); later commits change only documents and records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (`bench_cycles_per_mb`) | at most 245 cycles | 197 | sign-off bench, run 021 |
| Motion answer time (`bench_motion_latency`) | at most 10 cycles | 4 | sign-off bench, run 021 |
| Coverage | 90 % of lines and branches | pass | sign-off coverage, run 021 |
| Outline | fixed at RTL freeze | die 2,193.96 x 1,572.86 um, core 2,173.44 x 1,549.80 um | `die_area_um2` goal, run 012 |
| Utilization of that outline | about 52 % | 52.63 % at floorplan, 54.78 % placed | `scripts/own/utilization.tcl`, run 021 (placement of run 015) |
| Setup, slow corner | no miss | +0.350 ns | sign-off slack, run 021 |
| Hold, every corner and mode | no miss | +0.045 ns (`func`), +0.060 ns (`scan_shift`), fast corner | sign-off slack, run 021 |
| Slew, capacitance, fan-out, port buffers | no miss | pass | sign-off electrical, run 021 |
| Clock pin slew | 150 ps at the typical corner | 104.3 ps, worst of 11,682 pins | sign-off clocks, run 021 |
| Clock insertion and skew, slow corner | 2.7 ns, 0.6 ns | `core_clk` 2.134 to 2.642 ns, skew 0.508 ns; `axi_clk` 2.087 to 2.337 ns, skew 0.250 ns | `scripts/own/clock_tree.tcl` on sign-off's parasitics, run 021 |
| Static IR drop | 3 % per rail | 1.55 mV (0.13 %) on VDD, 1.35 mV (0.11 %) on VSS | sign-off ir, run 021 |
| DRC | no marker | no marker: main rules and all six extra-rule decks (3 hours 53 minutes) | `make signoff` of commit 8a08ab6, run 021 |
| Full-load power, typical corner | (reported) | 14.109 mW (clock network 3.638 mW) | `make power`, run 021 |
| Partial / full-load power | at most 55 % | 52.73 % | `scripts/own/power_ratio.sh`, run 021 |
| Idle / full-load standard-cell power | at most 15 % | 13.53 % | `scripts/own/power_ratio.sh`, run 021 |
| Sign-off (`signoff run signoff/bestla_ilp.toml`) | SIGNOFF PASS | SIGNOFF PASS in both modes (`make signoff`); SIGNOFF PASS with `--release` | commit 8a08ab6, run 021 |

Closed: setup, hold in both modes at every corner, slew, capacitance and fan-out, the clock pin slew, the clock insertion delay and skew, partial-load and idle power, the select path, the specification, interface and reference model, the 12-run testbench, coverage, mutants (four survivors, none of which can change a port, `tests/mutant_survivors.rst`), the FIFO proofs, equivalence, crossings, gate-level simulation, the power grid and its static drop, antennas, LVS, routing rules, scan, the four-state simulation and the hand-off views (`make views`, `make views-check`, `runs/handoff-views-021.rst`). DRC (main and extra rules) and release 1.0 are closed too (`runs/release-1.0.rst`). Open: nothing in `signoff/pending`. Not done: a rebuild of the flow from an empty cache at the release commit, and a search for the cause of the two slow extra-rule DRC decks (over three hours each on this layout).

**RTL freeze.** The RTL is frozen again at commit 92127d1, after a change that the run 009 reports called for: the per-picture residual prediction control (PICTURE.RES_PRED) and the per-macroblock power savings, reviewed from their specification before the RTL (`doc/design_review.rst`, P1 to P12), the row selects decoded per line for the select path, and gates for the registers that were clocked in every cycle. The testbench was rebuilt for the control at commit 56593cf and passes on that RTL. The outline stays as fixed at the first freeze (`doc/spec.rst`, Floorplan).

CI (`.ci/run`, which calls `make ci`) passed on a clean clone of commit 8a08ab6 in 32 minutes, with a fresh HOME and an empty `build/` link, other runs sharing the cores (15 minutes alone at commit e79fbdd); the later commits change only documents and records.

The block is flat, so no flat-timing script across levels is needed. The sign-off command's `ir` check reports the static drop of each rail (VDD and VSS), so no own drop script is needed either.

## Using it

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator 5, Icarus Verilog, SBY with Z3, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the FIFO proof, the flow through global placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, scan and global placement into `build/flow` |
| `make final` | every stage to GDS, including the timing ECO and clock balance on the routed layout (`make eco`) and the touch-up of the final wires |
| `make signoff` | the full sign-off in both modes beside the project's own checks on the final layout, then the clock tree check on sign-off's parasitics; about four hours, most of it in two decks of the kit's extra DRC rules |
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
