# Partition back end, from the placed database to GDS and routed views

BACKEND_CORES ?= 4
BACKEND_SCRIPTS = $(ROOT)/flow/scripts
PARTITION_SDC = $(ROOT)/flow/sdc/rake_partition.func.sdc
FLOW_SDC = $(ROOT)/flow/sdc/rake_partition.flow.sdc
VIEWS_SDC = $(ROOT)/flow/sdc/rake_partition.views.sdc
ROUTED_ABSTRACT_DIR = $(PARTITION_WORK)/abstract_routed
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
SRAM_LEFS = $(wildcard $(PDK_ROOT)/$(PLATFORM)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*_bist.lef)
PYTHON_EXE ?= python3

# The timing ECO on the routed database runs as a flow variant of its own that
# starts from the routed database and sign-off's extraction of it. Its final
# database, reports and GDS are the partition's. With the project's own tree
# (fourth build), the first round repaired the hold misses, and sign-off then
# read three capacitance pins over by up to 10 fF on nets that the round had
# timed on placement estimates; the second round, from the first one's
# extraction, met timing. The second build, on the stock tree, took three rounds.
# A functional ECO (eco_init) on the second round's database then brings the
# layout to the present RTL, and an antenna ECO in two stages on that gives
# every SRAM input a diode of its own (eco_diode) and resizes the drivers that
# the diodes slowed (eco_ant); its database is final.
# These names come before the targets that use them, since make expands a
# target's prerequisites as it reads them.
ECO_VARIANT = eco_ant
PARTITION_VARIANTS = $(PARTITION_WORK)/results/$(PLATFORM)/rake_partition
PARTITION_FINAL = $(PARTITION_VARIANTS)/$(ECO_VARIANT)
PARTITION_RTL_SYNTH = $(PARTITION_VARIANTS)/rtl/1_2_yosys.v
ECO_LOGS = $(PARTITION_WORK)/logs/$(PLATFORM)/rake_partition/$(ECO_VARIANT)

# Database that the views are written from, the final one unless another is
# given (such as the tree stage's, for an early start at the top)
VIEW_ODB ?= $(PARTITION_FINAL)/6_final.odb

# Arguments for the setup repair after the tree, such as -max_iterations
CTS_SETUP_REPAIR_ARGS ?=

# Stage settings on top of the partition's configuration
# The thread count is fixed, so that a rerun gives the same database.
ORFS_BACKEND = $(ORFS_PARTITION) NUM_CORES=$(BACKEND_CORES) \
  TIMING_SDC=$(FLOW_SDC) \
  CTS_BUF_LIST="sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" \
  PRE_CTS_TCL=$(BACKEND_SCRIPTS)/cts_partition_tree.tcl \
  POST_CTS_TCL=$(BACKEND_SCRIPTS)/cts_repair.tcl \
  CTS_SETUP_REPAIR_ARGS="$(CTS_SETUP_REPAIR_ARGS)" \
  PRE_GLOBAL_ROUTE_TCL=$(BACKEND_SCRIPTS)/partition_route_prepare.tcl \
  ROUTE_LAYERS_TCL=$(BACKEND_SCRIPTS)/fastroute.tcl \
  POST_GLOBAL_ROUTE_TCL=$(BACKEND_SCRIPTS)/grt_repair.tcl \
  POST_FINAL_REPORT_TCL=$(BACKEND_SCRIPTS)/backend_report.tcl

# Run time and peak memory of each stage
backend_time = mkdir -p $(PARTITION_LOGS) && /usr/bin/time -v -o $(PARTITION_LOGS)/$(1).time

.PHONY: cts-partition grt-partition route-partition finish-partition views-partition \
        timing-views-partition backend-partition
cts-partition: $(PARTITION_RESULTS)/4_cts.odb
grt-partition: $(PARTITION_RESULTS)/5_1_grt.odb
route-partition: $(PARTITION_RESULTS)/5_route.odb
finish-partition: $(PARTITION_FINAL)/6_final.gds $(PARTITION_WORK)/rake_partition_routed.png
views-partition: $(ROUTED_ABSTRACT_DIR)/rake_partition.lef \
                 $(ROUTED_ABSTRACT_DIR)/rake_partition_slow.lib \
                 $(ROUTED_ABSTRACT_DIR)/rake_partition_typ.lib \
                 $(ROUTED_ABSTRACT_DIR)/rake_partition_fast.lib
backend-partition: finish-partition views-partition timing-views-partition $(PARTITION_RTL_SYNTH)

# Each stage reads the previous stage's database and restarts when it or the
# stage's own scripts change.

# Clock tree
$(PARTITION_RESULTS)/4_cts.odb: $(PARTITION_RESULTS)/3_place.odb $(FLOW_SDC) $(PARTITION_SDC) \
    $(ROOT)/flow/sdc/rake_partition.ports.tcl $(BACKEND_SCRIPTS)/cts_bist_clocks.tcl \
    $(BACKEND_SCRIPTS)/cts_partition_tree.tcl \
    $(BACKEND_SCRIPTS)/cts_repair.tcl
	$(call backend_time,4_cts) $(ORFS_BACKEND) do-4_1_cts do-4_cts

# Global route
# Slew, capacitance, setup and hold are repaired on the guides' parasitics. In
# the partition's third run the stage skipped that repair, and nets that the
# router had taken around the branch ring's ends reached detailed routing on
# drivers sized for their Steiner trees (6.3 ns of slew, -3.26 ns at global
# route in the rebuild of 26efa48). Setup repair there had stalled for over ten
# minutes at -1.53 ns in the second run, before the slews were repaired first,
# so it works only on the worst fifth of the failing endpoints and leaves the
# rest to the ECO on the extracted database.
$(PARTITION_RESULTS)/5_1_grt.odb: $(PARTITION_RESULTS)/4_cts.odb $(BACKEND_SCRIPTS)/fastroute.tcl \
    $(BACKEND_SCRIPTS)/partition_route_prepare.tcl $(BACKEND_SCRIPTS)/route_port_diodes.tcl \
    $(BACKEND_SCRIPTS)/grt_repair.tcl $(BACKEND_SCRIPTS)/backend_report.tcl
	$(call backend_time,5_1_grt) $(ORFS_BACKEND) SKIP_INCREMENTAL_REPAIR=0 TNS_END_PERCENT=20 do-5_1_grt

# Detailed route with antenna repair
$(PARTITION_RESULTS)/5_2_route.odb: $(PARTITION_RESULTS)/5_1_grt.odb
	$(call backend_time,5_2_route) $(ORFS_BACKEND) do-5_2_route

# Filler cells
$(PARTITION_RESULTS)/5_route.odb: $(PARTITION_RESULTS)/5_2_route.odb
	$(call backend_time,5_3_fillcell) $(ORFS_BACKEND) do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF, netlist, parasitics and reports
# This report only feeds the ECO its parasitics, so the stock IR analysis and
# metrics are left to the ECO variant's final report.
$(PARTITION_RESULTS)/6_final.odb: $(PARTITION_RESULTS)/5_route.odb
	$(call backend_time,6_report) $(ORFS_BACKEND) PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= SKIP_REPORT_METRICS=1 \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# Timing ECO on the routed database
# The repair reads the extracted parasitics, rewires only the nets whose pins
# changed and is written as the fill stage of its own flow variant, whose final
# database, reports and GDS are the partition's.
ORFS_ECO = $(ORFS_BACKEND) FLOW_VARIANT=$(ECO_VARIANT)
eco_time = mkdir -p $(ECO_LOGS) && /usr/bin/time -v -o $(ECO_LOGS)/$(1).time

# A round: repair, reroute and fill of variant $(1) from the final database of
# variant $(2), with the ORFS settings $(3) and the prerequisites $(4), then
# its extraction and final report
define eco_round
$(PARTITION_VARIANTS)/$(1)/6_1_fill.odb: $(PARTITION_VARIANTS)/$(2)/6_final.odb $(BACKEND_SCRIPTS)/eco_repair.tcl \
    $(ROOT)/flow/sdc/rake_partition.eco.sdc $(4)
	mkdir -p $(PARTITION_VARIANTS)/$(1) $(PARTITION_WORK)/logs/$(PLATFORM)/rake_partition/$(1)
	cp $(PARTITION_VARIANTS)/$(2)/6_final.sdc $(PARTITION_VARIANTS)/$(1)/6_1_fill.sdc
	/usr/bin/time -v -o $(PARTITION_WORK)/logs/$(PLATFORM)/rake_partition/$(1)/6_eco.time \
	  $(ORFS_BACKEND) FLOW_VARIANT=$(1) \
	  ECO_INPUT_ODB=$(PARTITION_VARIANTS)/$(2)/6_final.odb ECO_INPUT_SPEF=$(PARTITION_VARIANTS)/$(2)/6_final.spef \
	  ECO_OUTPUT_ODB=$$@ $(3) \
	  RUN_SCRIPT=$(BACKEND_SCRIPTS)/eco_repair.tcl RUN_LOG_NAME_STEM=6_eco run

$(PARTITION_VARIANTS)/$(1)/6_final.odb: $(PARTITION_VARIANTS)/$(1)/6_1_fill.odb
	cp $(PARTITION_VARIANTS)/$(1)/6_1_fill.sdc $(PARTITION_VARIANTS)/$(1)/6_final.sdc
	/usr/bin/time -v -o $(PARTITION_WORK)/logs/$(PLATFORM)/rake_partition/$(1)/6_report.time \
	  $(ORFS_BACKEND) FLOW_VARIANT=$(1) do-6_report
endef

# Sign-off's own extraction of a variant's final database, one SPEF for each corner
# Sign-off reads maximum RC at the slow corner and minimum RC at the fast one,
# and its vias have their own resistance: the freeze run's first round read
# -0.715 ns of setup on the flow's extraction and -1.367 ns on sign-off's. So
# every round repairs on sign-off's extraction of the database it starts from.
define signoff_parasitics
$(PARTITION_VARIANTS)/$(1)/signoff/parasitics/slow_1p08V_125C.spef: $(PARTITION_VARIANTS)/$(1)/6_final.odb
	mkdir -p $(PARTITION_VARIANTS)/$(1)/signoff
	sed -e 's#"build/rake_partition/#"$(PARTITION_WORK)/#' -e 's#rake_partition/$(ECO_VARIANT)/6_final#rake_partition/$(1)/6_final#' \
	  $(ROOT)/signoff/rake_partition.toml > $(PARTITION_VARIANTS)/$(1)/signoff/$(1).toml
	cd $(ROOT) && signoff run $(PARTITION_VARIANTS)/$(1)/signoff/$(1).toml --only parasitics -j $(BACKEND_CORES) \
	  --out $(PARTITION_VARIANTS)/$(1)/signoff/run
	rm -rf $(PARTITION_VARIANTS)/$(1)/signoff/parasitics && \
	  mv $(PARTITION_VARIANTS)/$(1)/signoff/run/parasitics $(PARTITION_VARIANTS)/$(1)/signoff/
endef
$(eval $(call signoff_parasitics,base))
$(eval $(call signoff_parasitics,eco))
$(eval $(call signoff_parasitics,eco2))
$(eval $(call signoff_parasitics,eco_init))
$(eval $(call signoff_parasitics,eco_diode))
$(eval $(call signoff_parasitics,eco_ant))

# The round repairs on sign-off's extraction, with margins for the nets that it
# changes, which it times on placement estimates.
ECO_SPEF_NAMES = "slow slow_1p08V_125C fast fast_1p32V_m40C"
# The freeze run's second round stopped in its incremental global route on
# congestion (GRT-0232), so what overflow remains goes on to the detailed router.
ECO_PARTITION_GRT_ARGS = ECO_GRT_ARGS="-congestion_iterations 30 -allow_congestion" \
  ECO_EXTRA_SDC=$(ROOT)/flow/sdc/rake_partition.eco.sdc
$(eval $(call eco_round,eco,base,$(ECO_PARTITION_GRT_ARGS) ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.05 ECO_DESIGN_MARGIN=20 \
  ECO_SPEF_DIR=$(PARTITION_VARIANTS)/base/signoff/parasitics ECO_SPEF_NAMES=$(ECO_SPEF_NAMES),\
  $(PARTITION_VARIANTS)/base/signoff/parasitics/slow_1p08V_125C.spef))
# Nets that a round changes are timed on placement estimates, which read the
# first round's long repaired nets up to 10 fF under sign-off's 300 fF, so the
# second round repairs with 30% of slew and capacitance margin.
$(eval $(call eco_round,eco2,eco,$(ECO_PARTITION_GRT_ARGS) ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.05 ECO_DESIGN_MARGIN=30 \
  ECO_SPEF_DIR=$(PARTITION_VARIANTS)/eco/signoff/parasitics ECO_SPEF_NAMES=$(ECO_SPEF_NAMES),\
  $(PARTITION_VARIANTS)/eco/signoff/parasitics/slow_1p08V_125C.spef))

# Functional ECO: the initialization pass ends with a read of word 0
# The layout is built from the coefficient store before that change
# (flow/rake_partition/config.mk). The ECO patches the second timing round's
# database with 31 cells, places only those and routes only the nets whose pins
# changed. It reads sign-off's extraction for its timing reports alone, and
# repairs nothing.
$(PARTITION_VARIANTS)/eco_init/6_1_fill.odb: $(PARTITION_VARIANTS)/eco2/6_final.odb \
    $(BACKEND_SCRIPTS)/eco_init_read.tcl $(PARTITION_VARIANTS)/eco2/signoff/parasitics/slow_1p08V_125C.spef
	mkdir -p $(PARTITION_VARIANTS)/eco_init $(PARTITION_WORK)/logs/$(PLATFORM)/rake_partition/eco_init
	cp $(PARTITION_VARIANTS)/eco2/6_final.sdc $(PARTITION_VARIANTS)/eco_init/6_1_fill.sdc
	/usr/bin/time -v -o $(PARTITION_WORK)/logs/$(PLATFORM)/rake_partition/eco_init/6_eco.time \
	  $(ORFS_BACKEND) FLOW_VARIANT=eco_init \
	  ECO_INPUT_ODB=$(PARTITION_VARIANTS)/eco2/6_final.odb ECO_OUTPUT_ODB=$@ \
	  ECO_SPEF_DIR=$(PARTITION_VARIANTS)/eco2/signoff/parasitics ECO_SPEF_NAMES=$(ECO_SPEF_NAMES) \
	  RUN_SCRIPT=$(BACKEND_SCRIPTS)/eco_init_read.tcl RUN_LOG_NAME_STEM=6_eco run

$(PARTITION_VARIANTS)/eco_init/6_final.odb: $(PARTITION_VARIANTS)/eco_init/6_1_fill.odb
	cp $(PARTITION_VARIANTS)/eco_init/6_1_fill.sdc $(PARTITION_VARIANTS)/eco_init/6_final.sdc
	/usr/bin/time -v -o $(PARTITION_WORK)/logs/$(PLATFORM)/rake_partition/eco_init/6_report.time \
	  $(ORFS_BACKEND) FLOW_VARIANT=eco_init do-6_report

# Antenna ECO, first stage (eco_diode): a diode beside each SRAM input
# The strict antenna check (tools/check_antenna_strict.py) counts each SRAM's
# own wire behind its pins and a driver only from the metal that joins it,
# and read one SRAM input of the functional ECO's database over the limit. The
# stage places a diode in the column of each SRAM input pin, beyond the
# macro's keep-out. The check read two of the top's nets over the limit on a
# partition's input pin, cfg_slot_code[15] and bist_addr[2], where the top's
# wire on the pin joins the port's input buffer (buf_1, 0.18 um2 of gate) on
# Metal2 and Metal3 and neither port diode does; the stage gives those two
# buffers the size buf_8 (0.73 um2). It places only these cells and routes only
# their nets, and reads sign-off's extraction of the functional ECO for its
# timing reports.
ANTENNA_PORT_BUFFERS = "cfg_slot_code[15] bist_addr[2]"
$(PARTITION_VARIANTS)/eco_diode/6_1_fill.odb: $(PARTITION_VARIANTS)/eco_init/6_final.odb \
    $(BACKEND_SCRIPTS)/eco_antenna_diodes.tcl $(PARTITION_VARIANTS)/eco_init/signoff/parasitics/slow_1p08V_125C.spef
	mkdir -p $(PARTITION_VARIANTS)/eco_diode $(PARTITION_WORK)/logs/$(PLATFORM)/rake_partition/eco_diode
	cp $(PARTITION_VARIANTS)/eco_init/6_final.sdc $(PARTITION_VARIANTS)/eco_diode/6_1_fill.sdc
	/usr/bin/time -v -o $(PARTITION_WORK)/logs/$(PLATFORM)/rake_partition/eco_diode/6_eco.time \
	  $(ORFS_BACKEND) FLOW_VARIANT=eco_diode \
	  ECO_INPUT_ODB=$(PARTITION_VARIANTS)/eco_init/6_final.odb ECO_OUTPUT_ODB=$@ \
	  ECO_SPEF_DIR=$(PARTITION_VARIANTS)/eco_init/signoff/parasitics ECO_SPEF_NAMES=$(ECO_SPEF_NAMES) \
	  ANTENNA_PORT_BUFFERS=$(ANTENNA_PORT_BUFFERS) ANTENNA_PORT_BUFFER_CELL=sg13g2_buf_8 \
	  RUN_SCRIPT=$(BACKEND_SCRIPTS)/eco_antenna_diodes.tcl RUN_LOG_NAME_STEM=6_eco run

$(PARTITION_VARIANTS)/eco_diode/6_final.odb: $(PARTITION_VARIANTS)/eco_diode/6_1_fill.odb
	cp $(PARTITION_VARIANTS)/eco_diode/6_1_fill.sdc $(PARTITION_VARIANTS)/eco_diode/6_final.sdc
	/usr/bin/time -v -o $(PARTITION_WORK)/logs/$(PLATFORM)/rake_partition/eco_diode/6_report.time \
	  $(ORFS_BACKEND) FLOW_VARIANT=eco_diode do-6_report

# Antenna ECO, second stage (eco_ant, final): drivers of the nets with diodes
# The diodes and their routes raised the slew of a few nets, one of them over
# the SRAMs' 0.5952 ns input limit at the slow corner. On sign-off's extraction
# of the first stage, each net with a diode whose load slew exceeds 90% of
# that limit gets a larger driver, the smallest that brings it under 80%
# (flow/scripts/eco_antenna_slew.tcl).
$(PARTITION_VARIANTS)/eco_ant/6_1_fill.odb: $(PARTITION_VARIANTS)/eco_diode/6_final.odb \
    $(BACKEND_SCRIPTS)/eco_antenna_slew.tcl $(PARTITION_VARIANTS)/eco_diode/signoff/parasitics/slow_1p08V_125C.spef
	mkdir -p $(PARTITION_VARIANTS)/eco_ant $(PARTITION_WORK)/logs/$(PLATFORM)/rake_partition/eco_ant
	cp $(PARTITION_VARIANTS)/eco_diode/6_final.sdc $(PARTITION_VARIANTS)/eco_ant/6_1_fill.sdc
	/usr/bin/time -v -o $(PARTITION_WORK)/logs/$(PLATFORM)/rake_partition/eco_ant/6_eco.time \
	  $(ORFS_BACKEND) FLOW_VARIANT=eco_ant \
	  ECO_INPUT_ODB=$(PARTITION_VARIANTS)/eco_diode/6_final.odb ECO_OUTPUT_ODB=$@ \
	  ECO_SPEF_DIR=$(PARTITION_VARIANTS)/eco_diode/signoff/parasitics ECO_SPEF_NAMES=$(ECO_SPEF_NAMES) \
	  ECO_SLEW_THRESHOLD=0.5357 ECO_SLEW_TARGET=0.4762 ECO_SLEW_BUFFER=sg13g2_buf_4 \
	  RUN_SCRIPT=$(BACKEND_SCRIPTS)/eco_antenna_slew.tcl RUN_LOG_NAME_STEM=6_eco run

$(PARTITION_VARIANTS)/eco_ant/6_final.odb: $(PARTITION_VARIANTS)/eco_ant/6_1_fill.odb
	cp $(PARTITION_VARIANTS)/eco_ant/6_1_fill.sdc $(PARTITION_VARIANTS)/eco_ant/6_final.sdc
	/usr/bin/time -v -o $(PARTITION_WORK)/logs/$(PLATFORM)/rake_partition/eco_ant/6_report.time \
	  $(ORFS_BACKEND) FLOW_VARIANT=eco_ant do-6_report

# GDS of the functional ECO's database, for the strict antenna check's
# record of it
$(PARTITION_VARIANTS)/eco_init/6_final.gds: $(PARTITION_VARIANTS)/eco_init/6_final.odb
	$(ORFS_BACKEND) FLOW_VARIANT=eco_init do-gds

# Synthesis of the RTL itself, which sign-off's equivalence check compares the
# final netlist with (files.synth)
PARTITION_RTL_FILES = $(sort $(wildcard $(ROOT)/rtl/*.sv))
$(PARTITION_RTL_SYNTH): $(PARTITION_RTL_FILES) $(BACKEND_SCRIPTS)/synth_netlist.tcl
	mkdir -p $(PARTITION_VARIANTS)/rtl
	cp $(ROOT)/flow/sdc/rake_partition.ports.tcl $(ROOT)/flow/sdc/rake_partition.func.sdc $(PARTITION_VARIANTS)/rtl/
	$(ORFS_PARTITION) FLOW_VARIANT=rtl VERILOG_FILES="$(PARTITION_RTL_FILES)" $@
	$(PYTHON) $(ROOT)/tools/cell_count.py $@ $(PARTITION_WORK)/reports/$(PLATFORM)/rake_partition/rtl/cell_count.txt

# GDS
$(PARTITION_FINAL)/6_final.gds: $(PARTITION_FINAL)/6_final.odb
	$(call eco_time,6_gds) $(ORFS_ECO) do-gds

$(PARTITION_WORK)/rake_partition_routed.png: $(PARTITION_FINAL)/6_final.odb
	$(PYTHON_EXE) $(ROOT)/tools/layout_image.py $(PARTITION_FINAL)/6_final.def $@ \
	  $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

# Routed views
# The LEF keeps TopMetal1 open between the supply straps. Each Liberty view is
# written in a session with only its own corner loaded, because with both loaded
# the fast view gets the slow corner's clock-to-output.
$(ROUTED_ABSTRACT_DIR)/rake_partition.lef: $(VIEW_ODB) $(BACKEND_SCRIPTS)/backend_lef.tcl
	mkdir -p $(ROUTED_ABSTRACT_DIR)
	ABSTRACT_ODB=$< ABSTRACT_LEF=$@ openroad -exit -no_init -threads $(BACKEND_CORES) \
	  -log $(ROUTED_ABSTRACT_DIR)/backend_lef.log $(BACKEND_SCRIPTS)/backend_lef.tcl

# The final database's views read sign-off's extraction of their corner, so
# that the top is timed on the partition as sign-off sees it.
VIEW_CORNER_slow = slow_1p08V_125C
VIEW_CORNER_typ = typ_1p20V_25C
VIEW_CORNER_fast = fast_1p32V_m40C
VIEW_SIGNOFF_SPEF = $(if $(filter $(PARTITION_VARIANTS)/%/6_final.odb,$(VIEW_ODB)),$(dir $(VIEW_ODB))signoff/parasitics/slow_1p08V_125C.spef)
# Views of the second timing round's database, which the top's back end is
# timed on (flow/backend_top.mk), written in the same way
TIMING_VARIANT = eco2
TIMING_ABSTRACT_DIR = $(PARTITION_WORK)/abstract_$(TIMING_VARIANT)
TIMING_ODB = $(PARTITION_VARIANTS)/$(TIMING_VARIANT)/6_final.odb
timing-views-partition: $(TIMING_ABSTRACT_DIR)/rake_partition_slow.lib $(TIMING_ABSTRACT_DIR)/rake_partition_fast.lib
$(TIMING_ABSTRACT_DIR)/rake_partition_%.lib: $(TIMING_ODB) $(VIEWS_SDC) $(FLOW_SDC) $(PARTITION_SDC) \
    $(BACKEND_SCRIPTS)/backend_liberty.tcl $(PARTITION_VARIANTS)/$(TIMING_VARIANT)/signoff/parasitics/slow_1p08V_125C.spef
	mkdir -p $(TIMING_ABSTRACT_DIR)
	$(call eco_time,timing_views_$*) $(ORFS_ECO) CORNERS=$* VIEW_ODB=$(TIMING_ODB) VIEW_LIB=$@ TIMING_SDC=$(VIEWS_SDC) \
	  VIEW_SPEF=$(PARTITION_VARIANTS)/$(TIMING_VARIANT)/signoff/parasitics/$(VIEW_CORNER_$*).spef \
	  RUN_SCRIPT=$(BACKEND_SCRIPTS)/backend_liberty.tcl RUN_LOG_NAME_STEM=timing_views_$* run

$(ROUTED_ABSTRACT_DIR)/rake_partition_%.lib: $(VIEW_ODB) $(VIEWS_SDC) $(FLOW_SDC) $(PARTITION_SDC) \
    $(BACKEND_SCRIPTS)/backend_liberty.tcl $(VIEW_SIGNOFF_SPEF)
	mkdir -p $(ROUTED_ABSTRACT_DIR)
	$(call eco_time,views_$*) $(ORFS_ECO) CORNERS=$* VIEW_ODB=$(VIEW_ODB) VIEW_LIB=$@ TIMING_SDC=$(VIEWS_SDC) \
	  $(if $(VIEW_SIGNOFF_SPEF),VIEW_SPEF=$(dir $(VIEW_SIGNOFF_SPEF))$(VIEW_CORNER_$*).spef) \
	  RUN_SCRIPT=$(BACKEND_SCRIPTS)/backend_liberty.tcl RUN_LOG_NAME_STEM=views_$* run
