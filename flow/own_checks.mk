# The project's own checks beside signoff: four-state run, scan shift and BIST through the TAP
#
# make -f flow/own_checks.mk own-checks        every check that its inputs allow
# make -f flow/own_checks.mk own-checks-bad    each check on its bad input, which it must reject

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PLATFORM ?= ihp-sg13g2
FLOW_VARIANT ?= base
PYTHON ?= python3
DFT_WORK ?= $(ROOT)/build/dft

PARTITION_RESULTS ?= $(ROOT)/build/rake_partition/results/$(PLATFORM)/rake_partition/$(FLOW_VARIANT)
PARTITION_REPORTS ?= $(ROOT)/build/rake_partition/reports/$(PLATFORM)/rake_partition/$(FLOW_VARIANT)
TOP_RESULTS ?= $(ROOT)/build/rake_top/results/$(PLATFORM)/rake_top/$(FLOW_VARIANT)
TOP_REPORTS ?= $(ROOT)/build/rake_top/reports/$(PLATFORM)/rake_top/$(FLOW_VARIANT)

# Databases whose netlists the checks read; the final ones by default
PARTITION_ODB ?= $(PARTITION_RESULTS)/6_final.odb
TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
PARTITION_NETLIST = $(DFT_WORK)/netlists/rake_partition.v
TOP_NETLIST = $(DFT_WORK)/netlists/rake_top.v

.PHONY: own-checks own-checks-rtl own-checks-netlist own-checks-bad
own-checks: own-checks-rtl own-checks-netlist
own-checks-rtl: dft-four-state dft-bist dft-bist-faulty
own-checks-netlist: dft-scan-partition dft-scan-top dft-four-state-netlist dft-bist-netlist \
                    dft-bist-netlist-faulty

# Netlists, written afresh for every run from the databases
.PHONY: FORCE
FORCE:

$(PARTITION_NETLIST): $(PARTITION_ODB) FORCE
	mkdir -p $(dir $@)
	ODB=$< NETLIST=$@ openroad -exit -no_init -threads 2 -log $@.log $(ROOT)/tools/odb_to_verilog.tcl

$(TOP_NETLIST): $(TOP_ODB) FORCE
	mkdir -p $(dir $@)
	ODB=$< NETLIST=$@ openroad -exit -no_init -threads 2 -log $@.log $(ROOT)/tools/odb_to_verilog.tcl

# Four-state run
.PHONY: dft-four-state dft-four-state-netlist
dft-four-state:
	$(ROOT)/tools/four_state_sim.sh -w $(DFT_WORK)/four_state/rtl

dft-four-state-netlist: $(TOP_NETLIST) $(PARTITION_NETLIST)
	$(ROOT)/tools/four_state_sim.sh -n $(TOP_NETLIST) -n $(PARTITION_NETLIST) -w $(DFT_WORK)/four_state/netlist

# Scan shift through every chain
.PHONY: dft-scan-partition dft-scan-top
dft-scan-partition: $(PARTITION_NETLIST)
	$(PYTHON) $(ROOT)/tools/scan_shift_sim.py --level rake_partition --netlist $(PARTITION_NETLIST) \
	  --report rake_partition=$(PARTITION_REPORTS)/scan_chains.rpt --work $(DFT_WORK)/scan/rake_partition

dft-scan-top: $(TOP_NETLIST) $(PARTITION_NETLIST)
	$(PYTHON) $(ROOT)/tools/scan_shift_sim.py --level rake_top --netlist $(TOP_NETLIST) \
	  --netlist $(PARTITION_NETLIST) --report rake_partition=$(PARTITION_REPORTS)/scan_chains.rpt \
	  --report rake_top=$(TOP_REPORTS)/scan_chains.rpt --work $(DFT_WORK)/scan/rake_top

# BIST through the TAP, clean and with a stuck bit in coefficient store 1 of partition 2
.PHONY: dft-bist dft-bist-faulty dft-bist-netlist dft-bist-netlist-faulty
dft-bist:
	$(ROOT)/tools/bist_tap_sim.sh -w $(DFT_WORK)/bist/rtl

dft-bist-faulty:
	$(ROOT)/tools/bist_tap_sim.sh -f 2,1 -w $(DFT_WORK)/bist/rtl_faulty

dft-bist-netlist: $(TOP_NETLIST) $(PARTITION_NETLIST)
	$(ROOT)/tools/bist_tap_sim.sh -n $(TOP_NETLIST) -n $(PARTITION_NETLIST) -w $(DFT_WORK)/bist/netlist

dft-bist-netlist-faulty: $(TOP_NETLIST) $(PARTITION_NETLIST)
	$(ROOT)/tools/bist_tap_sim.sh -n $(TOP_NETLIST) -n $(PARTITION_NETLIST) -f 2,1 \
	  -w $(DFT_WORK)/bist/netlist_faulty

# Bad inputs: each run must fail, so its exit status is inverted
CASES = $(ROOT)/tests/cases/dft

.PHONY: dft-bad-four-state dft-bad-bist dft-bad-scan
own-checks-bad: dft-bad-four-state dft-bad-bist dft-bad-scan

dft-bad-four-state:
	! $(ROOT)/tools/four_state_sim.sh -p $(CASES)/four_state_sym_valid_no_reset.patch -c 1 \
	  -w $(DFT_WORK)/bad/four_state

dft-bad-bist:
	! $(ROOT)/tools/bist_tap_sim.sh -f 2,1 -p $(CASES)/bist_collar_partial_compare.patch \
	  -w $(DFT_WORK)/bad/bist

dft-bad-scan: $(PARTITION_NETLIST)
	! $(PYTHON) $(ROOT)/tools/scan_shift_sim.py --level rake_partition --netlist $(PARTITION_NETLIST) \
	  --edit $(CASES)/scan_shift_sce_low.txt --work $(DFT_WORK)/bad/scan
