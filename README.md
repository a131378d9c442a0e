# Bestla-ILP

Bestla-ILP is the inter-layer block of a spatially scalable video decoder. For every enhancement macroblock it upsamples the co-located base-layer residual by two in each direction, adds it to the enhancement residual and the motion-compensated prediction, and answers the enhancement decoder's request for inherited motion. One instance serves two 1080p30 streams. The block is `bestla_ilp`, one flat block on IHP SG13G2 at 120 MHz with five 512x64 SRAMs, 41,828 cells after synthesis at two lanes, clock gating and operand isolation, built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout](runs/layout.png)

## Status

**The work is not complete.** Partial-load power with the residual prediction control at 1 (PICTURE.RES_PRED at 1 and `enh_res_pred` at 0 in every macroblock) misses the target of at most 55 % of full load in every release: 70.17 % on release 2.0, 70.12 % on 1.1 and 69.94 % on 1.0 (`make compact-power`, `make rev3-power` and `make power`, typical corner). The driver must leave the control at 1 for a picture whose slices use adaptive residual prediction, and the block then takes every base residual block into its line buffers, because it cannot know that no later macroblock will use it. `scripts/own/power_ratio.sh` judges both partial loads and fails on this one, so the own checks of `make signoff`, `make rev3-signoff` and `make compact-signoff` fail, and `signoff/pending` lists the miss. Partial load with the control at 0 meets the target, and so does every other target in the table below.

The final stage now hashes `flow/slew_buffer.tcl`, which `flow/touchup.tcl` sources in its later rounds (commit ee3bc56). On a new machine with an empty build cache, `make rev3 NUM_CORES=8` at that commit (run 030) built release 1.0 to a final DEF, netlist and database byte for byte the released ones, and revision 3's ECO on it. `signoff run --release` then gave **SIGNOFF PASS** for release 1.0 (30 passed) and release 1.1 (31 passed, `frozen`, `goals` and `record` among them) at commit 53b3454 (`runs/030-final-stage-inputs.rst`). `make compact NUM_CORES=8` built the compact variant from the same empty cache to the end of its ECO (run 031, commit ee3bc56) and then its final stage with the new hash (run 032, commit 1246156), in the same three touch-up rounds on the same nets as run 029. Release 2.0's final files have no recorded sha256, so run 032's layout was compared with the release by sign-off's record: `signoff run signoff/bestla_ilp_compact.toml --release` gave **SIGNOFF PASS** (31 passed, `frozen`, `goals` and `record` 19 of 19 among them), and each of the 17 figures that `runs/signoff.csv` holds for the compact variant came out equal to the six digits written there (`runs/032-compact-final-stage.rst`, which gives run 032's sha256 for the next comparison). The 2.0 column below comes from run 029's layout at commit 9768533; run 032 gave the same sign-off figures and the same power ratios. At commit 1d369bb, `signoff run --release` of releases 1.0 and 1.1 gave SIGNOFF PASS again (30 and 31 passed), so all three releases pass their `--release` runs on layouts built from an empty cache with the present stage inputs.

**Release 2.0** is the compact derivative, commit 9768533: revision 3's function, registers and ID (release 1.1) in a block sized for 65 % utilization at the floorplan, core 1,952.64 x 1,394.82 um and die 1,972.80 x 1,417.50 um (2,796,444 um2, against the goal of at most 2,815,000 um2 in `signoff/bestla_ilp_compact.limits.toml`, and 81.0 % of release 1.0's die). Its plan is in `doc/spec.rst` (Floorplan, Power grid and Clock structure, each under "Compact variant"), and its review in `doc/design_review.rst` (D1 to D7, all closed). It is the flow variant `compact` of release 1.0's scripts (`flow/compact.mk`), started from the synthesis of `make rev3`, with release 1.0's pin names, layers, edges and order. Its layout is run 029 (`make compact NUM_CORES=8` from an empty build folder; `runs/029-compact-final.rst`), and its release record is `runs/release-2.0.rst`. In clean clones of commit 9768533 whose build folders were linked to run 029's cache (every stage skipped on matching input hashes), `make compact-signoff NUM_CORES=8` gave **SIGNOFF PASS** in both modes (29 checks passed, DRC with the main rules and all six extra-rule decks, in 72 minutes; run again where `lock` compares, 30 passed) with every own check passing beside it and the clock tree check after it, and `signoff run signoff/bestla_ilp_compact.toml --release` gave **SIGNOFF PASS** (31 passed, `lock`, `frozen`, `goals` and `record` among them). At the same commit, `signoff run --release` of `signoff/bestla_ilp.toml` and `signoff/bestla_ilp_rev3.toml` still give SIGNOFF PASS. `make compact-views` (the integrator check passed at both corners and rejected the three broken LEFs) and `make compact-power` (14.168 mW at full load and 1.975 mW idle, against 1.1's 14.184 and 1.976 mW) ran at that commit too. The figures of the 2.0 column below come from those runs on run 029's layout; the later commits change documents, records and the path report script (`scripts/path_report.tcl`, which now reads the parasitics before the constraints, as sign-off does).

Closed in release 2.0: the plan and its review (D1 to D7), the flow variant with one set of scripts for both outlines (release 1.0's final DEF, netlist and database rebuilt byte for byte, run 027), the data slew bound of 1.25 ns (worst 1.150 ns, against release 1.0's 2.493 ns), launch branches of critical setup paths padded only to 0.4 ns below the latest sink at the tree (D1; the worst path launches 0.156 ns after its capture, against 0.203 ns in release 1.0), the like-for-like figures of every release in the table below, and the full sign-off and release runs. Open, and seen and left alone: the worst setup path's launch branch still carries 0.98 ns of balance padding and arrives 0.252 ns later than the 0.6 ns skew limit alone requires at sign-off, the margin that D1 keeps for the tree's growth (`runs/release-2.0.rst`, Worst paths); it costs that path setup slack, which is still +0.688 ns. `scripts/own/clock_tree.tcl`, the power scripts and the hand-off Liberty views read the Liberty in the kit's own folder (standard cells revision 0.1.4), while the flow and sign-off read the flow platform's copy (revision 0.1.3); on the compact layout the clock tree check read 0.036 ns later insertion with the newer revision than with the platform's (2.619 against 2.583 ns, a scratch run), so its figures err on the safe side there, and the power figures were not compared. Each round of the final touch-up routes the whole design again (three rounds on the compact layout, 5,972 s). The comment in `flow/compact.mk` still gives the density figures of the first plan (D7) and will be corrected with that file's next settings change, since any change to it reruns the compact flow. `flow/eco.tcl` keeps its own copy of the slew-net procedures of `flow/slew_buffer.tcl`, so that release 1.0's ECO stage inputs stay unchanged. Release 1.0's final database file, made again with the touch-up of commit 65cf1d3, differs in its bytes from the release's although its DEF and netlist are equal; the cause was not found.

**Release 1.1** is revision 3 of the block (ID[15:8] = 0x03): RES_PRED_COUNT at 0x01C counts the macroblocks that have raised RES_PRED_ERROR (`doc/interface.rst`, Residual prediction control). It was made by ECO on the final database of release 1.0, so its pins, outline and placement are those of 1.0 and its LEF is byte for byte the same (`eco/rev3/README.rst`, `runs/022-rev3-eco.rst`). Its layout is run 024 (`make rev3` at commit 4ded127: 167 cells added beside the register unit, none of 1.0 moved, removed or resized). Release 1.1 is commit a33c7bf. `make rev3-signoff` from a clean clone of it gave **SIGNOFF PASS** in both modes (30 checks passed, DRC with the main rules and all six extra-rule decks), and every own check passed beside it, the clock tree check on sign-off's parasitics included. In a second clean clone, `signoff run signoff/bestla_ilp_rev3.toml --release` gave **SIGNOFF PASS** (31 passed, `frozen`, `goals` and `record` among them), and `signoff run signoff/bestla_ilp.toml --release` gave **SIGNOFF PASS** for release 1.0 (30 passed) (`runs/release-1.1.rst`).

| Target | Limit | Release 2.0 (run 029) | Release 1.1 (run 024) | Release 1.0 (run 021) | Source |
|---|---|---|---|---|---|
| Throughput (`bench_cycles_per_mb`) | at most 245 cycles | 197 | 197 | 197 | sign-off bench |
| Motion answer time (`bench_motion_latency`) | at most 10 cycles | 4 | 4 | 4 | sign-off bench |
| Coverage and mutants | 90 % of lines and branches; 26 of 30 and 14 of 20 mutants | pass; lines 100 %, branches 99.75 %; 28 of 30 and 18 of 20 | pass; 28 of 30 and 18 of 20 | pass | sign-off coverage and mutants |
| Outline and pins | 1.0: fixed at RTL freeze; 1.1: kept by the ECO; 2.0: at most 2,815,000 um2, width 1.4 times height, 1.0's pin order | die 1,972.80 x 1,417.50 um, 2,796,444 um2 (goal at most 2,815,000); pin names, layers, edges and order of 1.0 (0 changes) | die 2,193.96 x 1,572.86 um; pins, pin order, outline and placement unchanged | die 2,193.96 x 1,572.86 um | `die_area_um2` goal; sign-off frozen |
| ECO cells (`[frozen]` goals) | 1.1: none moved or removed; at most 360 added (twice the estimate) | not an ECO: laid out anew | 0 moved, 0 removed, 167 added, 0 resized | | sign-off frozen and goals |
| Utilization | at the floorplan about 52 % (1.0, 1.1), 65 % (2.0) | 65.17 % at the floorplan (sized for 65 %), 68.01 % placed (run 026), 73.49 % of the final layout | 52.63 % at the floorplan, 59.31 % of the final layout | 52.63 % at the floorplan, 54.78 % placed, 59.22 % of the final layout (run 027, the same layout rebuilt) | `scripts/own/utilization.tcl` |
| Setup, slow corner | no miss | +0.688 ns | +0.350 ns | +0.350 ns | sign-off slack |
| Hold, every corner and mode | no miss | +0.057 ns (`func`), +0.065 ns (`scan_shift`), fast corner | +0.045 ns (`func`), +0.060 ns (`scan_shift`), fast corner | the same | sign-off slack |
| Slew, capacitance, fan-out | no miss | pass; worst data slew 1.150 ns against the variant's bound of 1.25 ns (`make compact-paths`) | pass | pass | sign-off electrical |
| Clock insertion and skew, slow corner | 2.7 ns, 0.6 ns | `core_clk` 2.106 to 2.619 ns, skew 0.513 ns; `axi_clk` 2.055 to 2.211 ns, skew 0.156 ns | `core_clk` 2.137 to 2.645 ns, skew 0.508 ns; `axi_clk` 2.145 to 2.434 ns, skew 0.289 ns | `core_clk` 2.134 to 2.642 ns, skew 0.508 ns; `axi_clk` 2.087 to 2.337 ns, skew 0.250 ns | `scripts/own/clock_tree.tcl` on sign-off's parasitics |
| Clock pin slew | 150 ps at the typical corner | 105.9 ps | 104.3 ps | 104.3 ps | sign-off clocks |
| Static IR drop | 3 % per rail (0.5 % the block's share) | 0.13 % on VDD, 0.12 % on VSS | 0.13 % | 0.13 % on VDD, 0.11 % on VSS | sign-off ir |
| DRC | no marker | no marker, main rules and all six extra-rule decks | no marker, main rules and all six extra-rule decks | no marker, main rules and all six extra-rule decks | sign-off drc |
| Full-load power, typical corner | reported | 14.168 mW | 14.184 mW | 14.109 mW | `make compact-power`, `make rev3-power`, `make power` |
| Partial / full-load power, residual prediction control at 0 | at most 55 % | 52.94 % | 53.01 % | 52.73 % | `scripts/own/power_ratio.sh` |
| Partial / full-load power, residual prediction control at 1 | at most 55 % | **70.17 %, missed** | **70.12 %, missed** | **69.94 %, missed** | `make compact-power`, `make rev3-power`, `make power`; `scripts/own/power_ratio.sh` fails on it |
| Idle / full-load standard-cell power | at most 15 % | 14.06 % | 14.05 % | 13.53 % | `scripts/own/power_ratio.sh` |
| Scan | every chain shifts | 8 chains, chain 7 of 119 | 8 chains, chain 7 of 119 registers | 8 chains, chain 7 of 94 | `scripts/own/scan_shift.sh` |
| Leaving scan test | registers at reset values after the interface's reset hold | pass | pass (run alone after the release) | pass (run alone after the release) | `scripts/own/scan_exit.sh` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (`make compact-signoff` and `--release`, commit 9768533) | SIGNOFF PASS (`make rev3-signoff` and `--release`, commit a33c7bf) | SIGNOFF PASS (`make signoff`, commit 8a08ab6); SIGNOFF PASS with `--release` at commit a33c7bf, and on the cache rebuilt from empty at commit 80df2ab | `signoff run` |

Closed in release 1.1: the change of function with its interface, reference model, testbench patch and unit testbench, a review of the change by an engineer who had no part in it (`doc/design_review.rst`, C1 to C9), the ECO within the frozen pins, outline and placement, equivalence of the ECO layout with the patched synthesis and with the patched RTL, the full sign-off, and the hand-off views, whose integrator check passes (`runs/handoff-views-024.rst`). After the release, the own check `scripts/own/scan_exit.sh` was added for review finding C6 and passed on both releases' final netlists, and it fails as it must when the resets are not held (`make scan-exit`, `make rev3-scan-exit`). Not done: clock gating of the count's 25 registers (0.083 mW at idle) and a top-level test of saturation (C7, shown by the unit testbench only).

**Release 1.0** stays as it was: commit 8a08ab6, the layout of run 021, signed off by `make signoff` (SIGNOFF PASS in both modes, DRC with all extra rules, every own check) and by `signoff run --release` (`runs/release-1.0.rst`). `make final` and `make signoff` still build and judge it. A rebuild from an empty cache (`make final NUM_CORES=8` at commit 30b00a5, 4 hours 4 minutes on a shared machine) gave a final database, DEF and netlist byte for byte those of run 021, and `signoff run signoff/bestla_ilp.toml --release` on that rebuild gave SIGNOFF PASS at commit 80df2ab (30 passed, `record` 19 of 19). At the release commit of 1.1, a33c7bf, `signoff run signoff/bestla_ilp.toml --release` still gives SIGNOFF PASS (30 passed, 51 minutes). After the compact variant's changes to shared scripts, `make final NUM_CORES=8` from an empty build folder at commit c59c9d2 gave release 1.0's final DEF, netlist and database byte for byte again (run 027, `runs/027-release-1.0-rebuild.rst`), and the final stage with the touch-up of commit 65cf1d3 gave the same DEF and netlist once more, though a database file of other bytes whose cause was not found (`runs/029-compact-final.rst`). At commit 9768533, the release commit of 2.0, `signoff run --release` gives SIGNOFF PASS for release 1.0 and for release 1.1 again (`runs/release-2.0.rst`).

Figures of release 1.1 come from commit a33c7bf (`make rev3-signoff` and `signoff run --release` from clean clones, run 024's layout) and of release 1.0 from commit 8a08ab6, unless the row names another run. The later commits change documents, records and own checks only: commit afb77fe adds the scan exit check to `make signoff` and `make rev3-signoff`, which the release runs therefore did not run.

**RTL freeze.** The RTL is frozen again at commit 92127d1, after a change that the run 009 reports called for: the per-picture residual prediction control (PICTURE.RES_PRED) and the per-macroblock power savings, reviewed from their specification before the RTL (`doc/design_review.rst`, P1 to P12), the row selects decoded per line for the select path, and gates for the registers that were clocked in every cycle. The testbench was rebuilt for the control at commit 56593cf and passes on that RTL. The outline stays as fixed at the first freeze (`doc/spec.rst`, Floorplan).

CI (`.ci/run`, which calls `make ci`) runs the function checks of release 1.0 and of revision 3 (sign-off's lock, design, bench, coverage and mutants for each, the FIFO proofs and the unit testbenches, the revision 3 one included) beside the flow of release 1.0 and of the compact variant through global placement, each with its floorplan and scan check and `signoff run --early` on its placed database. It passed on a clean clone of commit 0895dda in 17 minutes (1,041 s), with an empty HOME and no `build/`, while the compact variant's final stage ran beside it on the same 15 cores, and on a clean clone of commit 830b7ef in 23 minutes (1,406 s) beside four DRC decks of the compact layout; the compact placement is its longest part. It failed at commit 809fe84: under CI's parallel make, the flow's targets of one stage shared the make's job slots, and the netlist step of release 1.0's synthesis started before Yosys had written the netlist. Commit ee7c768 runs a stage's flow targets one after another (`-j1`), which changes no stage's inputs, and CI then passed on a clean clone of it in 26 minutes (1,532 s), and on a clean clone of commit 3c0d987 in 31 minutes (1,872 s), each beside sign-off runs of release 2.0. On a clean clone of commit 98b99aa it passed in 39 minutes (2,322 s), beside runs 030 and 031 on a slower machine. On a clean clone of commit 1d369bb it passed in 31 minutes (1,850 s), beside the `--release` runs of releases 1.0 and 1.1. Before the compact variant was added, it passed on a clean clone of commit edd13cf in 21 minutes (1,283 s) on an otherwise idle but slower machine.

The block is flat, so no flat-timing script across levels is needed. The sign-off command's `ir` check reports the static drop of each rail (VDD and VSS), so no own drop script is needed either.

## Using it

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator 5, Icarus Verilog, SBY with Z3, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks of release 1.0 and of revision 3, the FIFO proofs, the unit testbenches, and for release 1.0 and the compact variant the flow through global placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, scan and global placement into `build/flow` |
| `make final` | every stage to GDS, including the timing ECO and clock balance on the routed layout (`make eco`) and the touch-up of the final wires |
| `make signoff` | the full sign-off in both modes beside the project's own checks on the final layout, then the clock tree check on sign-off's parasitics; about four hours, most of it in two decks of the kit's extra DRC rules |
| `make views` | the hand-off views (GDS, LEF, Liberty and SPEF a corner, netlists with and without supplies, SDC a mode) in `build/views`, then `make views-check`, which uses them as an integrator would |
| `make power` | the power table of `doc/spec.rst` (Power): full, idle and both partial loads at the typical corner, and full load at the slow corner |
| `make rev3` | release 1.1: applies `eco/rev3/*.patch` to a copy under `build/rev3/`, synthesizes it, and runs the ECO on a copy of release 1.0's final database (built by `make final` if need be) to GDS |
| `make rev3-signoff` | the sign-off of revision 3 (`signoff/bestla_ilp_rev3.toml`) in both modes beside the own checks on its layout; about four hours, as for 1.0 |
| `make rev3-views`, `make rev3-power` | the hand-off views of revision 3 with their integrator check, and its power table |
| `make compact` | release 2.0: revision 3's synthesis (`make rev3-synth`) through every stage of the compact variant to GDS in `build/compact/flow`; `make compact-place` stops after placement, and `make compact-check-floorplan` and `make compact-early` judge it |
| `make compact-signoff` | the sign-off of the compact variant (`signoff/bestla_ilp_compact.toml`) in both modes beside the own checks on its layout and the clock tree check on sign-off's parasitics; its frozen pin order is judged against release 1.0's final database, which `make final` builds; 72 minutes with every stage built, most of it in two decks of the extra DRC rules |
| `make compact-views`, `make compact-power` | the hand-off views of the compact variant with their integrator check, and its power table |

`build/` may be a link to a cache folder. A stage reruns only when the content of its inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the reference model and the self-checking testbench |
| `formal/` | the FIFO proof |
| `tests/` | the unit testbenches, the own checks' testbenches, the mutant survivors and the project's test inputs |
| `constraints/` | the SDC for the `func` and `scan_shift` modes |
| `flow/` | the flow settings and Tcl hooks by stage |
| `scripts/` | the placement check, the view and layout-picture generators, the pin table, clock estimate, global-route estimate and congestion map of a placed database, and the project's own sign-off scripts |
| `signoff/` | the sign-off configurations of release 1.0, revision 3 and the compact variant, the specification's limits and the open items |
| `eco/rev3/` | revision 3: the RTL and testbench patches, their design description and the ECO script |
| `doc/` | the specification, the interface, the review table and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
