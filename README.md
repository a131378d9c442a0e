# Bestla-ILP

Bestla-ILP is the inter-layer block of a spatially scalable video decoder. For every enhancement macroblock it upsamples the co-located base-layer residual by two in each direction, adds it to the enhancement residual and the motion-compensated prediction, and answers the enhancement decoder's request for inherited motion. One instance serves two 1080p30 streams. The block is `bestla_ilp`, one flat block on IHP SG13G2 at 120 MHz with five 512x64 SRAMs, 36,024 cells after synthesis at two lanes, clock gating and operand isolation, built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout](runs/layout.png)

## Status

The figures below come from commit 49fa528 (run 009) unless a row names another run. The design is **not signed off**. Its latest layout (run 009) has 0 routing violations, 0 antenna nets and a GDS, and every sign-off check but DRC ran on it in both modes `func` and `scan_shift`: all passed except slack, with setup 0.093 ns short at 2 endpoints of one select path in the upsampler (`runs/009-eco-placement-estimates.rst`). DRC was still running on that layout when it was landed. A complete `make signoff` ran on the run 008 layout from a fresh clone (commit f01dd35, `runs/008-eco-margins.rst`), DRC with no marker included, and left slack and electrical open, which run 009 then reduced to the one setup path. In both runs the flow stages were taken from the build cache on matching input hashes. Every open item stands in `signoff/pending` with its figure and cause.

**RTL freeze.** The RTL is frozen at commit f01dd35. Its RTL files are unchanged since commit 7e7edbb, and every layout since run 002 was built from them. From here on an RTL change needs a reason from a report, a review or a failing test. The outline that the frozen netlist gives is in `doc/spec.rst` (Floorplan).

Closed: the specification and interface, the reference model and the 12-run testbench (both figures met), coverage (run by CI), mutants, the FIFO proofs at depths 2, 3, 4 and 8, synthesis, floorplan, scan (eight chains, flushed on the final netlist), placement, global and detailed routing, antennas, hold, slew, capacitance and fan-out, the power grid and its static drop, LVS, equivalence, crossings, gate-level simulation, the four-state simulation and the hand-off views (`make views`). Open: setup on one select path (-0.093 ns), the `core_clk` insertion delay (2.701 ns against 2.7 ns), both power ratios, and DRC on the run 009 layout.

The block is flat, so no flat-timing script across levels is needed. The sign-off command's `ir` check reports the static drop of each rail (VDD and VSS), so no own drop script is needed either. The SDC sets no slew limit on clock paths, so no own clock-slew measurement is needed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (`bench_cycles_per_mb`) | at most 245 cycles | 197 | sign-off bench, run 009 |
| Motion answer time (`bench_motion_latency`) | at most 10 cycles | 4 | sign-off bench, run 009 |
| Coverage | 90 % of lines and branches | pass | sign-off coverage, run 009 |
| Utilization at floorplan | 52 % | 52.12 % (54.24 % placed) | `scripts/own/utilization.tcl`, run 009 |
| Outline | width 1.4 x height | core 2,173.44 x 1,549.80 um, die 2,193.96 x 1,572.86 um | run 007 |
| Setup, slow corner | no miss | -0.093 ns at 2 endpoints | sign-off slack, run 009 |
| Hold, every corner and mode | no miss | +0.001 ns | sign-off slack, run 009 |
| Slew, capacitance, fan-out, port buffers | no miss | pass | sign-off electrical, run 009 |
| Clock insertion and skew, slow corner | 2.7 ns, 0.6 ns | `core_clk` 2.254 to 2.701 ns, skew 0.447 ns; `axi_clk` 2.416 to 2.424 ns | `scripts/own/clock_tree.tcl`, run 009 |
| Static IR drop | 3 % per rail | within limit on VDD and VSS | sign-off ir, run 009 |
| DRC | no marker | no marker | sign-off drc, run 008 (run 009 not judged) |
| Full-load power, typical corner | (reported) | 20.000 mW | `scripts/own/power_ratio.sh`, run 009 |
| Idle / full-load standard-cell power | at most 15 % | 15.13 % (missed) | `scripts/own/power_ratio.sh`, run 009 |
| Partial / full-load power | at most 55 % | 82.47 % (missed) | `scripts/own/power_ratio.sh`, run 009 |
| Sign-off (`signoff run signoff/bestla_ilp.toml`) | SIGNOFF PASS | not passed: one setup path open | runs 008 and 009 |

## Using it

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator 5, Icarus Verilog, SBY with Z3, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the FIFO proof, the flow through global placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, scan and global placement into `build/flow` |
| `make final` | every stage to GDS, including the timing ECO on the routed layout (`make eco`) |
| `make signoff` | the full sign-off in both modes beside the project's own checks on the final layout |
| `make views` | the hand-off views (GDS, LEF, Liberty a corner, netlist, SPEF, SDC) in `build/views` |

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
