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
RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ROOT)/$(BUILD) NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(addprefix $(ROOT)/,$(RTL))" SDC_FILE=$(ROOT)/$(SDC) BESTLA_SDC=$(ROOT)/$(SDC) \
	PRE_GLOBAL_ROUTE_TCL=$(ROOT)/flow/global_route.tcl

# Inputs of each stage, by content; the RTL list comes from the design description, whose other entries do not count
SYNTH_INPUTS = $(RTL) $(SDC) flow/config.mk flow/strict_sdc.tcl
FLOORPLAN_INPUTS = $(STAMPS)/synth flow/config.mk flow/prepare_netlist.tcl flow/tracks.tcl flow/fastroute.tcl \
	flow/io_pins.tcl flow/core_grid.tcl flow/macros.tcl flow/capture_registers.tcl flow/tapcell.tcl flow/pdn.tcl flow/check_floorplan.tcl flow/check_constraints.tcl
PLACE_INPUTS = $(STAMPS)/floorplan flow/config.mk flow/scan_stitch.tcl flow/check_place.tcl flow/check_constraints.tcl
CTS_INPUTS = $(STAMPS)/place flow/config.mk flow/cts.tcl flow/cts_balance.tcl flow/post_cts.tcl
ROUTE_INPUTS = $(STAMPS)/cts flow/config.mk flow/global_route.tcl
ECO_INPUTS = $(STAMPS)/route flow/config.mk flow/global_route.tcl flow/eco.tcl $(SDC)
FINAL_INPUTS = $(STAMPS)/eco flow/config.mk flow/touchup.tcl

# Run a stage unless the hash of its inputs matches its stamp: $(1) stage, $(2) inputs, $(3) ORFS targets,
# $(4) REV3_ for a stage of revision 3
define stage
	@mkdir -p $($(4)STAMPS)
	@hash=$$( (echo "$(NUM_CORES) $(2)"; cat $(2)) | sha256sum | cut -d' ' -f1); \
	if [ -f $($(4)STAMPS)/$(1) ] && [ "$$(cat $($(4)STAMPS)/$(1))" = "$$hash" ]; then \
		echo "$(4)$(1): inputs unchanged, skipped"; \
	else \
		rm -f $($(4)STAMPS)/$(1); \
		echo "$(4)$(1): running in $($(4)BUILD)"; \
		start=$$(date +%s); \
		$($(4)ORFS) $(3) || exit 1; \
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
	@status=0; \
	$(MAKE) --no-print-directory -j2 -k signoff-run own-checks || status=1; \
	$(MAKE) --no-print-directory own-clock-tree || status=1; \
	exit $$status

signoff-run:
	signoff run signoff/bestla_ilp.toml -j $(NUM_CORES) --record

own-checks:
	@status=0; \
	echo "own: fourstate"; scripts/own/fourstate.sh $(FINAL_RESULTS)/6_final.v || status=1; \
	echo "own: scan_shift"; scripts/own/scan_shift.sh $(FINAL_RESULTS)/6_final.v || status=1; \
	echo "own: scan_exit"; scripts/own/scan_exit.sh $(FINAL_RESULTS)/6_final.v || status=1; \
	echo "own: utilization"; PLACED_ODB=$(RESULTS)/3_place.odb FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb \
		openroad -exit -no_init -threads 4 scripts/own/utilization.tcl || status=1; \
	echo "own: tm2_spacing"; python3 scripts/own/tm2_spacing.py $(FINAL_RESULTS)/6_final.gds bestla_ilp || status=1; \
	echo "own: power_ratio"; scripts/own/power_ratio.sh $(FINAL_RESULTS)/6_final.v $(FINAL_RESULTS)/6_final.spef || status=1; \
	exit $$status

own-clock-tree:
	@echo "own: clock_tree"; FLOW_HOME=$(FLOW_HOME) CTS_ODB=$(FINAL_RESULTS)/6_final.odb SPEF=$(SIGNOFF_SPEF) \
		openroad -exit -no_init -threads 4 scripts/own/clock_tree.tcl

# Leave scan test with the final netlist, as own-checks does
.PHONY: scan-exit rev3-scan-exit
scan-exit: final
	scripts/own/scan_exit.sh $(FINAL_RESULTS)/6_final.v

check-floorplan: place
	FLOORPLAN_ODB=$(RESULTS)/2_1_floorplan.odb PLACED_ODB=$(RESULTS)/3_place.odb FLOW_CONFIG=flow/config.mk \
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

# What CI runs on every landing: the function checks of release 1.0 and revision 3 beside the flow to placement
.PHONY: ci-function ci-flow
ci:
	@$(MAKE) --no-print-directory -j2 -k ci-function ci-flow

ci-function:
	@$(MAKE) --no-print-directory function NUM_CORES=6
	@$(MAKE) --no-print-directory rev3-function NUM_CORES=6
	@$(MAKE) --no-print-directory formal units rev3-units

ci-flow: place check-floorplan early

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
.PHONY: rev3-sources
rev3-sources:
	@rm -rf $(REV3)/rtl $(REV3)/tb && mkdir -p $(REV3) && cp -r rtl tb $(REV3)/
	@for patch in eco/rev3/*.patch; do \
		echo "rev3: applying $$patch"; patch -s -p1 -d $(REV3) < $$patch || exit 1; \
	done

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
	@status=0; \
	$(MAKE) --no-print-directory -j2 -k rev3-signoff-run rev3-own-checks || status=1; \
	$(MAKE) --no-print-directory rev3-own-clock-tree || status=1; \
	exit $$status

rev3-signoff-run:
	signoff run signoff/bestla_ilp_rev3.toml -j $(NUM_CORES) --record

rev3-own-checks:
	@status=0; \
	echo "own: fourstate"; $(REV3_OWN) scripts/own/fourstate.sh $(REV3_RESULTS)/6_final.v || status=1; \
	echo "own: scan_shift"; $(REV3_OWN) scripts/own/scan_shift.sh $(REV3_RESULTS)/6_final.v || status=1; \
	echo "own: scan_exit"; $(REV3_OWN) scripts/own/scan_exit.sh $(REV3_RESULTS)/6_final.v || status=1; \
	echo "own: utilization"; PLACED_ODB=$(REV3_RESULTS)/6_final.odb FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb \
		openroad -exit -no_init -threads 4 scripts/own/utilization.tcl || status=1; \
	echo "own: tm2_spacing"; python3 scripts/own/tm2_spacing.py $(REV3_RESULTS)/6_final.gds bestla_ilp || status=1; \
	echo "own: power_ratio"; $(REV3_OWN) scripts/own/power_ratio.sh $(REV3_RESULTS)/6_final.v $(REV3_RESULTS)/6_final.spef || status=1; \
	exit $$status

rev3-own-clock-tree:
	@echo "own: clock_tree"; FLOW_HOME=$(FLOW_HOME) CTS_ODB=$(REV3_RESULTS)/6_final.odb SPEF=$(REV3_SIGNOFF_SPEF) \
		openroad -exit -no_init -threads 4 scripts/own/clock_tree.tcl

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
