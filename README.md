# Bestla-ILP

Bestla-ILP is the inter-layer block of a spatially scalable video decoder. For every enhancement macroblock it upsamples the co-located base-layer residual by two in each direction, adds it to the enhancement residual and the motion-compensated prediction, and answers the enhancement decoder's request for inherited motion. One instance serves two 1080p30 streams. The block is `bestla_ilp`, one flat block on IHP SG13G2 at 120 MHz with five 512x64 SRAMs, 41,828 cells after synthesis at two lanes, clock gating and operand isolation, built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout](runs/layout.png)

## Status

The design is **not signed off**, and release 1.0 is not made. The figures below come from run 012 (flow inputs of commit 9bfeb46, sign-off from a clean clone of commit eeccab0, whose flow inputs are the same) unless a row names another run. Every sign-off check on the run 012 layout passed in both modes `func` and `scan_shift` except `clocks` (one clock pin over its slew limit at the typical corner) and DRC, which was still running when the results were landed (`runs/012-gates-from-root.rst`). Run 011 (commit e7d8338) is the last layout with a complete `make signoff` from a clean clone, DRC with no marker included (`runs/011-clock-tree-by-load.rst`). In both runs the flow stages were taken from the build cache on matching input hashes. Every open item stands in `signoff/pending` with its figure and cause.

**RTL freeze.** The RTL is frozen again at commit 92127d1, after a change that the run 009 reports called for: the per-picture residual prediction control (PICTURE.RES_PRED) and the per-macroblock power savings, reviewed from their specification before the RTL (`doc/design_review.rst`, P1 to P12), the row selects decoded per line for the select path, and gates for the registers that were clocked in every cycle. The testbench was rebuilt for the control at commit 56593cf and passes on that RTL. The outline stays as fixed at the first freeze (`doc/spec.rst`, Floorplan).

Closed: setup and hold, slew, capacitance and fan-out, the clock insertion and skew, partial-load power, the select path, the specification, interface and reference model, the 12-run testbench, coverage, mutants (four survivors, none of which can change a port, `tests/mutant_survivors.rst`), the FIFO proofs, equivalence, crossings, gate-level simulation, the power grid and its static drop, antennas, LVS, scan, the four-state simulation and the hand-off views (`make views`, `make views-check`). Open: idle power (15.17 % against 15 %), one clock pin's slew at the typical corner, and DRC on the run 012 layout.

CI (`.ci/run`, which calls `make ci`) passed on a clean clone with an empty HOME at commit e79fbdd in 15 minutes; the later commits change only documents, records and `signoff/pending`.

The block is flat, so no flat-timing script across levels is needed. The sign-off command's `ir` check reports the static drop of each rail (VDD and VSS), so no own drop script is needed either.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (`bench_cycles_per_mb`) | at most 245 cycles | 197 | sign-off bench, run 012 |
| Motion answer time (`bench_motion_latency`) | at most 10 cycles | 4 | sign-off bench, run 012 |
| Coverage | 90 % of lines and branches | pass | sign-off coverage, run 012 |
| Outline | fixed at RTL freeze | die 2,193.96 x 1,572.86 um, core 2,173.44 x 1,549.80 um | `die_area_um2` goal, run 012 |
| Utilization of that outline | about 52 % | 52.63 % at floorplan, 54.78 % placed | `scripts/own/utilization.tcl`, run 012 |
| Setup, slow corner | no miss | +0.341 ns | sign-off slack, run 012 |
| Hold, every corner and mode | no miss | +0.007 ns | sign-off slack, run 012 |
| Slew, capacitance, fan-out, port buffers | no miss | pass | sign-off electrical, run 012 |
| Clock pin slew | 150 ps at the typical corner | 204.59 ps at 1 of 11,682 pins (missed) | sign-off clocks, run 012 |
| Clock insertion and skew, slow corner | 2.7 ns, 0.6 ns | `core_clk` 2.040 to 2.498 ns, skew 0.458 ns; `axi_clk` 2.080 to 2.186 ns | `scripts/own/clock_tree.tcl`, run 012 |
| Static IR drop | 3 % per rail | within limit on VDD and VSS | sign-off ir, run 012 |
| DRC | no marker | no marker (run 011); run 012 not judged | sign-off drc |
| Full-load power, typical corner | (reported) | 14.396 mW (14.415 mW in the power table of run 011) | `scripts/own/power_ratio.sh`, run 012 |
| Partial / full-load power | at most 55 % | 53.55 % | `scripts/own/power_ratio.sh`, run 012 |
| Idle / full-load standard-cell power | at most 15 % | 15.17 % (missed) | `scripts/own/power_ratio.sh`, run 012 |
| Sign-off (`signoff run signoff/bestla_ilp.toml`) | SIGNOFF PASS | not passed: clocks, DRC not judged | run 012 |

## Using it

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator 5, Icarus Verilog, SBY with Z3, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the FIFO proof, the flow through global placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, scan and global placement into `build/flow` |
| `make final` | every stage to GDS, including the timing ECO on the routed layout (`make eco`) |
| `make signoff` | the full sign-off in both modes beside the project's own checks on the final layout |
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
