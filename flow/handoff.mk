# Hand-off views of both levels, from the final databases and sign-off's extraction

HANDOFF = $(ROOT)/build/handoff
HANDOFF_PARTITION = $(HANDOFF)/rake_partition
HANDOFF_TOP = $(HANDOFF)/rake_top
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_SCRIPTS = $(ROOT)/flow/scripts
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/$(PLATFORM)
HANDOFF_CORES ?= 1
comma = ,

# Sign-off runs whose extraction goes with the final databases, where make
# signoff leaves them. The manifest step fails if a run read another database.
PARTITION_SIGNOFF ?= $(ROOT)/build/signoff/rake_partition
TOP_SIGNOFF ?= $(ROOT)/build/signoff/rake_top
EXTRACTION_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_CORNERS = slow typ fast
MODES = func shift capture bist

# Databases
PARTITION_FINAL_ODB = $(PARTITION_FINAL)/6_final.odb
TOP_FINAL_ODB = $(TOP_FINAL)/6_final.odb
PARTITION_STITCHED_ODB = $(PARTITION_RESULTS)/3_1_place_gp_skip_io.odb
TOP_STITCHED_ODB = $(TOP_RESULTS)/3_1_place_gp_skip_io.odb

# The top's GDS is the flow's own once finish-top has written it for the final
# variant. Until then it is streamed here from the final DEF, with the
# partition's GDS merged in as finish-top would.
TOP_FLOW_GDS = $(shell test $(TOP_FINAL)/6_final.gds -nt $(TOP_FINAL_ODB) && echo $(TOP_FINAL)/6_final.gds)
TOP_GDS_SOURCE = $(or $(TOP_FLOW_GDS),$(TOP_FINAL)/6_final.def$(comma)$(TOP_PARTITION_GDS))

# Files taken over as they are, each as <file in the level's folder>:<source>
PARTITION_COPIES = \
  gds/rake_partition.gds:$(PARTITION_FINAL)/6_final.gds \
  lef/rake_partition.lef:$(ROUTED_ABSTRACT_DIR)/rake_partition.lef \
  $(foreach corner,$(VIEW_CORNERS),lib/rake_partition_$(corner).lib:$(ROUTED_ABSTRACT_DIR)/rake_partition_$(corner).lib) \
  netlist/rake_partition.v:$(PARTITION_FINAL)/6_final.v \
  $(foreach corner,$(EXTRACTION_CORNERS),spef/rake_partition_$(corner).spef:$(PARTITION_SIGNOFF)/parasitics/$(corner).spef) \
  $(foreach mode,$(MODES) flow views,sdc/rake_partition.$(mode).sdc:$(ROOT)/flow/sdc/rake_partition.$(mode).sdc) \
  sdc/rake_partition.ports.tcl:$(ROOT)/flow/sdc/rake_partition.ports.tcl
TOP_COPIES = \
  netlist/rake_top.v:$(TOP_FINAL)/6_final.v \
  $(foreach corner,$(EXTRACTION_CORNERS),spef/rake_top_$(corner).spef:$(TOP_SIGNOFF)/parasitics/$(corner).spef) \
  $(foreach mode,$(MODES),sdc/rake_top.$(mode).sdc:$(ROOT)/flow/sdc/rake_top.$(mode).sdc) \
  sdc/rake_top.ports.tcl:$(ROOT)/flow/sdc/rake_top.ports.tcl

# Files written here, each as <file>:<what it is written from>
PARTITION_MADE = \
  netlist/rake_partition.pg.v:$(PARTITION_FINAL_ODB) \
  netlist/rake_partition.scan.v:$(PARTITION_STITCHED_ODB) \
  scan/rake_partition.chains:$(PARTITION_FINAL_ODB) \
  scan/rake_partition.chains.tsv:$(PARTITION_FINAL_ODB)
TOP_MADE = \
  gds/rake_top.gds:$(TOP_GDS_SOURCE) \
  lef/rake_top.lef:$(TOP_FINAL_ODB) \
  lef/rake_top.pins:$(TOP_FINAL_ODB) \
  $(foreach corner,$(VIEW_CORNERS),lib/rake_top_$(corner).lib:$(TOP_FINAL_ODB)$(comma)$(TOP_SIGNOFF)/parasitics/$(VIEW_CORNER_$(corner)).spef$(comma)$(TOP_PARTITION_VIEWS)/rake_partition_$(corner).lib) \
  $(foreach corner,$(VIEW_CORNERS),sdc/rake_top_$(corner).views.sdc:$(ROOT)/flow/sdc/rake_top.func.sdc$(comma)$(HANDOFF_SCRIPTS)/handoff_liberty.tcl) \
  $(foreach mode,$(MODES),sdc/rake_top.$(mode).resolved.sdc:$(ROOT)/flow/sdc/rake_top.$(mode).sdc$(comma)$(TOP_FINAL_ODB)$(comma)$(TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef) \
  netlist/rake_top.pg.v:$(TOP_FINAL_ODB) \
  netlist/rake_top.scan.v:$(TOP_STITCHED_ODB) \
  scan/rake_top.chains:$(TOP_FINAL_ODB)$(comma)$(PARTITION_FINAL_ODB) \
  scan/rake_top.chains.tsv:$(TOP_FINAL_ODB)$(comma)$(PARTITION_FINAL_ODB)

handoff_files = $(foreach entry,$(2),$(1)/$(firstword $(subst :, ,$(entry))))
HANDOFF_FILES = $(call handoff_files,$(HANDOFF_PARTITION),$(PARTITION_COPIES) $(PARTITION_MADE)) \
                $(call handoff_files,$(HANDOFF_TOP),$(TOP_COPIES) $(TOP_MADE))

.PHONY: handoff handoff-views
# Every file is written afresh from the databases of this build
handoff:
	rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory handoff-views

handoff-views: $(HANDOFF)/MANIFEST.txt

handoff_input = test -s $(1) || { echo "handoff: $(1) is missing or empty"; exit 1; }

# An openroad session $(1) of the script $(3), with the settings $(2)
handoff_openroad = mkdir -p $(@D) $(HANDOFF_LOGS) && $(2) openroad -exit -no_init -threads $(HANDOFF_CORES) \
  $(3) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -5 $(HANDOFF_LOGS)/$(1).log; exit 1; }

# Copies
# A copy has no prerequisite, so that make never starts the flow's own rules
# for its source.
define handoff_copy
$(1)/$(2):
	@$$(call handoff_input,$(3))
	@mkdir -p $$(@D)
	cp $(3) $$@
endef
handoff_pair = $(word $(2),$(subst :, ,$(1)))
$(foreach entry,$(PARTITION_COPIES),$(eval $(call handoff_copy,$(HANDOFF_PARTITION),$(call handoff_pair,$(entry),1),$(call handoff_pair,$(entry),2))))
$(foreach entry,$(TOP_COPIES),$(eval $(call handoff_copy,$(HANDOFF_TOP),$(call handoff_pair,$(entry),1),$(call handoff_pair,$(entry),2))))

# GDS of the top with the four partitions
HANDOFF_GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
$(HANDOFF_TOP)/gds/rake_top.gds:
	@mkdir -p $(@D) $(HANDOFF_LOGS)
ifneq ($(TOP_FLOW_GDS),)
	cp $(TOP_FLOW_GDS) $@
else
	@$(call handoff_input,$(TOP_FINAL)/6_final.def)
	@$(call handoff_input,$(TOP_PARTITION_GDS))
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(HANDOFF_PLATFORM)/sg13g2.lyt \
	  --output $(HANDOFF_LOGS)/rake_top.lyt \
	  --lef-files $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(ABSTRACT_DIR)/rake_partition.lef \
	  --reference-dir $(TOP_FINAL) --map-files $(HANDOFF_PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='$(HANDOFF_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=rake_top \
	  -rd in_def=$(TOP_FINAL)/6_final.def \
	  -rd in_files="$(HANDOFF_PLATFORM)/gds/sg13g2_stdcell.gds $(TOP_PARTITION_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(HANDOFF_LOGS)/rake_top.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(HANDOFF_LOGS)/top_gds.log 2>&1 \
	  || { rm -f $@; tail -5 $(HANDOFF_LOGS)/top_gds.log; exit 1; }
endif

# The top's abstract for the chip and its pin list
$(HANDOFF_TOP)/lef/rake_top.lef:
	@$(call handoff_input,$(TOP_FINAL_ODB))
	$(call handoff_openroad,top_lef,LEF_ODB=$(TOP_FINAL_ODB) LEF_FILE=$@ LEF_PINS=$(@D)/rake_top.pins,\
	  $(HANDOFF_SCRIPTS)/handoff_lef.tcl)

$(HANDOFF_TOP)/lef/rake_top.pins: $(HANDOFF_TOP)/lef/rake_top.lef
	@test -s $@

# The top's Liberty views, one corner to a session, on sign-off's extraction
# and the partition views that the top was built on
$(HANDOFF_TOP)/lib/rake_top_%.lib:
	@$(call handoff_input,$(TOP_FINAL_ODB))
	@$(call handoff_input,$(TOP_SIGNOFF)/parasitics/$(VIEW_CORNER_$*).spef)
	@$(call handoff_input,$(TOP_PARTITION_VIEWS)/rake_partition_$*.lib)
	@mkdir -p $(HANDOFF_TOP)/sdc
	$(call handoff_openroad,top_liberty_$*,VIEW_ODB=$(TOP_FINAL_ODB) \
	  VIEW_LIBS="$(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(VIEW_CORNER_$*).lib $(TOP_PARTITION_VIEWS)/rake_partition_$*.lib" \
	  VIEW_SPEF=$(TOP_SIGNOFF)/parasitics/$(VIEW_CORNER_$*).spef VIEW_SDC=$(ROOT)/flow/sdc/rake_top.func.sdc \
	  VIEW_CONSTRAINTS=$(HANDOFF_TOP)/sdc/rake_top_$*.views.sdc VIEW_LATENCY=$(HANDOFF_LOGS)/top_latency_$*.txt \
	  VIEW_LIB=$@,$(HANDOFF_SCRIPTS)/handoff_liberty.tcl)

$(HANDOFF_TOP)/sdc/rake_top_%.views.sdc: $(HANDOFF_TOP)/lib/rake_top_%.lib
	@test -s $@

# The top's mode constraints source the sign-off kit's sdc.tcl for their
# reference registers. These copies name the registers, for tools without it.
$(HANDOFF_TOP)/sdc/rake_top.%.resolved.sdc:
	@$(call handoff_input,$(TOP_FINAL_ODB))
	@$(call handoff_input,$(TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef)
	$(call handoff_openroad,top_sdc_$*,SDC_ODB=$(TOP_FINAL_ODB) SDC_MODE=$(ROOT)/flow/sdc/rake_top.$*.sdc \
	  SDC_LIBS="$(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_PARTITION_VIEWS)/rake_partition_slow.lib" \
	  SDC_SPEF=$(TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef SDC_RESOLVED=$@,$(HANDOFF_SCRIPTS)/handoff_sdc.tcl)

# Netlists with supply pins, and the scan-inserted netlists of the stage that
# stitched the chains
define handoff_netlist
$(1):
	@$$(call handoff_input,$(2))
	$$(call handoff_openroad,$(notdir $(1)),NETLIST_ODB=$(2) NETLIST=$$@ NETLIST_SUPPLY=$(3),\
	  $(HANDOFF_SCRIPTS)/handoff_netlist.tcl)
endef
$(eval $(call handoff_netlist,$(HANDOFF_PARTITION)/netlist/rake_partition.pg.v,$(PARTITION_FINAL_ODB),1))
$(eval $(call handoff_netlist,$(HANDOFF_PARTITION)/netlist/rake_partition.scan.v,$(PARTITION_STITCHED_ODB),0))
$(eval $(call handoff_netlist,$(HANDOFF_TOP)/netlist/rake_top.pg.v,$(TOP_FINAL_ODB),1))
$(eval $(call handoff_netlist,$(HANDOFF_TOP)/netlist/rake_top.scan.v,$(TOP_STITCHED_ODB),0))

# Scan chains, traced in each level's final database and joined through the
# partitions into the 30 chains at the top's ports
$(HANDOFF_LOGS)/rake_partition.order:
	@$(call handoff_input,$(PARTITION_FINAL_ODB))
	$(call handoff_openroad,partition_scan_order,SCAN_ODB=$(PARTITION_FINAL_ODB) SCAN_ORDER=$@,\
	  $(HANDOFF_SCRIPTS)/scan_order.tcl)

$(HANDOFF_LOGS)/rake_top.order:
	@$(call handoff_input,$(TOP_FINAL_ODB))
	$(call handoff_openroad,top_scan_order,SCAN_ODB=$(TOP_FINAL_ODB) SCAN_ORDER=$@,$(HANDOFF_SCRIPTS)/scan_order.tcl)

$(HANDOFF_TOP)/scan/rake_top.chains: $(HANDOFF_LOGS)/rake_partition.order $(HANDOFF_LOGS)/rake_top.order
	$(PYTHON_EXE) $(ROOT)/tools/scan_order.py --partition $(HANDOFF_LOGS)/rake_partition.order \
	  --top $(HANDOFF_LOGS)/rake_top.order --chains 30 \
	  --partition-source $(patsubst $(ROOT)/%,%,$(PARTITION_FINAL_ODB)) \
	  --top-source $(patsubst $(ROOT)/%,%,$(TOP_FINAL_ODB)) \
	  --partition-out $(HANDOFF_PARTITION)/scan --top-out $(HANDOFF_TOP)/scan

$(HANDOFF_TOP)/scan/rake_top.chains.tsv $(HANDOFF_PARTITION)/scan/rake_partition.chains \
$(HANDOFF_PARTITION)/scan/rake_partition.chains.tsv: $(HANDOFF_TOP)/scan/rake_top.chains
	@test -s $@

# Manifest
# Each view must be present and not empty, the extraction must come from the
# final databases, and the views taken over must be newer than the database
# they were written from.
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES)
	@$(PYTHON_EXE) $(ROOT)/tools/handoff_manifest.py --root $(ROOT) --handoff $(HANDOFF) \
	  $(foreach entry,$(PARTITION_COPIES) $(PARTITION_MADE),--entry rake_partition/$(entry)) \
	  $(foreach entry,$(TOP_COPIES) $(TOP_MADE),--entry rake_top/$(entry)) \
	  --extraction $(PARTITION_FINAL_ODB) $(PARTITION_SIGNOFF) --extraction $(TOP_FINAL_ODB) $(TOP_SIGNOFF) \
	  $(foreach view,$(PARTITION_FINAL)/6_final.gds $(PARTITION_FINAL)/6_final.v $(ROUTED_ABSTRACT_DIR)/rake_partition.lef \
	    $(foreach corner,$(VIEW_CORNERS),$(ROUTED_ABSTRACT_DIR)/rake_partition_$(corner).lib),\
	    --not-older $(view) $(PARTITION_FINAL_ODB)) \
	  $(foreach view,$(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.def,--not-older $(view) $(TOP_FINAL_ODB)) \
	  $(foreach corner,$(VIEW_CORNERS),--latency $(corner) $(HANDOFF_LOGS)/top_latency_$(corner).txt \
	    $(HANDOFF_PARTITION)/lib/rake_partition_$(corner).lib) \
	  --chains $(HANDOFF_TOP)/scan/rake_top.chains.tsv --output $@
