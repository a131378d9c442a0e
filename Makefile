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

# Run a stage unless the hash of its inputs matches its stamp: $(1) stage, $(2) inputs, $(3) ORFS targets
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( (echo "$(NUM_CORES) $(2)"; cat $(2)) | sha256sum | cut -d' ' -f1); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ]; then \
		echo "$(1): inputs unchanged, skipped"; \
	else \
		rm -f $(STAMPS)/$(1); \
		echo "$(1): running in $(BUILD)"; \
		start=$$(date +%s); \
		$(ORFS) $(3) || exit 1; \
		echo "$$hash" > $(STAMPS)/$(1); \
		echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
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
	echo "own: utilization"; PLACED_ODB=$(RESULTS)/3_place.odb FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb \
		openroad -exit -no_init -threads 4 scripts/own/utilization.tcl || status=1; \
	echo "own: tm2_spacing"; python3 scripts/own/tm2_spacing.py $(FINAL_RESULTS)/6_final.gds bestla_ilp || status=1; \
	echo "own: power_ratio"; scripts/own/power_ratio.sh $(FINAL_RESULTS)/6_final.v $(FINAL_RESULTS)/6_final.spef || status=1; \
	exit $$status

own-clock-tree:
	@echo "own: clock_tree"; FLOW_HOME=$(FLOW_HOME) CTS_ODB=$(FINAL_RESULTS)/6_final.odb SPEF=$(SIGNOFF_SPEF) \
		openroad -exit -no_init -threads 4 scripts/own/clock_tree.tcl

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

# What CI runs on every landing
ci: function formal units place check-floorplan early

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
