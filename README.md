# Bestla-ILP

Bestla-ILP is the inter-layer block of a spatially scalable video decoder. For every enhancement macroblock it upsamples the co-located base-layer residual by two in each direction, adds it to the enhancement residual and the motion-compensated prediction, and answers the enhancement decoder's request for inherited motion. One instance serves two 1080p30 streams. The block is `bestla_ilp`, one flat block on IHP SG13G2 at 120 MHz with five 512x64 SRAMs, 41,828 cells after synthesis at two lanes, clock gating and operand isolation, built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout](runs/layout.png)

## Status

The design is **not signed off**, and release 1.0 is not made. The figures below come from run 015 (flow inputs of commit b18ddf1, every stage built from synthesis; `make signoff` from a clean clone of commit ede3321, whose flow inputs are the same, with the flow stages taken from the build cache on matching input hashes) unless a row names another run (`runs/015-balance-margin.rst`). On the run 015 layout every sign-off check that had finished when the results were landed passed in both modes `func` and `scan_shift`, except `slack`, with one hold miss of -0.008 ns at the fast corner on a scan connection, and `clocks`, whose every clock item passed but whose pending row for the old slew miss no longer matched a failure. DRC with the kit's extra rules was still running; `signoff run --release`, which leaves those rules out, found no marker over the main rules. The `--record` step had not run either, so `runs/signoff.csv` still holds run 011's figures. Of the project's own checks, only the clock skew failed, at 0.600 ns against 0.6 ns. Run 011 (commit e7d8338) is the last layout whose DRC was judged, with no marker (`runs/011-clock-tree-by-load.rst`). Every open item stands in `signoff/pending` with its figure and cause.

**RTL freeze.** The RTL is frozen again at commit 92127d1, after a change that the run 009 reports called for: the per-picture residual prediction control (PICTURE.RES_PRED) and the per-macroblock power savings, reviewed from their specification before the RTL (`doc/design_review.rst`, P1 to P12), the row selects decoded per line for the select path, and gates for the registers that were clocked in every cycle. The testbench was rebuilt for the control at commit 56593cf and passes on that RTL. The outline stays as fixed at the first freeze (`doc/spec.rst`, Floorplan).

Closed: setup, slew, capacitance and fan-out, the clock pin slew, the clock insertion delay, partial-load and idle power, the select path, the specification, interface and reference model, the 12-run testbench, coverage, mutants (four survivors, none of which can change a port, `tests/mutant_survivors.rst`), the FIFO proofs, equivalence, crossings, gate-level simulation, the power grid and its static drop, antennas, LVS, scan, the four-state simulation and the hand-off views (`make views`, `make views-check`, `runs/handoff-views-015.rst`). Open: hold at the fast corner (-0.008 ns at one scan endpoint), the `core_clk` skew (0.600 ns, over 0.6 ns by less than 0.001 ns), and DRC on the run 015 layout.

CI (`.ci/run`, which calls `make ci`) passed on a clean clone with an empty HOME at commit b18ddf1 in 35 minutes, with two flow runs sharing the cores (15 minutes alone at commit e79fbdd); the later commits change only documents, records and `signoff/pending`.

The block is flat, so no flat-timing script across levels is needed. The sign-off command's `ir` check reports the static drop of each rail (VDD and VSS), so no own drop script is needed either.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (`bench_cycles_per_mb`) | at most 245 cycles | 197 | sign-off bench, run 015 |
| Motion answer time (`bench_motion_latency`) | at most 10 cycles | 4 | sign-off bench, run 015 |
| Coverage | 90 % of lines and branches | pass | sign-off coverage, run 015 |
| Outline | fixed at RTL freeze | die 2,193.96 x 1,572.86 um, core 2,173.44 x 1,549.80 um | `die_area_um2` goal, run 012 |
| Utilization of that outline | about 52 % | 52.63 % at floorplan | `scripts/own/utilization.tcl`, runs 012 and 015 (same placement) |
| Setup, slow corner | no miss | +0.220 ns | sign-off slack, run 015 |
| Hold, every corner and mode | no miss | -0.008 ns at 1 endpoint, fast corner (missed) | sign-off slack, run 015 |
| Slew, capacitance, fan-out, port buffers | no miss | pass | sign-off electrical, run 015 |
| Clock pin slew | 150 ps at the typical corner | 106.63 ps, worst of 11,682 pins | sign-off clocks, run 015 |
| Clock insertion and skew, slow corner | 2.7 ns, 0.6 ns | `core_clk` 2.072 to 2.673 ns, skew 0.600 ns (skew missed); `axi_clk` 2.066 to 2.286 ns, skew 0.220 ns | `scripts/own/clock_tree.tcl`, run 015 |
| Static IR drop | 3 % per rail | within limit on VDD and VSS | sign-off ir, run 015 |
| DRC | no marker | main rules: no marker (590 rules); extra rules still running when landed | `signoff run --release` and `make signoff`, run 015 |
| Full-load power, typical corner | (reported) | 13.970 mW | `make power` and `scripts/own/power_ratio.sh`, run 015 |
| Partial / full-load power | at most 55 % | 52.16 % | `scripts/own/power_ratio.sh`, run 015 |
| Idle / full-load standard-cell power | at most 15 % | 13.65 % | `scripts/own/power_ratio.sh`, run 015 |
| Sign-off (`signoff run signoff/bestla_ilp.toml`) | SIGNOFF PASS | not passed: slack (hold); `--release` gave SIGNOFF FAIL; `make signoff` was still in DRC when landed | run 015 |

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
