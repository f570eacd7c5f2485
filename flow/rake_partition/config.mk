# Partition flow settings for ORFS

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist \
              RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_2P_512x32_c2_bm_bist

export DESIGN_NAME = rake_partition
export PLATFORM = ihp-sg13g2

# Synthesis
# The layout is built from the coefficient store as it stood before the
# initialization pass ended with a read; the functional ECO on the routed
# partition makes that change (flow/backend.mk). The copy takes the original's
# place in the list, so that synthesis reads the files in the same order.
# VERILOG_FILES = the RTL alone gives the synthesis that sign-off compares the
# final netlist with.
LAYOUT_BASE_RTL = $(PROJECT_ROOT)/flow/rake_partition/layout_base/rake_coef_store.sv
export VERILOG_FILES ?= $(patsubst $(PROJECT_ROOT)/rtl/rake_coef_store.sv,$(LAYOUT_BASE_RTL),\
                          $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth_netlist.tcl
export SDC_FILE ?= $(PROJECT_ROOT)/flow/sdc/rake_partition.flow.sdc
export REMOVE_ABC_BUFFERS = 1

# Libraries and corners
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
# The typical corner serves only the partition's own timing view for the top
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
# Core 2,250.72 um by 1,500.66 um (1.5:1, 397 rows) for 53% utilization:
# 0.98 mm2 of cells at the first synthesis (ABC buffers left out), 0.10 mm2
# for scan and 0.07 mm2 for repair, plus 0.64 mm2 of macros.
export DIE_AREA = 0 0 2270.88 1523.34
export CORE_AREA = 10.08 11.34 2260.80 1512.00
# Wire parasitics of the estimates, raised to sign-off's extraction
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/partition_floorplan.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/partition_pdn.tcl
export TIE_SEPARATION = 5

# Placement
export PLACE_DENSITY = 0.58
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAIN_PORTS = 0 1 2 3 4 5
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/partition_pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_checks.tcl
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export HOLD_SLACK_MARGIN = 0.05
# Slew and capacitance repair aims 20% under the limits, since sign-off's
# extraction found 234 slew and 146 capacitance pins over them in the freeze run.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.0

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 500
export SKIP_CTS_REPAIR_TIMING = 1

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
