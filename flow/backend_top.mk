# Top back end, from the placed database to GDS

TOP_BACKEND_CORES ?= 4
TOP_SCRIPTS = $(ROOT)/flow/scripts
TOP_SDC = $(ROOT)/flow/sdc/rake_top.func.sdc
TOP_PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
PYTHON_EXE ?= python3

# Partition views for timing and layout for the GDS
# The placement abstract gives the partition's clock pin the load of its whole
# unbuilt tree, so the top's tree is timed against views of a partition whose
# own tree is built (make views-partition VIEW_ODB=<the tree stage's database> or later).
TOP_PARTITION_VIEWS ?= $(PARTITION_WORK)/abstract_routed
# The top's tree, repair and ECO rounds are timed on the views of the
# partition's second timing round (eco2), on which the ninth top was built. The
# functional ECO after it changes only the coefficient store's initialization
# logic; it moves the final views' arcs by up to 19 ps, and sign-off times the
# top on those.
TOP_BUILD_VIEWS ?= $(TIMING_ABSTRACT_DIR)
TOP_PARTITION_GDS ?= $(PARTITION_FINAL)/6_final.gds

# Arguments for the setup repair after the tree, such as -max_iterations
TOP_CTS_SETUP_REPAIR_ARGS ?=

# Global route arguments; add -allow_congestion to pass a routing with overflow
# on to the detailed router. Timing is repaired after the tree only, because each
# repair at global route reroutes the whole top incrementally (over ten minutes).
TOP_GLOBAL_ROUTE_ARGS ?= -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# Stage settings on top of the top's configuration
# The thread count is fixed, so that a rerun gives the same database. Clock
# buffers stand up to 800 um apart, because on Metal4 and Metal5 a closer
# spacing only adds insertion delay along the 4.6 mm spine.
ORFS_TOP_BACKEND = $(ORFS_TOP) NUM_CORES=$(TOP_BACKEND_CORES) \
  TIMING_SDC=$(TOP_SDC) \
  SLOW_LIB_FILES="$(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_BUILD_VIEWS)/rake_partition_slow.lib" \
  FAST_LIB_FILES="$(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(TOP_BUILD_VIEWS)/rake_partition_fast.lib" \
  CTS_BUF_LIST="sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" \
  CTS_BUF_DISTANCE=800 \
  PRE_CTS_TCL=$(TOP_SCRIPTS)/top_cts_trunk.tcl \
  POST_CTS_TCL=$(TOP_SCRIPTS)/top_cts_repair.tcl \
  CTS_SETUP_REPAIR_ARGS="$(TOP_CTS_SETUP_REPAIR_ARGS)" \
  GLOBAL_ROUTE_ARGS="$(TOP_GLOBAL_ROUTE_ARGS)" \
  SKIP_INCREMENTAL_REPAIR=1 MAX_REPAIR_ANTENNAS_ITER_GRT=2 \
  PRE_GLOBAL_ROUTE_TCL=$(TOP_SCRIPTS)/top_route_prepare.tcl \
  POST_GLOBAL_ROUTE_TCL=$(TOP_SCRIPTS)/top_route_finish.tcl \
  POST_FINAL_REPORT_TCL=$(TOP_SCRIPTS)/top_cts_report.tcl \
  $(if $(wildcard $(TOP_PARTITION_GDS)),ADDITIONAL_GDS=$(TOP_PARTITION_GDS),GDS_ALLOW_EMPTY=rake_partition)

# Run time and peak memory of each stage
top_backend_time = mkdir -p $(TOP_LOGS) && /usr/bin/time -v -o $(TOP_LOGS)/$(1).time

# The timing ECO on the routed database runs in rounds, each a flow variant
# of its own, against the views of the partition's final database. On the
# seventh top the first round met setup and hold at sign-off, and its reroute
# left two register outputs in the symbol merger over the 300 fF limit (346 and
# 318 fF), so a second round followed. On the eighth top the rounds repaired
# with 10% of slew and capacitance margin, the second and third rounds'
# reroutes each left one pin over the limit, and a fourth round with 30% was
# final. So both rounds of the ninth top repair with 30%, and the second is
# final.
TOP_FINAL_VARIANT = eco2
TOP_FINAL = $(TOP_WORK)/results/$(PLATFORM)/rake_top/$(TOP_FINAL_VARIANT)

.PHONY: cts-top grt-top route-top finish-top backend-top
cts-top: $(TOP_RESULTS)/4_cts.odb
grt-top: $(TOP_RESULTS)/5_1_grt.odb
route-top: $(TOP_RESULTS)/5_route.odb
finish-top: $(TOP_FINAL)/6_final.gds $(TOP_WORK)/rake_top_routed.png
backend-top: finish-top

# Each stage reads the previous stage's database and restarts when it or the
# stage's own scripts change.

# Clock trees
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(ROOT)/flow/sdc/rake_top.ports.tcl \
    $(TOP_SCRIPTS)/top_cts_trunk.tcl $(TOP_SCRIPTS)/top_pin_bands.tcl $(TOP_SCRIPTS)/top_cts_repair.tcl \
    $(TOP_SCRIPTS)/top_cts_report.tcl
	$(call top_backend_time,4_cts) $(ORFS_TOP_BACKEND) do-4_1_cts do-4_cts

# Global route
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_SCRIPTS)/top_route_layers.tcl \
    $(TOP_SCRIPTS)/top_route_prepare.tcl $(TOP_SCRIPTS)/top_route_diodes.tcl \
    $(TOP_SCRIPTS)/top_route_finish.tcl
	$(call top_backend_time,5_1_grt) $(ORFS_TOP_BACKEND) do-5_1_grt

# Detailed route with antenna repair
$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(call top_backend_time,5_2_route) $(ORFS_TOP_BACKEND) do-5_2_route

# Filler cells
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_2_route.odb
	$(call top_backend_time,5_3_fillcell) $(ORFS_TOP_BACKEND) do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF, netlist, parasitics and reports
# The report's IR analysis first checks that each rail is one connected grid.
# It stops with PSM-0069 on a database whose split trunks have no bridges
# between their straps, as in every top built before the bridges were added.
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(call top_backend_time,6_report) $(ORFS_TOP_BACKEND) \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# Timing ECO on the routed database
# As in the partition, the repair reads the extracted parasitics and rewires
# only the nets whose pins changed. It also mends the slew of the hold buffers'
# long nets into the partitions, which the tree stage's estimate did not see.
TOP_ECO_SETUP_MARGIN ?= 0.02
TOP_ECO_HOLD_MARGIN ?= 0.03
TOP_VARIANTS = $(TOP_WORK)/results/$(PLATFORM)/rake_top
ECO_TOP_SPEF_NAMES = "slow slow_1p08V_125C fast fast_1p32V_m40C"

# Sign-off's own extraction of variant $(1)'s routed top, one SPEF for each
# corner, with the partition views that the top is built on
define top_signoff_parasitics
$(TOP_VARIANTS)/$(1)/signoff/parasitics/slow_1p08V_125C.spef: $(TOP_VARIANTS)/$(1)/6_final.odb
	mkdir -p $(TOP_VARIANTS)/$(1)/signoff
	sed -e 's#"build/rake_top/#"$(TOP_WORK)/#' -e 's#"build/rake_partition/#"$(PARTITION_WORK)/#' \
	  -e 's#rake_top/$(TOP_FINAL_VARIANT)/6_final#rake_top/$(1)/6_final#' \
	  $(ROOT)/signoff/rake_top.toml > $(TOP_VARIANTS)/$(1)/signoff/$(1).toml
	cd $(ROOT) && signoff run $(TOP_VARIANTS)/$(1)/signoff/$(1).toml --only parasitics -j $(TOP_BACKEND_CORES) \
	  -D partition_views=$(patsubst $(ROOT)/%,%,$(TOP_PARTITION_VIEWS)) --out $(TOP_VARIANTS)/$(1)/signoff/run
	rm -rf $(TOP_VARIANTS)/$(1)/signoff/parasitics && \
	  mv $(TOP_VARIANTS)/$(1)/signoff/run/parasitics $(TOP_VARIANTS)/$(1)/signoff/
endef
$(eval $(call top_signoff_parasitics,base))
$(eval $(call top_signoff_parasitics,eco))
$(eval $(call top_signoff_parasitics,eco2))

# A round: variant $(1) from variant $(2)'s final database and sign-off's
# extraction of it, with the ECO's own constraints $(3). Its setup repair keeps
# every buffer: in the eighth top's first round, the first buffer it removed
# stopped the incremental global route (GRT-0703, no route segment reaches the
# pin), and sizing alone then met setup.
define top_eco_round
$(TOP_VARIANTS)/$(1)/6_1_fill.odb: $(TOP_VARIANTS)/$(2)/6_final.odb $(TOP_SCRIPTS)/eco_repair.tcl \
    $(TOP_SCRIPTS)/top_route_layers.tcl $(TOP_VARIANTS)/$(2)/signoff/parasitics/slow_1p08V_125C.spef $(3)
	mkdir -p $(TOP_VARIANTS)/$(1) $(TOP_WORK)/logs/$(PLATFORM)/rake_top/$(1)
	cp $(TOP_VARIANTS)/$(2)/6_final.sdc $(TOP_VARIANTS)/$(1)/6_1_fill.sdc
	/usr/bin/time -v -o $(TOP_WORK)/logs/$(PLATFORM)/rake_top/$(1)/6_eco.time \
	  $(ORFS_TOP_BACKEND) FLOW_VARIANT=$(1) ROUTE_LAYERS_TCL=$(TOP_SCRIPTS)/top_route_layers.tcl \
	  ECO_INPUT_ODB=$(TOP_VARIANTS)/$(2)/6_final.odb ECO_INPUT_SPEF=$(TOP_VARIANTS)/$(2)/6_final.spef \
	  ECO_SPEF_DIR=$(TOP_VARIANTS)/$(2)/signoff/parasitics ECO_SPEF_NAMES=$(ECO_TOP_SPEF_NAMES) \
	  ECO_DESIGN_MARGIN=$(or $(4),10) ECO_EXTRA_SDC=$(3) ECO_MOVE_OFF_BLOCKS=1 \
	  ECO_OUTPUT_ODB=$$@ ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  ECO_GRT_ARGS="-congestion_iterations 5 -allow_congestion" ECO_SETUP_ARGS=-skip_buffer_removal \
	  RUN_SCRIPT=$(TOP_SCRIPTS)/eco_repair.tcl RUN_LOG_NAME_STEM=6_eco run

$(TOP_VARIANTS)/$(1)/6_final.odb: $(TOP_VARIANTS)/$(1)/6_1_fill.odb
	cp $(TOP_VARIANTS)/$(1)/6_1_fill.sdc $(TOP_VARIANTS)/$(1)/6_final.sdc
	/usr/bin/time -v -o $(TOP_WORK)/logs/$(PLATFORM)/rake_top/$(1)/6_report.time \
	  $(ORFS_TOP_BACKEND) FLOW_VARIANT=$(1) ROUTE_LAYERS_TCL=$(TOP_SCRIPTS)/top_route_layers.tcl do-6_report
endef
$(eval $(call top_eco_round,eco,base,$(ROOT)/flow/sdc/rake_top.eco.sdc,30))
$(eval $(call top_eco_round,eco2,eco,$(ROOT)/flow/sdc/rake_top.eco.sdc,30))

# The eighth top's third and fourth rounds (10% and 30%, built at 83b0935),
# which no later top has needed so far
$(eval $(call top_signoff_parasitics,eco3))
$(eval $(call top_eco_round,eco3,eco2,$(ROOT)/flow/sdc/rake_top.eco.sdc))
$(eval $(call top_signoff_parasitics,eco4))
$(eval $(call top_eco_round,eco4,eco3,$(ROOT)/flow/sdc/rake_top.eco.sdc,30))

# GDS, with the partition's own layout merged in once it exists
$(TOP_FINAL)/6_final.gds: $(TOP_FINAL)/6_final.odb $(wildcard $(TOP_PARTITION_GDS))
	$(call top_backend_time,6_gds) $(ORFS_TOP_BACKEND) FLOW_VARIANT=$(TOP_FINAL_VARIANT) do-gds

$(TOP_WORK)/rake_top_routed.png: $(TOP_FINAL)/6_final.odb
	$(PYTHON_EXE) $(ROOT)/tools/layout_image.py $(TOP_FINAL)/6_final.def $@ \
	  $(TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef $(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(ABSTRACT_DIR)/rake_partition.lef
