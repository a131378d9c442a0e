# Bestla-ILP flow settings

export DESIGN_NAME = bestla_ilp
export DESIGN_NICKNAME = bestla_ilp
export PLATFORM = ihp-sg13g2

# VERILOG_FILES, SDC_FILE, BESTLA_SDC and NUM_CORES come from the project Makefile
FLOW_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))

# Skip the stock metric reports, which cost minutes a stage at this size; the gates report what CI needs
export SKIP_REPORT_METRICS = 1

# Kit views of the line buffer SRAM
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Turn SDC names that match nothing into errors in every stage
export PLATFORM_TCL = $(FLOW_DIR)/strict_sdc.tcl

# Synthesis
# ABC_AREA picks the ABC script that maps for delay, which gives the faster logic on this kit. ABC's buffers are dropped before the core is sized, and the RTL holds its own clock gates.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The core is sized from cells after scan replacement, width 1.4 times height
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.7143
export CORE_MARGIN = 10
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/prepare_netlist.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/io_pins.tcl
export MACRO_PLACE_HALO = 20 20
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_floorplan.tcl

# Placement
export PLACE_DENSITY = 0.62
# Pins on two layers each way, since up to 390 pins share the south gap
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_place.tcl

# Clock tree
# The trunk and the gates' places come from cts.tcl, which adds -clk_nets to these flags. The Liberty fanout limit of 8 binds the leaves too.
# No dummy loads, since cts_balance.tcl pads whole branches into a window and sizes every buffer by its load.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
                  -distance_between_buffers 450 -buf_list sg13g2_buf_16 -root_buf sg13g2_buf_16 -repair_clock_nets -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# Repair after the tree with margins for the shift to routed parasitics, since repair at global route
# ran 29 minutes for hold alone and its incremental route overflowed at the SRAM pin rows
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.1

# Signals stay on Metal1 to Metal5; Metal1 is left to pin access, so global routing starts on Metal2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SKIP_INCREMENTAL_REPAIR = 1

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
