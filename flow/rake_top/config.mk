# Top flow settings for ORFS

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
PARTITION_ABSTRACT ?= $(PROJECT_ROOT)/build/rake_partition/abstract

export DESIGN_NAME = rake_top
export PLATFORM = ihp-sg13g2

# Synthesis
# The partition is a hardened block: its RTL stays in the file list and
# synthesis keeps it as a black box.
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = rake_partition
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_top_canonicalize.tcl
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth_netlist.tcl
export SDC_FILE ?= $(PROJECT_ROOT)/flow/sdc/rake_top.flow.sdc
export REMOVE_ABC_BUFFERS = 1

# Libraries and corners
export ADDITIONAL_LEFS = $(PARTITION_ABSTRACT)/rake_partition.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PARTITION_ABSTRACT)/rake_partition_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PARTITION_ABSTRACT)/rake_partition_fast.lib
# The partition's RTL is read but kept as a black box, so the cells and
# macros inside it must be known to the frontend as well. Its own Liberty
# stays out of synthesis, where its cell would clash with the RTL module.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LIBS = $(foreach m,1P_256x64 1P_512x64 2P_512x32,$(SRAM_DIR)/lib/RM_IHPSG13_$(m)_c2_bm_bist_slow_1p08V_125C.lib)
export LIB_FILES = $(firstword $(SLOW_LIB_FILES)) $(ADDITIONAL_LIBS)

# Floorplan
# Four partitions of 2,270.88 um by 1,523.34 um two by two, margins of
# about 20 um, a 40 um channel and a spine of 468.7 um make a 1.3:1 die.
# The core ends at the partitions' outer edges, so no sliver of rows is
# left outside them.
export DIE_AREA = 0 0 4622.08 3560.76
export CORE_AREA = 20.16 22.68 4601.92 3538.08
# Wire parasitics of the estimates, raised to sign-off's extraction
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/top_keepouts.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export TIE_SEPARATION = 5

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAIN_PORTS = 24 25 26 27 28 29
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_checks.tcl
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
# Port buffers of the south pins start at the die edge, over a partition or at
# the foot of the blocked channel, up to 1.5 mm below the nearest free row.
export DETAIL_PLACEMENT_ARGS = -max_displacement {240 1600}

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired after the tree only, so the repair keeps a margin for the
# difference between its wire estimate and the global route.
export HOLD_SLACK_MARGIN = 0.15

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
