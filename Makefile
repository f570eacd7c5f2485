# bodrog-rake build

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 8
FLOW_VARIANT ?= base
PLATFORM = ihp-sg13g2
PYTHON ?= python3

export PDK_ROOT
export TMPDIR := /tmp

PARTITION_WORK ?= $(ROOT)/build/rake_partition
TOP_WORK ?= $(ROOT)/build/rake_top
PARTITION_RESULTS = $(PARTITION_WORK)/results/$(PLATFORM)/rake_partition/$(FLOW_VARIANT)
TOP_RESULTS = $(TOP_WORK)/results/$(PLATFORM)/rake_top/$(FLOW_VARIANT)
PARTITION_LOGS = $(PARTITION_WORK)/logs/$(PLATFORM)/rake_partition/$(FLOW_VARIANT)
TOP_LOGS = $(TOP_WORK)/logs/$(PLATFORM)/rake_top/$(FLOW_VARIANT)
ABSTRACT_DIR = $(PARTITION_WORK)/abstract

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
       NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(FLOW_VARIANT)
ORFS_PARTITION = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/rake_partition/config.mk \
                 WORK_HOME=$(PARTITION_WORK)
ORFS_TOP = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/rake_top/config.mk WORK_HOME=$(TOP_WORK) \
           PARTITION_ABSTRACT=$(ABSTRACT_DIR)

.PHONY: help
help:
	@echo "Flow targets (ORFS, builds under build/<level>, NUM_CORES=$(NUM_CORES)):"
	@echo "  synth-partition       synthesize rake_partition and report its cell count"
	@echo "  floorplan-partition   floorplan, scan swap, macros and power grid"
	@echo "  gp-partition          through global placement, scan chains stitched"
	@echo "  place-partition       through detailed placement"
	@echo "  abstract-partition    LEF and one Liberty per corner from the placed partition"
	@echo "  synth-top             synthesize rake_top, partitions as black boxes"
	@echo "  floorplan-top         top floorplan, partitions, pins and power trunks"
	@echo "  place-top             top through detailed placement"
	@echo "  check-floorplan       hold the placed levels to the floorplan and scan targets"
	@echo "  ci-flow               partition through global placement, early sign-off of it and"
	@echo "                        of the top netlist, floorplan check after detailed placement"
	@echo "  clean-partition, clean-top"
	@echo "  signoff               both levels to GDS, sign-off at each level and the own checks"
	@echo "  handoff               hand-off views of both levels into build/handoff (flow/handoff.mk)"
	@echo "Partition back end (flow/backend.mk), each stage from the previous database:"
	@echo "  cts-partition, grt-partition, route-partition, finish-partition (GDS),"
	@echo "  views-partition (LEF and one Liberty per corner), backend-partition (all)"
	@echo "Top back end (flow/backend_top.mk), from the partition's routed views:"
	@echo "  cts-top, grt-top, route-top, finish-top (GDS with the partitions), backend-top"

include $(ROOT)/flow/backend.mk
include $(ROOT)/flow/backend_top.mk
include $(ROOT)/flow/handoff.mk

# Partition

.PHONY: synth-partition floorplan-partition gp-partition place-partition
# The SDC sources its port file from its own folder, and the flow reads a
# copy of it from the results folder.
synth-partition:
	mkdir -p $(PARTITION_RESULTS)
	cp $(ROOT)/flow/sdc/rake_partition.ports.tcl $(ROOT)/flow/sdc/rake_partition.func.sdc $(PARTITION_RESULTS)/
	$(ORFS_PARTITION) synth
	$(PYTHON) $(ROOT)/tools/cell_count.py $(PARTITION_RESULTS)/1_2_yosys.v \
	  $(PARTITION_WORK)/reports/$(PLATFORM)/rake_partition/$(FLOW_VARIANT)/cell_count.txt

# Each stage runs from the previous one's results. The flow's own file
# dependencies would resynthesize whenever an RTL or SDC file is touched.
floorplan-partition: synth-partition
	$(ORFS_PARTITION) do-floorplan

gp-partition: floorplan-partition
	$(ORFS_PARTITION) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place-partition: gp-partition
	$(ORFS_PARTITION) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# The back end starts from the placed database; from a clean checkout it
# places the partition first.
$(PARTITION_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory place-partition

$(TOP_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory place-top

# One session for each corner, because with both loaded the fast view
# would carry the slow corner's clock-to-output.
ABSTRACT_STAGE ?= 3_place
.PHONY: abstract-partition
abstract-partition:
	mkdir -p $(ABSTRACT_DIR)
	for corner in slow typ fast; do \
	  $(ORFS_PARTITION) ABSTRACT_SOURCE=$(ABSTRACT_STAGE) CORNERS=$$corner do-generate_abstract || exit 1; \
	  cp $(PARTITION_RESULTS)/rake_partition_$$corner.lib $(ABSTRACT_DIR)/; \
	done
	PARTITION_WORK=$(PARTITION_WORK) ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
	  openroad -exit -no_init -threads $(NUM_CORES) \
	  -log $(ABSTRACT_DIR)/write_abstract.log $(ROOT)/flow/scripts/write_abstract.tcl \
	  || (echo "write_abstract failed"; exit 1)

.PHONY: clean-partition
clean-partition:
	rm -rf $(PARTITION_WORK)

# Top

.PHONY: synth-top floorplan-top place-top
synth-top:
	mkdir -p $(TOP_RESULTS)
	cp $(ROOT)/flow/sdc/rake_top.ports.tcl $(ROOT)/flow/sdc/rake_top.func.sdc $(TOP_RESULTS)/
	$(ORFS_TOP) $(TOP_RESULTS)/1_2_yosys.v
	$(PYTHON) $(ROOT)/tools/cell_count.py $(TOP_RESULTS)/1_2_yosys.v \
	  $(TOP_WORK)/reports/$(PLATFORM)/rake_top/$(FLOW_VARIANT)/cell_count.txt

# The top reads the partition's abstract from synthesis on
floorplan-top: synth-top
	test -f $(ABSTRACT_DIR)/rake_partition.lef || $(MAKE) --no-print-directory abstract-partition
	$(ORFS_TOP) do-1_synth do-floorplan

place-top: floorplan-top
	$(ORFS_TOP) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

.PHONY: clean-top
clean-top:
	rm -rf $(TOP_WORK)

# Sign-off
# From a clean checkout: both levels to GDS, the partition's routed views for
# the top, then the command at each level and the project's own checks. A
# session can end in the middle of it. The build folder then keeps each
# finished stage, and the next checkout gives every unchanged source its
# recorded date first (tools/source_times.py), so that make goes on from the
# first stage whose inputs changed. Each stage's wall time goes to
# build/signoff_times.txt. Both sign-off runs go ahead whatever the other's
# verdict, and the target fails at the end unless both say SIGNOFF PASS.
SIGNOFF_CORES ?= 8
SIGNOFF_TIMES = $(ROOT)/build/signoff_times.txt
SOURCE_TIMES = $(ROOT)/build/source_times.json
SIGNOFF_SOURCES := $(shell cd $(ROOT) && git ls-files rtl tb tests model designs design.json flow signoff 2>/dev/null)
signoff_time = /usr/bin/time -a -o $(SIGNOFF_TIMES) -f "$(1) %e s"

$(ROOT)/build/signoff/%/report.json: $(SIGNOFF_SOURCES)
	$(call signoff_time,signoff_$*) signoff run signoff/$*.toml -j $(SIGNOFF_CORES) \
	  > $(ROOT)/build/signoff_$*.log 2>&1 || true
	tail -1 $(ROOT)/build/signoff_$*.log
	test -s $@

$(ROOT)/build/signoff/rake_partition/report.json: $(PARTITION_FINAL)/6_final.gds $(PARTITION_FINAL)/6_final.odb
$(ROOT)/build/signoff/rake_top/report.json: $(TOP_FINAL)/6_final.gds $(TOP_FINAL)/6_final.odb \
  $(ROOT)/build/signoff/rake_partition/report.json

.PHONY: signoff
signoff:
	mkdir -p $(ROOT)/build
	$(PYTHON) $(ROOT)/tools/source_times.py restore $(SOURCE_TIMES)
	$(PYTHON) $(ROOT)/tools/source_times.py save $(SOURCE_TIMES)
	$(call signoff_time,backend_partition) $(MAKE) --no-print-directory -j1 backend-partition \
	  NUM_CORES=$(SIGNOFF_CORES) BACKEND_CORES=$(SIGNOFF_CORES)
	$(call signoff_time,backend_top) $(MAKE) --no-print-directory -j1 backend-top \
	  NUM_CORES=$(SIGNOFF_CORES) TOP_BACKEND_CORES=$(SIGNOFF_CORES)
	$(MAKE) --no-print-directory $(ROOT)/build/signoff/rake_partition/report.json
	$(MAKE) --no-print-directory $(ROOT)/build/signoff/rake_top/report.json
	$(call signoff_time,own_checks) $(MAKE) --no-print-directory -f $(ROOT)/flow/own_checks.mk \
	  own-checks own-checks-layout
	tail -1 $(ROOT)/build/signoff_rake_partition.log | grep -qx "SIGNOFF PASS"
	tail -1 $(ROOT)/build/signoff_rake_top.log | grep -qx "SIGNOFF PASS"

# Checks

.PHONY: check-floorplan
check-floorplan:
	CHECK_ODB=$(PARTITION_RESULTS)/3_place.odb openroad -exit -no_init -threads 4 \
	  -log $(PARTITION_WORK)/check_floorplan.log $(ROOT)/flow/scripts/check_floorplan.tcl
	@if [ -f $(TOP_RESULTS)/3_place.odb ]; then \
	  CHECK_LEVEL=rake_top CHECK_ODB=$(TOP_RESULTS)/3_place.odb openroad -exit -no_init -threads 4 \
	    -log $(TOP_WORK)/check_floorplan.log $(ROOT)/flow/scripts/check_floorplan.tcl; \
	fi

# Warnings that the flow itself lets pass: an SDC name that matches nothing
SDC_UNMATCHED = WARNING STA-[0-9]+\] .*not found|no valid objects specified
SDC_CHECK = if grep -E "$(SDC_UNMATCHED)" $(PARTITION_LOGS)/*.log; then \
  echo "FAIL: a constraint matches nothing"; exit 1; fi

# CI stops the partition at global placement, where the flow's own checks
# fail on an unconstrained endpoint, an illegal macro or an unconnected
# supply, and both early sign-offs start from there. The floorplan check
# counts cells inside the keep-outs and traces every cell to its rail, which
# only legal rows pass, so resizing and detailed placement go on beside the
# early runs for that check alone.
GP_ODB = $(PARTITION_RESULTS)/3_3_place_gp.odb
EARLY_JOBS ?= 2

.PHONY: ci-flow ci-early-partition ci-early-top ci-check-floorplan check-floorplan-bad
# The flow's own stages must run one at a time
ci-flow:
	$(MAKE) --no-print-directory -j1 gp-partition
	@$(SDC_CHECK)
	$(MAKE) --no-print-directory -j3 ci-early-partition ci-early-top ci-check-floorplan

ci-early-partition:
	signoff run signoff/rake_partition.toml --early $(GP_ODB) -j $(EARLY_JOBS)

ci-early-top:
	$(MAKE) --no-print-directory abstract-partition ABSTRACT_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory synth-top
	signoff run signoff/rake_top.toml --early $(TOP_RESULTS)/1_2_yosys.v \
	  -D partition_views=build/rake_partition/abstract -j 1

ci-check-floorplan:
	$(ORFS_PARTITION) -j1 do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@$(SDC_CHECK)
	$(MAKE) --no-print-directory -j2 check-floorplan check-floorplan-bad

check-floorplan-bad:
	@if CHECK_EDIT="$(ROOT)/tests/cases/check_floorplan_bad.tcl" \
	   CHECK_ODB=$(PARTITION_RESULTS)/3_place.odb openroad -exit -no_init -threads 4 \
	   $(ROOT)/flow/scripts/check_floorplan.tcl > $(PARTITION_WORK)/check_floorplan_bad.log 2>&1; then \
	  echo "FAIL: the floorplan check passed its bad case"; exit 1; fi
	@grep -E "^FAIL" $(PARTITION_WORK)/check_floorplan_bad.log
	@echo "The floorplan check rejected its bad case"

# Tests, as CI runs them

# The function runs and the flow share NUM_CORES (six in CI). During global
# placement the flow has three threads and the mutant runs the rest. Before
# it, synthesis keeps one core and each Verilator build about one, although
# signoff counts a build as up to four of its slots. Five slots are the
# fewest at which the bench and coverage builds start together.
CI_FLOW_CORES ?= 3
MUTANT_JOBS ?= $(shell expr $(NUM_CORES) - $(CI_FLOW_CORES))
FUNCTION_JOBS ?= 5

.PHONY: test test-model test-function test-function-top test-mutants test-function-partition test-ci-flow
test:
	$(MAKE) --no-print-directory -j5 test-model test-function test-ci-flow

test-model:
	$(PYTHON) -m pytest -q model

# The partition is tested where it stands, through the top's bench
test-function: test-function-top test-mutants test-function-partition

test-function-top:
	signoff run signoff/rake_top.toml --only lock,design,bench,coverage \
	  -j $(FUNCTION_JOBS) --out build/ci/rake_top

test-mutants:
	signoff run signoff/rake_top.toml --only mutants -j $(MUTANT_JOBS) --out build/ci/rake_top_mutants

test-function-partition:
	signoff run signoff/rake_partition.toml --only lock,design,bench -j 1 --out build/ci/rake_partition

test-ci-flow:
	$(MAKE) --no-print-directory ci-flow NUM_CORES=$(CI_FLOW_CORES)
