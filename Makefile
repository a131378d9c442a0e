# Bestla-ILP build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export NUM_CORES

BUILD := build/flow
DESIGN_JSON := design.json

ROOT := $(CURDIR)
RESULTS := $(BUILD)/results/ihp-sg13g2/bestla_ilp/base
FINAL_RESULTS := $(BUILD)/results/ihp-sg13g2/bestla_ilp/eco
STAMPS := $(BUILD)/stamps
SDC := constraints/bestla_ilp.sdc
# The outline of release 1.0, fixed at RTL freeze (doc/spec.rst, Floorplan), as the own checks judge it
OUTLINE = OUTLINE_DIE="0 0 2193.955 1572.855" OUTLINE_CORE="10.08 11.34 2183.52 1561.14" OUTLINE_UTILIZATION=52 \
	OUTLINE_MAX_DIE_AREA=3450900
RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ROOT)/$(BUILD) NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(addprefix $(ROOT)/,$(RTL))" SDC_FILE=$(ROOT)/$(SDC) BESTLA_SDC=$(ROOT)/$(SDC) \
	PRE_GLOBAL_ROUTE_TCL=$(ROOT)/flow/global_route.tcl

# Inputs of each stage, by content; the RTL list comes from the design description, whose other entries do not count.
# List every project file that a stage's scripts source or read. A stage hashes the stamp of the stage before it, so
# a file listed for an earlier stage counts for the later ones too.
SYNTH_INPUTS = $(RTL) $(SDC) flow/config.mk flow/strict_sdc.tcl
FLOORPLAN_INPUTS = $(STAMPS)/synth flow/config.mk flow/prepare_netlist.tcl flow/tracks.tcl flow/fastroute.tcl \
	flow/io_pins.tcl flow/core_grid.tcl flow/macros.tcl flow/capture_registers.tcl flow/tapcell.tcl flow/pdn.tcl flow/check_floorplan.tcl flow/check_constraints.tcl
PLACE_INPUTS = $(STAMPS)/floorplan flow/config.mk flow/scan_stitch.tcl flow/check_place.tcl flow/check_constraints.tcl
CTS_INPUTS = $(STAMPS)/place flow/config.mk flow/cts.tcl flow/cts_balance.tcl flow/post_cts.tcl
ROUTE_INPUTS = $(STAMPS)/cts flow/config.mk flow/global_route.tcl
ECO_INPUTS = $(STAMPS)/route flow/config.mk flow/global_route.tcl flow/eco.tcl $(SDC)
FINAL_INPUTS = $(STAMPS)/eco flow/config.mk flow/touchup.tcl flow/slew_buffer.tcl

# Run a stage unless the hash of its inputs matches its stamp: $(1) stage, $(2) inputs, $(3) ORFS targets,
# $(4) REV3_ for a stage of revision 3. The flow's targets of a stage run one after another (-j1): under a
# parallel make they would otherwise share its job slots and run side by side, and a CI run failed so, with
# the netlist step of synthesis started before Yosys had written the netlist.
define stage
	@mkdir -p $($(4)STAMPS)
	@hash=$$( (echo "$(NUM_CORES) $(2)"; cat $(2)) | sha256sum | cut -d' ' -f1); \
	if [ -f $($(4)STAMPS)/$(1) ] && [ "$$(cat $($(4)STAMPS)/$(1))" = "$$hash" ]; then \
		echo "$(4)$(1): inputs unchanged, skipped"; \
	else \
		rm -f $($(4)STAMPS)/$(1); \
		echo "$(4)$(1): running in $($(4)BUILD)"; \
		start=$$(date +%s); \
		$($(4)ORFS) -j1 $(3) || exit 1; \
		echo "$$hash" > $($(4)STAMPS)/$(1); \
		echo "$(4)$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: synth floorplan place cts route eco final signoff check-floorplan early

synth:
	$(call stage,synth,$(SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),do-floorplan)

place: floorplan
	$(call stage,place,$(PLACE_INPUTS),do-place)

cts: place
	$(call stage,cts,$(CTS_INPUTS),do-cts)

route: cts
	$(call stage,route,$(ROUTE_INPUTS),do-route)

# Repair timing on the extracted routed layout, then route the repaired design again, as the variant eco
eco: route
	$(call stage,eco,$(ECO_INPUTS),FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=4_2_eco do-route)

# Copy the ECO's route, touch up the nets over their slew or capacitance limit on the final wires, then report and GDS
final: eco
	$(call stage,final,$(FINAL_INPUTS),FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc \
		run RUN_SCRIPT=$(ROOT)/flow/touchup.tcl RUN_LOG_NAME_STEM=6_0_touchup do-6_report do-gds)

# Full sign-off of the final layout beside the project's own checks; every check runs, and any failure fails the target
.PHONY: signoff-run own-checks own-clock-tree
# The clock tree check reads the parasitics that sign-off extracts for its timing, one SPEF a corner, so
# it runs once sign-off has ended; the flow's own extraction put the latest clock pin 0.10 ns earlier
# (run 015).
SIGNOFF_SPEF := build/signoff/bestla_ilp/parasitics
signoff: final
	$(call full_signoff,)

signoff-run:
	signoff run signoff/bestla_ilp.toml -j $(NUM_CORES) --record

# Sign-off of a layout, $(1) the prefix of its targets: the sign-off run beside the own checks, then the
# clock tree check on the parasitics that the run extracts; every check runs, and any failure fails
define full_signoff
	@status=0; \
	$(MAKE) --no-print-directory -j2 -k $(1)signoff-run $(1)own-checks || status=1; \
	$(MAKE) --no-print-directory $(1)own-clock-tree || status=1; \
	exit $$status
endef

# Clock insertion and skew of $(1)/6_final.odb on sign-off's parasitics in $(2)
define own_clock_tree
	@echo "own: clock_tree"; FLOW_HOME=$(FLOW_HOME) CTS_ODB=$(1)/6_final.odb SPEF=$(2) \
		openroad -exit -no_init -threads 4 scripts/own/clock_tree.tcl
endef

# The own checks of a layout: $(1) settings of the revision, $(2) final results, $(3) the database whose
# utilization is judged, $(4) its floorplan, $(5) the outline that the specification fixes
define own_checks
	@status=0; \
	echo "own: fourstate"; $(1) scripts/own/fourstate.sh $(2)/6_final.v || status=1; \
	echo "own: scan_shift"; $(1) scripts/own/scan_shift.sh $(2)/6_final.v || status=1; \
	echo "own: scan_exit"; $(1) scripts/own/scan_exit.sh $(2)/6_final.v || status=1; \
	echo "own: utilization"; PLACED_ODB=$(3) FLOORPLAN_ODB=$(4) $(5) \
		openroad -exit -no_init -threads 4 scripts/own/utilization.tcl || status=1; \
	echo "own: tm2_spacing"; python3 scripts/own/tm2_spacing.py $(2)/6_final.gds bestla_ilp || status=1; \
	echo "own: power_ratio"; $(1) scripts/own/power_ratio.sh $(2)/6_final.v $(2)/6_final.spef || status=1; \
	exit $$status
endef

own-checks:
	$(call own_checks,,$(FINAL_RESULTS),$(RESULTS)/3_place.odb,$(RESULTS)/2_floorplan.odb,$(OUTLINE))

own-clock-tree:
	$(call own_clock_tree,$(FINAL_RESULTS),$(SIGNOFF_SPEF))

# Leave scan test with the final netlist, as own-checks does
.PHONY: scan-exit rev3-scan-exit
scan-exit: final
	scripts/own/scan_exit.sh $(FINAL_RESULTS)/6_final.v

check-floorplan: place
	FLOORPLAN_ODB=$(RESULTS)/2_1_floorplan.odb PLACED_ODB=$(RESULTS)/3_place.odb FLOW_CONFIG=flow/config.mk $(OUTLINE) \
		openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

early: place
	signoff run signoff/bestla_ilp.toml --early $(RESULTS)/3_place.odb

# Function checks of sign-off: lock, design, bench, coverage and mutants
.PHONY: function formal units ci views
function:
	signoff run signoff/bestla_ilp.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(NUM_CORES)

# FIFO proofs at every depth used
formal:
	FORMAL_BUILD=$(ROOT)/build/formal bash formal/run.sh

# Unit testbenches of the storage, register and motion units
units:
	UNIT_BUILD=$(ROOT)/build/units bash tests/unit/run.sh
	bash tests/unit/run_motion.sh

# What CI runs on every landing: the function checks of release 1.0, revision 3 and release 2.1 beside the flow
# to placement
.PHONY: ci-function ci-flow ci-compact
ci:
	@$(MAKE) --no-print-directory rev3-sources bist-sources
	@$(MAKE) --no-print-directory -j3 -k ci-function ci-flow ci-compact

ci-function:
	@$(MAKE) --no-print-directory function NUM_CORES=6
	@$(MAKE) --no-print-directory rev3-function NUM_CORES=6
	@$(MAKE) --no-print-directory bist-function NUM_CORES=6
	@$(MAKE) --no-print-directory formal units rev3-units bist-units

ci-flow: place check-floorplan early

ci-compact: compact-place compact-check-floorplan compact-early

# Hand-off views from the final database, then the integrator's use of them
VIEWS := build/views
views: final
	scripts/views.sh $(FINAL_RESULTS) $(SDC) $(VIEWS)
	$(MAKE) --no-print-directory views-check

.PHONY: views-check power
views-check:
	scripts/views_check.sh $(VIEWS) $(FINAL_RESULTS)/6_final.odb

# Power table of the testbench's runs on the final netlist; a run that the testbench lacks stops it
POWER_RUNS ?= workload idle partial partial_on
power: final
	scripts/power_table.sh $(FINAL_RESULTS)/6_final.v $(FINAL_RESULTS)/6_final.spef $(POWER_RUNS)

# Revision 3: the RES_PRED_COUNT change, made by ECO on release 1.0's final database
REV3 := build/rev3

# Patch a fresh copy of rtl/ and tb/ into $(1) with the patches $(2), and replace the sources only where it
# differs, so that a run that reads them meanwhile keeps its files
define patched_sources
	@mkdir -p $(1) && fresh=$$(mktemp -d $(1)/sources.XXXXXX) && cp -r rtl tb $$fresh/ && \
	for patch in $(2); do \
		echo "$(notdir $(1)): applying $$patch"; patch -s -p1 -d $$fresh < $$patch || { rm -rf $$fresh; exit 1; }; \
	done; \
	if diff -r -q $$fresh/rtl $(1)/rtl >/dev/null 2>&1 && diff -r -q $$fresh/tb $(1)/tb >/dev/null 2>&1; then \
		echo "$(notdir $(1)): sources unchanged"; rm -rf $$fresh; \
	else \
		rm -rf $(1)/rtl $(1)/tb && mv $$fresh/rtl $$fresh/tb $(1)/ && rmdir $$fresh; \
	fi
endef

.PHONY: rev3-sources
rev3-sources:
	$(call patched_sources,$(REV3),eco/rev3/*.patch)

REV3_BUILD := build/rev3/flow
REV3_STAMPS := $(REV3_BUILD)/stamps
REV3_RESULTS := $(REV3_BUILD)/results/ihp-sg13g2/bestla_ilp/rev3
REV3_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/rev3/design.json"))["files"]))')
REV3_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ROOT)/$(REV3_BUILD) NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(addprefix $(ROOT)/,$(REV3_RTL))" SDC_FILE=$(ROOT)/$(SDC) BESTLA_SDC=$(ROOT)/$(SDC)
REV3_SYNTH_INPUTS = $(REV3_RTL) $(SDC) flow/config.mk flow/strict_sdc.tcl


# Synthesize the patched RTL with release 1.0's settings; equivalence compares the ECO layout with this netlist
.PHONY: rev3-synth
rev3-synth: rev3-sources
	$(call stage,synth,$(REV3_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,REV3_)

# Apply the ECO script to a copy of release 1.0's final database, as the flow variant rev3, then report and GDS
REV3_ECO_INPUTS = $(STAMPS)/final $(REV3_STAMPS)/synth flow/config.mk flow/fastroute.tcl eco/rev3/eco.tcl $(SDC)
.PHONY: rev3 rev3-eco
rev3: rev3-eco
rev3-eco: final rev3-synth
	@mkdir -p $(REV3_RESULTS)
	@cp $(FINAL_RESULTS)/6_final.odb $(REV3_RESULTS)/6_0_release.odb
	@for name in 6_0_release 6_1_fill 6_final; do cp $(FINAL_RESULTS)/6_final.sdc $(REV3_RESULTS)/$$name.sdc; done
	$(call stage,eco,$(REV3_ECO_INPUTS),FLOW_VARIANT=rev3 run RUN_SCRIPT=$(ROOT)/eco/rev3/eco.tcl \
		RUN_LOG_NAME_STEM=6_0_eco do-6_report do-gds,REV3_)

# Sign-off of revision 3 beside the project's own checks on its layout, run as for release 1.0
.PHONY: rev3-signoff rev3-signoff-run rev3-own-checks rev3-own-clock-tree rev3-function rev3-units rev3-views rev3-power
REV3_OWN = DESIGN_JSON=eco/rev3/design.json OWN_BUILD=build/rev3 ID_REVISION=3
REV3_SIGNOFF_SPEF := build/signoff/bestla_ilp_rev3/parasitics
rev3-signoff: rev3
	$(call full_signoff,rev3-)

rev3-signoff-run:
	signoff run signoff/bestla_ilp_rev3.toml -j $(NUM_CORES) --record

rev3-own-checks:
	$(call own_checks,$(REV3_OWN),$(REV3_RESULTS),$(REV3_RESULTS)/6_final.odb,$(RESULTS)/2_floorplan.odb,$(OUTLINE))

rev3-own-clock-tree:
	$(call own_clock_tree,$(REV3_RESULTS),$(REV3_SIGNOFF_SPEF))

rev3-scan-exit: rev3
	$(REV3_OWN) scripts/own/scan_exit.sh $(REV3_RESULTS)/6_final.v

# Function checks of revision 3 and the register unit's own testbench on its RTL
rev3-function: rev3-sources
	signoff run signoff/bestla_ilp_rev3.toml --only lock,design,bench,coverage,mutants --out build/signoff/rev3-function -j $(NUM_CORES)

rev3-units: rev3-sources
	bash tests/unit/run_rev3.sh $(REV3)/rtl

# Hand-off views and power table of revision 3
REV3_VIEWS := build/rev3/views
rev3-views: rev3
	scripts/views.sh $(REV3_RESULTS) $(SDC) $(REV3_VIEWS)
	$(REV3_OWN) scripts/views_check.sh $(REV3_VIEWS) $(REV3_RESULTS)/6_final.odb

rev3-power: rev3
	$(REV3_OWN) scripts/power_table.sh $(REV3_RESULTS)/6_final.v $(REV3_RESULTS)/6_final.spef $(POWER_RUNS)

# Release 2.0: revision 3 in the compact outline, a flow variant of release 1.0's scripts with its own settings,
# from the synthesis of make rev3
COMPACT_BUILD := build/compact/flow
COMPACT_STAMPS := $(COMPACT_BUILD)/stamps
COMPACT_RESULTS := $(COMPACT_BUILD)/results/ihp-sg13g2/bestla_ilp/base
COMPACT_FINAL_RESULTS := $(COMPACT_BUILD)/results/ihp-sg13g2/bestla_ilp/eco
COMPACT_SDC := constraints/bestla_ilp_compact.sdc
COMPACT_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/compact.mk WORK_HOME=$(ROOT)/$(COMPACT_BUILD) NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(addprefix $(ROOT)/,$(REV3_RTL))" SDC_FILE=$(ROOT)/$(COMPACT_SDC) BESTLA_SDC=$(ROOT)/$(COMPACT_SDC) \
	PRE_GLOBAL_ROUTE_TCL=$(ROOT)/flow/global_route.tcl
COMPACT_COMMON = flow/compact.mk $(COMPACT_SDC) $(SDC)
COMPACT_FLOORPLAN_INPUTS = $(REV3_STAMPS)/synth $(COMPACT_COMMON) $(filter-out $(STAMPS)/synth,$(FLOORPLAN_INPUTS)) \
	flow/compact_floorplan.tcl flow/compact_macros.tcl flow/pin_order.tcl flow/edge_stretches.tcl flow/pins_release_1_0.txt
COMPACT_PLACE_INPUTS = $(COMPACT_STAMPS)/floorplan $(COMPACT_COMMON) $(filter-out $(STAMPS)/floorplan,$(PLACE_INPUTS))
COMPACT_CTS_INPUTS = $(COMPACT_STAMPS)/place $(COMPACT_COMMON) $(filter-out $(STAMPS)/place,$(CTS_INPUTS))
COMPACT_ROUTE_INPUTS = $(COMPACT_STAMPS)/cts $(COMPACT_COMMON) $(filter-out $(STAMPS)/cts,$(ROUTE_INPUTS))
COMPACT_ECO_INPUTS = $(COMPACT_STAMPS)/route $(COMPACT_COMMON) $(filter-out $(STAMPS)/route $(SDC),$(ECO_INPUTS))
COMPACT_FINAL_INPUTS = $(COMPACT_STAMPS)/eco $(COMPACT_COMMON) $(filter-out $(STAMPS)/eco,$(FINAL_INPUTS))

.PHONY: compact compact-floorplan compact-place compact-cts compact-route compact-eco compact-final \
	compact-check-floorplan compact-early
compact: compact-final

# Start from revision 3's synthesis, read by the floorplan from the compact variant's own results
compact-floorplan: rev3-synth
	@mkdir -p $(COMPACT_RESULTS)
	@cd $(REV3_BUILD)/results/ihp-sg13g2/bestla_ilp/base && \
		cp 1_synth.odb 1_synth.sdc 1_2_yosys.v 1_2_yosys.sdc mem.json clock_period.txt $(ROOT)/$(COMPACT_RESULTS)/
	$(call stage,floorplan,$(COMPACT_FLOORPLAN_INPUTS),do-floorplan,COMPACT_)

compact-place: compact-floorplan
	$(call stage,place,$(COMPACT_PLACE_INPUTS),do-place,COMPACT_)

compact-cts: compact-place
	$(call stage,cts,$(COMPACT_CTS_INPUTS),do-cts,COMPACT_)

compact-route: compact-cts
	$(call stage,route,$(COMPACT_ROUTE_INPUTS),do-route,COMPACT_)

compact-eco: compact-route
	$(call stage,eco,$(COMPACT_ECO_INPUTS),FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=4_2_eco do-route,COMPACT_)

compact-final: compact-eco
	$(call stage,final,$(COMPACT_FINAL_INPUTS),FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc \
		run RUN_SCRIPT=$(ROOT)/flow/touchup.tcl RUN_LOG_NAME_STEM=6_0_touchup do-6_report do-gds,COMPACT_)

# The compact outline (doc/spec.rst, Floorplan, compact variant) and the derivative's die area goal
COMPACT_OUTLINE = OUTLINE_DIE="0 0 1972.80 1417.50" OUTLINE_CORE="10.08 11.34 1962.72 1406.16" OUTLINE_UTILIZATION=65 \
	OUTLINE_MAX_DIE_AREA=2815000
compact-check-floorplan: compact-place
	FLOORPLAN_ODB=$(COMPACT_RESULTS)/2_1_floorplan.odb PLACED_ODB=$(COMPACT_RESULTS)/3_place.odb \
		FLOW_CONFIG="flow/config.mk flow/compact.mk" $(COMPACT_OUTLINE) \
		openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

compact-early: compact-place
	signoff run signoff/bestla_ilp_compact.toml --early $(COMPACT_RESULTS)/3_place.odb --out build/signoff/compact-early

# Sign-off of the compact variant beside the project's own checks on its layout, run as for release 1.0; the
# frozen pin order is judged against release 1.0's final database
.PHONY: compact-signoff compact-signoff-run compact-own-checks compact-own-clock-tree compact-scan-exit compact-views compact-power
COMPACT_OWN = DESIGN_JSON=eco/rev3/design.json OWN_BUILD=build/compact ID_REVISION=3
COMPACT_SIGNOFF_SPEF := build/signoff/bestla_ilp_compact/parasitics
compact-signoff: compact final
	$(call full_signoff,compact-)

compact-signoff-run:
	signoff run signoff/bestla_ilp_compact.toml -j $(NUM_CORES) --record

compact-own-checks:
	$(call own_checks,$(COMPACT_OWN),$(COMPACT_FINAL_RESULTS),$(COMPACT_FINAL_RESULTS)/6_final.odb,$(COMPACT_RESULTS)/2_floorplan.odb,$(COMPACT_OUTLINE))

compact-own-clock-tree:
	$(call own_clock_tree,$(COMPACT_FINAL_RESULTS),$(COMPACT_SIGNOFF_SPEF))

compact-scan-exit: compact
	$(COMPACT_OWN) scripts/own/scan_exit.sh $(COMPACT_FINAL_RESULTS)/6_final.v

# Hand-off views and power table of the compact variant
COMPACT_VIEWS := build/compact/views
compact-views: compact
	scripts/views.sh $(COMPACT_FINAL_RESULTS) $(COMPACT_SDC) $(COMPACT_VIEWS)
	$(COMPACT_OWN) scripts/views_check.sh $(COMPACT_VIEWS) $(COMPACT_FINAL_RESULTS)/6_final.odb

compact-power: compact
	$(COMPACT_OWN) scripts/power_table.sh $(COMPACT_FINAL_RESULTS)/6_final.v $(COMPACT_FINAL_RESULTS)/6_final.spef $(POWER_RUNS)

# Release 2.1: the BIST mode change mended, made by ECO on release 2.0's final database
BIST := build/bist
.PHONY: bist-sources
bist-sources:
	$(call patched_sources,$(BIST),eco/rev3/*.patch eco/bist/*.patch)

BIST_BUILD := build/bist/flow
BIST_STAMPS := $(BIST_BUILD)/stamps
BIST_RESULTS := $(BIST_BUILD)/results/ihp-sg13g2/bestla_ilp/bist
BIST_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/bist/design.json"))["files"]))')
BIST_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/compact.mk WORK_HOME=$(ROOT)/$(BIST_BUILD) NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(addprefix $(ROOT)/,$(BIST_RTL))" SDC_FILE=$(ROOT)/$(COMPACT_SDC) BESTLA_SDC=$(ROOT)/$(COMPACT_SDC)

# Synthesize the patched RTL with the settings of revision 3's synthesis, from which release 2.0 was laid out;
# equivalence compares the ECO layout with this netlist
BIST_SYNTH_BUILD := $(BIST_BUILD)
BIST_SYNTH_STAMPS := $(BIST_STAMPS)
BIST_SYNTH_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ROOT)/$(BIST_BUILD) NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(addprefix $(ROOT)/,$(BIST_RTL))" SDC_FILE=$(ROOT)/$(SDC) BESTLA_SDC=$(ROOT)/$(SDC)
BIST_SYNTH_INPUTS = $(BIST_RTL) $(SDC) flow/config.mk flow/strict_sdc.tcl
.PHONY: bist-synth
bist-synth: bist-sources
	$(call stage,synth,$(BIST_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,BIST_SYNTH_)

# Apply the ECO script to a copy of release 2.0's final database, as the flow variant bist, then report and GDS
BIST_ECO_INPUTS = $(COMPACT_STAMPS)/final $(BIST_STAMPS)/synth $(COMPACT_COMMON) flow/config.mk flow/fastroute.tcl \
	eco/bist/eco.tcl
.PHONY: bist bist-eco
bist: bist-eco
bist-eco: compact bist-synth
	@mkdir -p $(BIST_RESULTS)
	@cp $(COMPACT_FINAL_RESULTS)/6_final.odb $(BIST_RESULTS)/6_0_release.odb
	@for name in 6_0_release 6_1_fill 6_final; do cp $(COMPACT_FINAL_RESULTS)/6_final.sdc $(BIST_RESULTS)/$$name.sdc; done
	$(call stage,eco,$(BIST_ECO_INPUTS),FLOW_VARIANT=bist run RUN_SCRIPT=$(ROOT)/eco/bist/eco.tcl \
		RUN_LOG_NAME_STEM=6_0_eco do-6_report do-gds,BIST_)

# Sign-off of release 2.1 beside the project's own checks on its layout, run as for release 2.0
.PHONY: bist-signoff bist-signoff-run bist-own-checks bist-own-clock-tree bist-scan-exit bist-function bist-units \
	bist-views bist-power bist-paths
BIST_OWN = DESIGN_JSON=eco/bist/design.json OWN_BUILD=build/bist ID_REVISION=3
BIST_SIGNOFF_SPEF := build/signoff/bestla_ilp_bist/parasitics
bist-signoff: bist
	$(call full_signoff,bist-)

bist-signoff-run:
	signoff run signoff/bestla_ilp_bist.toml -j $(NUM_CORES) --record

bist-own-checks:
	$(call own_checks,$(BIST_OWN),$(BIST_RESULTS),$(BIST_RESULTS)/6_final.odb,$(COMPACT_RESULTS)/2_floorplan.odb,$(COMPACT_OUTLINE))

bist-own-clock-tree:
	$(call own_clock_tree,$(BIST_RESULTS),$(BIST_SIGNOFF_SPEF))

bist-scan-exit: bist
	$(BIST_OWN) scripts/own/scan_exit.sh $(BIST_RESULTS)/6_final.v

# Function checks of release 2.1, and the unit testbenches of the storage and register units on its RTL
bist-function: bist-sources
	signoff run signoff/bestla_ilp_bist.toml --only lock,design,bench,coverage,mutants --out build/signoff/bist-function -j $(NUM_CORES)

bist-units: bist-sources
	UNIT_RTL=$(BIST)/rtl UNIT_BUILD=$(ROOT)/build/bist/units bash tests/unit/run.sh tb_ilp_sram
	bash tests/unit/run_rev3.sh $(BIST)/rtl

# Hand-off views and power table of release 2.1
BIST_VIEWS := build/bist/views
bist-views: bist
	scripts/views.sh $(BIST_RESULTS) $(COMPACT_SDC) $(BIST_VIEWS)
	$(BIST_OWN) scripts/views_check.sh $(BIST_VIEWS) $(BIST_RESULTS)/6_final.odb

bist-power: bist
	$(BIST_OWN) scripts/power_table.sh $(BIST_RESULTS)/6_final.v $(BIST_RESULTS)/6_final.spef $(POWER_RUNS)

bist-paths:
	scripts/path_report.sh $(BIST_RESULTS)/6_final.odb $(or $(PATHS_SPEF),$(BIST_SIGNOFF_SPEF)) $(COMPACT_SDC) build/bist/paths

# Worst paths with their clock latencies and the worst data slew, for the release records; on sign-off's parasitics
# once a sign-off run has written them (PATHS_SPEF may name another SPEF or folder of CORNER.spef)
.PHONY: paths rev3-paths compact-paths
paths:
	scripts/path_report.sh $(FINAL_RESULTS)/6_final.odb $(or $(PATHS_SPEF),$(SIGNOFF_SPEF)) $(SDC) build/paths
rev3-paths:
	scripts/path_report.sh $(REV3_RESULTS)/6_final.odb $(or $(PATHS_SPEF),$(REV3_SIGNOFF_SPEF)) $(SDC) build/rev3/paths
compact-paths:
	scripts/path_report.sh $(COMPACT_FINAL_RESULTS)/6_final.odb $(or $(PATHS_SPEF),$(COMPACT_SIGNOFF_SPEF)) \
		$(COMPACT_SDC) build/compact/paths
