# Bestla-ILP

Bestla-ILP is the inter-layer block of a spatially scalable video decoder. For every enhancement macroblock it upsamples the co-located base-layer residual by two in each direction, adds it to the enhancement residual and the motion-compensated prediction, and answers the enhancement decoder's request for inherited motion. One instance serves two 1080p30 streams. The block is `bestla_ilp`, one flat block on IHP SG13G2 at 120 MHz with five 512x64 SRAMs, 41,828 cells after synthesis at two lanes, clock gating and operand isolation, built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout](runs/layout.png)

## Status

**The work is not complete.** Partial-load power with the residual prediction control at 1 (PICTURE.RES_PRED at 1 and `enh_res_pred` at 0 in every macroblock) misses the target of at most 55 % of full load in every release: 70.17 % on releases 2.1 and 2.0, 70.12 % on 1.1 and 69.94 % on 1.0 (`scripts/own/power_ratio.sh`, typical corner). The driver must leave the control at 1 for a picture whose slices use adaptive residual prediction, and the block then takes every base residual block into its line buffers, because it cannot know that no later macroblock will use it. `scripts/own/power_ratio.sh` judges both partial loads and fails on this one, so the own checks of every `make *-signoff` target fail, and `signoff/pending` lists the miss. Partial load with the control at 0 meets the target, and so does every other target in the table below.

**Release 2.1** is release 2.0 with the BIST mode change mended (`eco/bist/README.rst`). In releases 1.0 to 2.0, the macros drop the first accesses of a BIST session that the interface allows when `bist_en` was low for fewer than four cycles before it, and STATUS.BIST misses the interface's figures. In release 2.1 every access presented four or more cycles after a rise of `bist_en` reaches the macros whatever `bist_en` did before, and STATUS.BIST meets the interface's rule for every pattern of `bist_en` (`doc/interface.rst`, SRAM BIST). The testbench run `+test=bist,bist_levels` fails on revision 3's RTL and passes on release 2.1's. The change is a patch to revision 3's RTL and testbench, laid out by ECO on release 2.0's final database: 16 gates removed, two registers renamed in place and five gates added, with release 2.0's pins, outline and placement kept (run 033, `runs/033-bist-eco.rst`). At commit f7dff82, `make bist-signoff-run` gave **SIGNOFF PASS** in both modes on that layout (30 checks passed, DRC with the main rules and all six extra-rule decks, 108 minutes beside other runs), and `signoff run signoff/bestla_ilp_bist.toml --release` gave **SIGNOFF PASS** at commit 7faca2c (31 passed, `lock`, `frozen`, `goals` and `record` 19 of 19 among them). The own checks of `make bist-signoff` on the same layout all passed but `power_ratio`, which fails as listed, and the clock tree check passed on sign-off's parasitics. The hand-off views of `make bist-views` pass their integrator check at both corners with release 2.0's worst port slacks, and their LEF is release 2.0's byte for byte. `make bist-power` gives 14.167 mW at full load and 1.975 mW at idle (typical corner), and 11.967 mW at full load at the slow corner.

**Release 2.0** is the compact derivative, commit 9768533: revision 3's function, registers and ID in a die of 1,972.80 x 1,417.50 um (2,796,444 um2, 81.0 % of release 1.0's), sized for 65 % utilization at the floorplan, with release 1.0's pin names, layers, edges and order. It is the flow variant `compact` of release 1.0's scripts (`flow/compact.mk`), started from the synthesis of `make rev3`. Its plan is in `doc/spec.rst` (Floorplan, Power grid and Clock structure, each under "Compact variant") and its review in `doc/design_review.rst` (D1 to D7). Its release record is `runs/release-2.0.rst`, where `make compact-signoff` and `signoff run --release` gave SIGNOFF PASS on run 029's layout. Release 2.1's ECO starts from run 032, which built that layout again from an empty cache with the same sign-off figures (`runs/032-compact-final-stage.rst`).

**Release 1.1** is revision 3 of the block (ID[15:8] = 0x03): RES_PRED_COUNT at 0x01C counts the macroblocks that have raised RES_PRED_ERROR (`doc/interface.rst`, Residual prediction control). It was made by ECO on release 1.0's final database, so its pins, outline, placement and LEF are those of 1.0 (`eco/rev3/README.rst`, `runs/022-rev3-eco.rst`). Release 1.1 is commit a33c7bf, with the layout of run 024, signed off by `make rev3-signoff` and `signoff run --release` (`runs/release-1.1.rst`). Not done: clock gating of the count's 25 registers (0.083 mW at idle) and a top-level test of saturation (C7, shown by the unit testbench only).

**Release 1.0** is commit 8a08ab6, with the layout of run 021, signed off by `make signoff` and `signoff run --release` (`runs/release-1.0.rst`). `make final` and `make signoff` still build and judge it, and `make final` from an empty cache gives its final DEF and netlist byte for byte (`runs/030-final-stage-inputs.rst`).

Releases 1.0, 1.1 and 2.0 stay as released, and their release notes name the BIST fault (`doc/release-notes.rst`). `signoff run --release` gives **SIGNOFF PASS** for each of them: release 1.0 (30 passed) and 1.1 (31 passed) at commit 249163d, and 2.0 (31 passed, `record` 19 of 19) at commit f7dff82. Their sign-off inputs are the same at the latest commit.

| Target | Limit | Release 2.1 (run 033) | Release 2.0 (run 029) | Release 1.1 (run 024) | Release 1.0 (run 021) | Source |
|---|---|---|---|---|---|---|
| Throughput (`bench_cycles_per_mb`) | at most 245 cycles | 197 | 197 | 197 | 197 | sign-off bench |
| Motion answer time (`bench_motion_latency`) | at most 10 cycles | 4 | 4 | 4 | 4 | sign-off bench |
| Coverage and mutants | 90 % of lines and branches; 26 of 30 and 14 of 20 mutants | pass; lines 100 %, branches 99.74 %; 28 of 30 and 18 of 20 | pass; lines 100 %, branches 99.75 %; 28 of 30 and 18 of 20 | pass; 28 of 30 and 18 of 20 | pass | sign-off coverage and mutants |
| Outline and pins | 1.0: fixed at RTL freeze; 1.1 and 2.1: kept by the ECO; 2.0: at most 2,815,000 um2, width 1.4 times height, 1.0's pin order | those of 2.0: pins, pin order, outline and placement unchanged | die 1,972.80 x 1,417.50 um, 2,796,444 um2; pin names, layers, edges and order of 1.0 (0 changes) | die 2,193.96 x 1,572.86 um; pins, pin order, outline and placement unchanged | die 2,193.96 x 1,572.86 um | `die_area_um2` goal; sign-off frozen |
| ECO cells (`[frozen]` goals) | 1.1: none moved or removed, at most 360 added; 2.1: none moved, at most 36 removed and 20 added (twice each estimate) | 0 moved, 18 removed, 7 added (the two renamed registers count in both) | not an ECO: laid out anew | 0 moved, 0 removed, 167 added, 0 resized | | sign-off frozen and goals |
| Utilization | at the floorplan about 52 % (1.0, 1.1), 65 % (2.0, 2.1) | 65.17 % at the floorplan, 73.48 % of the final layout | 65.17 % at the floorplan, 68.01 % placed (run 026), 73.49 % of the final layout | 52.63 % at the floorplan, 59.31 % of the final layout | 52.63 % at the floorplan, 54.78 % placed, 59.22 % of the final layout (run 027) | `scripts/own/utilization.tcl` |
| Setup, slow corner | no miss | +0.688 ns | +0.688 ns | +0.350 ns | +0.350 ns | sign-off slack |
| Hold, every corner and mode | no miss | +0.056 ns (`func`), +0.065 ns (`scan_shift`), fast corner | +0.057 ns (`func`), +0.065 ns (`scan_shift`), fast corner | +0.045 ns (`func`), +0.060 ns (`scan_shift`), fast corner | the same | sign-off slack |
| Slew, capacitance, fan-out | no miss | pass | pass; worst data slew 1.150 ns against the variant's bound of 1.25 ns (`make compact-paths`) | pass | pass | sign-off electrical |
| Clock insertion and skew, slow corner | 2.7 ns, 0.6 ns | `core_clk` 2.106 to 2.619 ns, skew 0.513 ns; `axi_clk` 2.052 to 2.212 ns, skew 0.160 ns | `core_clk` 2.106 to 2.619 ns, skew 0.513 ns; `axi_clk` 2.055 to 2.211 ns, skew 0.156 ns | `core_clk` 2.137 to 2.645 ns, skew 0.508 ns; `axi_clk` 2.145 to 2.434 ns, skew 0.289 ns | `core_clk` 2.134 to 2.642 ns, skew 0.508 ns; `axi_clk` 2.087 to 2.337 ns, skew 0.250 ns | `scripts/own/clock_tree.tcl` on sign-off's parasitics |
| Clock pin slew | 150 ps at the typical corner | 105.9 ps | 105.9 ps | 104.3 ps | 104.3 ps | sign-off clocks |
| Static IR drop | 3 % per rail (0.5 % the block's share) | 0.13 % on VDD, 0.12 % on VSS | 0.13 % on VDD, 0.12 % on VSS | 0.13 % | 0.13 % on VDD, 0.11 % on VSS | sign-off ir |
| DRC | no marker | no marker, main rules and all six extra-rule decks | no marker, main rules and all six extra-rule decks | no marker, main rules and all six extra-rule decks | no marker, main rules and all six extra-rule decks | sign-off drc |
| Full-load power, typical corner | reported | 14.167 mW | 14.168 mW | 14.184 mW | 14.109 mW | `make bist-power`, `make compact-power`, `make rev3-power`, `make power` |
| Partial / full-load power, residual prediction control at 0 | at most 55 % | 52.93 % | 52.94 % | 53.01 % | 52.73 % | `scripts/own/power_ratio.sh` |
| Partial / full-load power, residual prediction control at 1 | at most 55 % | **70.17 %, missed** | **70.17 %, missed** | **70.12 %, missed** | **69.94 %, missed** | `scripts/own/power_ratio.sh` fails on it |
| Idle / full-load standard-cell power | at most 15 % | 14.06 % | 14.06 % | 14.05 % | 13.53 % | `scripts/own/power_ratio.sh` |
| Scan | every chain shifts | 8 chains, chain 7 of 119 | 8 chains, chain 7 of 119 | 8 chains, chain 7 of 119 registers | 8 chains, chain 7 of 94 | `scripts/own/scan_shift.sh` |
| Leaving scan test | registers at reset values after the interface's reset hold | pass | pass | pass | pass | `scripts/own/scan_exit.sh` |
| BIST after a short low level of `bist_en` | every access from four cycles after the rise, STATUS.BIST as the interface gives | pass | fails | fails | fails | `+test=bist,bist_levels` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (`make bist-signoff-run` and `--release`, commit f7dff82) | SIGNOFF PASS (`make compact-signoff` and `--release`, commit 9768533) | SIGNOFF PASS (`make rev3-signoff` and `--release`, commit a33c7bf) | SIGNOFF PASS (`make signoff`, commit 8a08ab6; `--release`) | `signoff run` |

Figures of release 2.1 come from run 033's layout at commit f7dff82, those of 2.0 from run 029's at commit 9768533, 1.1's from run 024's at commit a33c7bf and 1.0's from run 021's at commit 8a08ab6, unless the row names another run. The BIST row of releases 1.0 to 2.0 rests on revision 3's RTL, which has release 1.0's BIST logic; it was not run on their netlists.

Open, and seen and left alone:

- Release 2.1 keeps revision 3's ID (0x03 in ID[15:8]), so software cannot tell it from release 2.0 by the ID. A BIST controller that keeps `bist_en` low for at least four cycles between sessions works with every release.
- Review findings B3 and B4 (`doc/design_review.rst`): a rise of `bist_en` in the cycle in which a START is accepted waits for the picture's end, and a core reset drops A_BIST_EN without a guard cycle. Both behave so in every release and are not tested.
- Run 033 was run once. Its ECO was not repeated from an empty cache, and no sha256 of its final files was compared with a second build.
- The worst setup path's launch branch carries 0.98 ns of balance padding (D1, `runs/release-2.0.rst`, Worst paths). It costs that path setup slack, which is still +0.688 ns.
- `scripts/own/clock_tree.tcl`, the power scripts and the hand-off Liberty views read the Liberty in the kit's own folder (standard cells revision 0.1.4), while the flow and sign-off read the flow platform's copy (revision 0.1.3). On the compact layout the clock tree check reads 0.036 ns later insertion with the newer revision, so its figures err on the safe side there, and the power figures were not compared.
- Each round of the final touch-up routes the whole design again (three rounds on the compact layout).
- The comment in `flow/compact.mk` still gives the density figures of the first plan (D7), and is corrected with that file's next settings change, since any change to it reruns the compact flow.
- `flow/eco.tcl` keeps its own copy of the slew-net procedures of `flow/slew_buffer.tcl`, and `eco/bist/eco.tcl` its own copy of the procedures of `eco/rev3/eco.tcl`, so that the ECO stage inputs of releases 1.0 and 1.1 stay unchanged.
- Release 1.0's final database file, made again by the present touch-up, differs in its bytes from the release's although its DEF and netlist are equal. The cause was not found.
- The tools' own files and each stage's make command line are outside every stage hash (`runs/030-final-stage-inputs.rst`).

**RTL freeze.** The RTL in `rtl/` is release 1.0's, frozen at commit 92127d1 after the per-picture residual prediction control and the per-macroblock power savings (`doc/design_review.rst`, P1 to P12). Revision 3 and release 2.1 change it by the patches in `eco/rev3/` and `eco/bist/`, which make applies to copies under `build/`. The outline stays as fixed at the first freeze (`doc/spec.rst`, Floorplan).

CI (`.ci/run`, which calls `make ci`) runs the function checks of release 1.0, revision 3 and release 2.1 (sign-off's lock, design, bench, coverage and mutants for each, the FIFO proofs and the unit testbenches, those of the storage and register units on release 2.1's RTL too) beside the flow of release 1.0 and of the compact variant through global placement, each with its floorplan and scan check and `signoff run --early` on its placed database. A stage's flow targets run one after another (`-j1`), so that a parallel make cannot start a step before the step it reads has ended. CI passed on a clean clone of commit 7faca2c in 27 minutes (1,641 s), with an empty HOME and no `build/`, beside the `--release` run of release 2.1; the compact placement is its longest part.

The block is flat, so no flat-timing script across levels is needed. The sign-off command's `ir` check reports the static drop of each rail (VDD and VSS), so no own drop script is needed either.

## Using it

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator 5, Icarus Verilog, SBY with Z3, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks of release 1.0, revision 3 and release 2.1, the FIFO proofs, the unit testbenches (those of the storage and register units on release 2.1's RTL too), and for release 1.0 and the compact variant the flow through global placement, the floorplan and scan check, and `signoff run --early` on the placed database |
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
| `make bist` | release 2.1: applies `eco/rev3/*.patch` and `eco/bist/*.patch` to a copy under `build/bist/`, synthesizes it, and runs the ECO on a copy of release 2.0's final database (built by `make compact` if need be) to GDS |
| `make bist-signoff` | the sign-off of release 2.1 (`signoff/bestla_ilp_bist.toml`) in both modes beside the own checks on its layout and the clock tree check on sign-off's parasitics |
| `make bist-views`, `make bist-power` | the hand-off views of release 2.1 with their integrator check, and its power table |

`build/` may be a link to a cache folder. A stage reruns only when the content of its inputs or the thread count changes, since the flow repeats exactly only at a fixed count, so keep `NUM_CORES` at its default of 8 for every target that reaches a flow stage.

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
| `signoff/` | the sign-off configurations of release 1.0, revision 3, the compact variant and release 2.1, the specification's limits and the open items |
| `eco/rev3/` | revision 3: the RTL and testbench patches, their design description and the ECO script |
| `eco/bist/` | release 2.1: the RTL and testbench patches of the BIST mode change, their design description and the ECO script |
| `doc/` | the specification, the interface, the review table and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
