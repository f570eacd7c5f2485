# The project's own checks beside signoff: four-state run, scan shift and BIST through the TAP,
# flat timing, static IR in BIST and the floorplan and clock targets
#
# make -f flow/own_checks.mk own-checks               every check that its inputs allow
# make -f flow/own_checks.mk own-checks-bad           each check on its bad input, which it must reject
# make -f flow/own_checks.mk own-checks-layout        the layout checks on the final databases
# make -f flow/own_checks.mk own-checks-layout-bad    the layout checks on their bad inputs
# make -f flow/own_checks.mk check-*-dev              a layout check on the placed databases

OWN_CHECKS := $(abspath $(lastword $(MAKEFILE_LIST)))
ROOT := $(abspath $(dir $(OWN_CHECKS))/..)
PLATFORM ?= ihp-sg13g2
FLOW_VARIANT ?= base
PYTHON ?= python3
DFT_WORK ?= $(ROOT)/build/dft

PARTITION_RESULTS ?= $(ROOT)/build/rake_partition/results/$(PLATFORM)/rake_partition/$(FLOW_VARIANT)
PARTITION_REPORTS ?= $(ROOT)/build/rake_partition/reports/$(PLATFORM)/rake_partition/$(FLOW_VARIANT)
TOP_RESULTS ?= $(ROOT)/build/rake_top/results/$(PLATFORM)/rake_top/$(FLOW_VARIANT)
TOP_REPORTS ?= $(ROOT)/build/rake_top/reports/$(PLATFORM)/rake_top/$(FLOW_VARIANT)

# Databases whose netlists the checks read; the final ones by default
PARTITION_ODB ?= $(ROOT)/build/rake_partition/results/$(PLATFORM)/rake_partition/eco_ant/6_final.odb
TOP_ODB ?= $(ROOT)/build/rake_top/results/$(PLATFORM)/rake_top/eco2/6_final.odb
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

# Checks of the layout that sign-off leaves out: flat timing across the levels,
# static IR with every macro in BIST, and the floorplan and clock targets
CHECKS_WORK ?= $(ROOT)/build/checks
SIGNOFF_OUT ?= $(ROOT)/build/signoff
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/rake_top/layout/final.v
FLAT_PARTITION_NETLIST ?= $(SIGNOFF_OUT)/rake_partition/layout/final.v
# {corner} stands for slow_1p08V_125C or fast_1p32V_m40C
FLAT_TOP_SPEF ?= $(SIGNOFF_OUT)/rake_top/parasitics/{corner}.spef
FLAT_PARTITION_SPEF ?= $(SIGNOFF_OUT)/rake_partition/parasitics/{corner}.spef
FLAT_MODES ?= func,shift,capture,bist
PARTITION_LIB ?= $(ROOT)/build/rake_partition/abstract_routed/rake_partition_slow.lib
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

.PHONY: own-checks-layout check-flat-timing check-ir check-physical check-wide-metal check-antenna-strict
own-checks-layout: check-flat-timing check-ir check-physical check-wide-metal check-antenna-strict

# The top's worst path across a partition's edge in each mode and corner, as
# sign-off reads the top (partition views, sign-off's extraction), for the
# side-by-side table with flat timing in the run records. A report, no check.
PARTITION_VIEWS ?= $(dir $(PARTITION_LIB))
BOUNDARY_CORNER_slow = slow_1p08V_125C
BOUNDARY_CORNER_fast = fast_1p32V_m40C
.PHONY: report-boundary-paths
report-boundary-paths:
	@mkdir -p $(CHECKS_WORK)/boundary; status=0; \
	for mode in func shift capture bist; do for corner in slow fast; do \
	  full=$$(case $$corner in slow) echo $(BOUNDARY_CORNER_slow);; fast) echo $(BOUNDARY_CORNER_fast);; esac); \
	  checks=$$(test $$corner = slow && echo "setup hold" || echo hold); \
	  BOUNDARY_LIBS="$(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_$${full}.lib $(PARTITION_VIEWS)rake_partition_$${corner}.lib" \
	  BOUNDARY_ODB=$(SIGNOFF_OUT)/rake_top/layout/final.odb BOUNDARY_SPEF=$(SIGNOFF_OUT)/rake_top/parasitics/$${full}.spef \
	  BOUNDARY_SDC=$(ROOT)/flow/sdc/rake_top.$${mode}.sdc BOUNDARY_CHECKS="$$checks" \
	  openroad -exit -no_init -threads 2 $(ROOT)/flow/scripts/report_boundary_paths.tcl \
	    > $(CHECKS_WORK)/boundary/$${mode}_$${corner}.log 2>&1 || status=1; \
	  grep -q BOUNDARY_DONE $(CHECKS_WORK)/boundary/$${mode}_$${corner}.log || status=1; \
	  sed -n "s/^BOUNDARY \([a-z]*\) /$${mode} $${corner} \1 /p" $(CHECKS_WORK)/boundary/$${mode}_$${corner}.log; \
	done; done; exit $$status

check-flat-timing:
	$(PYTHON) $(ROOT)/tools/check_flat_timing.py --top-netlist $(FLAT_TOP_NETLIST) \
	  --partition-netlist $(FLAT_PARTITION_NETLIST) --top-spef '$(FLAT_TOP_SPEF)' \
	  --partition-spef '$(FLAT_PARTITION_SPEF)' --modes $(FLAT_MODES) $(FLAT_OPTIONS) \
	  --work $(CHECKS_WORK)/flat_timing

check-ir:
	$(PYTHON) $(ROOT)/tools/check_ir.py --partition-odb $(PARTITION_ODB) --top-odb $(TOP_ODB) \
	  $(IR_OPTIONS) --work $(CHECKS_WORK)/ir

# TopMetal1 and TopMetal2 of the top's whole-chip GDS against the kit's width
# without slits, ahead of sign-off's DRC, which needs the machine alone
TOP_GDS ?= $(patsubst %.odb,%.gds,$(TOP_ODB))
WIDE_METAL_PYTHON ?= $(or $(PYTHON_EXE),python3)
check-wide-metal:
	@mkdir -p $(CHECKS_WORK); status=0; \
	$(WIDE_METAL_PYTHON) $(ROOT)/tools/check_wide_metal.py $(TOP_GDS) --layer 134/0 --slit 134/24 \
	  --report $(CHECKS_WORK)/wide_metal_TopMetal2.rpt || status=1; \
	$(WIDE_METAL_PYTHON) $(ROOT)/tools/check_wide_metal.py $(TOP_GDS) --layer 126/0 --slit 126/24 \
	  --report $(CHECKS_WORK)/wide_metal_TopMetal1.rpt || status=1; \
	exit $$status

# The kit's antenna deck in its strict form on each level's GDS, macros and
# partitions included (tools/check_antenna_strict.py). Each level's run takes
# about half an hour or more at four threads.
PARTITION_GDS ?= $(patsubst %.odb,%.gds,$(PARTITION_ODB))
ANTENNA_THREADS ?= 4
ANTENNA_WORK = $(CHECKS_WORK)/antenna
.PHONY: check-antenna-strict check-antenna-strict-partition check-antenna-strict-top check-antenna-strict-bad
check-antenna-strict: check-antenna-strict-partition check-antenna-strict-top

check-antenna-strict-partition:
	mkdir -p $(ANTENNA_WORK)
	$(WIDE_METAL_PYTHON) $(ROOT)/tools/check_antenna_strict.py --gds $(PARTITION_GDS) --top rake_partition \
	  --threads $(ANTENNA_THREADS) --locate $(PARTITION_ODB) --work $(ANTENNA_WORK)/rake_partition \
	  --report $(ANTENNA_WORK)/rake_partition.rpt

check-antenna-strict-top:
	mkdir -p $(ANTENNA_WORK)
	$(WIDE_METAL_PYTHON) $(ROOT)/tools/check_antenna_strict.py --gds $(TOP_GDS) --top rake_top \
	  --threads $(ANTENNA_THREADS) --locate $(TOP_ODB) --block $(PARTITION_ODB) --work $(ANTENNA_WORK)/rake_top \
	  --report $(ANTENNA_WORK)/rake_top.rpt

# An inverter with 300 um of Metal1 on its input must fail, and the same with a diode on the wire pass
check-antenna-strict-bad:
	mkdir -p $(DEV_WORK)/bad/antenna
	$(WIDE_METAL_PYTHON) $(ROOT)/tools/check_antenna_strict.py --bad-case $(DEV_WORK)/bad/antenna

# Both levels are checked, and the target fails if either does. Each reads
# sign-off's slow-corner extraction of its level: on the placement estimate
# the top's clk_core mean read 2.563 ns, against 1.636 ns at sign-off.
PHYS_SPEF_CORNER ?= slow_1p08V_125C
check-physical:
	@mkdir -p $(CHECKS_WORK); status=0; \
	PHYS_LEVEL=rake_partition PHYS_ODB=$(PARTITION_ODB) \
	  PHYS_SPEF=$(SIGNOFF_OUT)/rake_partition/parasitics/$(PHYS_SPEF_CORNER).spef openroad -exit -no_init -threads 2 \
	  $(ROOT)/flow/scripts/check_physical.tcl > $(CHECKS_WORK)/physical_partition.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)' $(CHECKS_WORK)/physical_partition.log; \
	PHYS_LEVEL=rake_top PHYS_ODB=$(TOP_ODB) PHYS_PARTITION_LIB=$(PARTITION_LIB) \
	  PHYS_SPEF=$(SIGNOFF_OUT)/rake_top/parasitics/$(PHYS_SPEF_CORNER).spef openroad -exit -no_init \
	  -threads 2 $(ROOT)/flow/scripts/check_physical.tcl > $(CHECKS_WORK)/physical_top.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)' $(CHECKS_WORK)/physical_top.log; \
	exit $$status

# Development runs on the placed databases: netlists and placement-estimated
# SPEF are written from them, and clocks are ideal, so no run here can pass
DEV_WORK ?= $(ROOT)/build/checks_dev
DEV_PARTITION_ODB ?= $(ROOT)/build/backend_p/seed/3_place.odb
DEV_PARTITION_LIB ?= $(ROOT)/build/backend_p/seed/rake_partition_slow.lib
DEV_TOP_ODB ?= $(DEV_WORK)/top_seed/3_place.odb
DEV_VIEWS = $(DEV_WORK)/views

.PHONY: check-flat-timing-dev check-ir-dev check-physical-dev dev-views
dev-views:
	mkdir -p $(DEV_VIEWS)
	VIEW_ODB=$(DEV_PARTITION_ODB) VIEW_NETLIST=$(DEV_VIEWS)/rake_partition.v \
	  VIEW_SPEF=$(DEV_VIEWS)/rake_partition.spef openroad -exit -no_init -threads 2 \
	  -log $(DEV_VIEWS)/rake_partition.log $(ROOT)/flow/scripts/check_flat_views.tcl
	VIEW_ODB=$(DEV_TOP_ODB) VIEW_BLOCK_LIB=$(DEV_PARTITION_LIB) VIEW_NETLIST=$(DEV_VIEWS)/rake_top.v \
	  VIEW_SPEF=$(DEV_VIEWS)/rake_top.spef openroad -exit -no_init -threads 2 \
	  -log $(DEV_VIEWS)/rake_top.log $(ROOT)/flow/scripts/check_flat_views.tcl

check-flat-timing-dev: dev-views
	$(MAKE) -f $(OWN_CHECKS) check-flat-timing CHECKS_WORK=$(DEV_WORK) \
	  FLAT_TOP_NETLIST=$(DEV_VIEWS)/rake_top.v FLAT_PARTITION_NETLIST=$(DEV_VIEWS)/rake_partition.v \
	  FLAT_TOP_SPEF=$(DEV_VIEWS)/rake_top.spef FLAT_PARTITION_SPEF=$(DEV_VIEWS)/rake_partition.spef \
	  FLAT_OPTIONS="--clocks ideal --development"

check-ir-dev:
	$(MAKE) -f $(OWN_CHECKS) check-ir CHECKS_WORK=$(DEV_WORK) \
	  PARTITION_ODB=$(DEV_PARTITION_ODB) TOP_ODB=$(DEV_TOP_ODB)

check-physical-dev:
	$(MAKE) -f $(OWN_CHECKS) check-physical CHECKS_WORK=$(DEV_WORK) PARTITION_ODB=$(DEV_PARTITION_ODB) \
	  TOP_ODB=$(DEV_TOP_ODB) PARTITION_LIB=$(DEV_PARTITION_LIB)

# Bad inputs, each of which must fail for the reason named in its grep
.PHONY: own-checks-layout-bad check-flat-timing-bad check-ir-bad check-physical-bad
own-checks-layout-bad: check-flat-timing-bad check-flat-timing-bad-budget check-flat-timing-bad-bist check-ir-bad \
  check-physical-bad check-wide-metal-bad check-antenna-strict-bad

# Straps of 28, 30 and 40 um: only the 40 um one may be reported
.PHONY: check-wide-metal-bad
check-wide-metal-bad:
	mkdir -p $(DEV_WORK)/bad/wide_metal
	$(WIDE_METAL_PYTHON) $(ROOT)/tools/check_wide_metal.py --bad-case $(DEV_WORK)/bad/wide_metal

# The partition's SPEF loses its second half of nets, and an SDC of a mode
# that does not exist is asked for
check-flat-timing-bad: dev-views
	mkdir -p $(DEV_WORK)/bad
	total=$$(grep -c '^\*D_NET' $(DEV_VIEWS)/rake_partition.spef); \
	awk -v keep=$$((total / 2)) '/^\*D_NET/ { nets++ } nets <= keep { print }' \
	  $(DEV_VIEWS)/rake_partition.spef > $(DEV_WORK)/bad/rake_partition_half.spef
	! $(PYTHON) $(ROOT)/tools/check_flat_timing.py --top-netlist $(DEV_VIEWS)/rake_top.v \
	  --partition-netlist $(DEV_VIEWS)/rake_partition.v --top-spef $(DEV_VIEWS)/rake_top.spef \
	  --partition-spef $(DEV_WORK)/bad/rake_partition_half.spef --clocks ideal --modes func --corners slow \
	  --work $(DEV_WORK)/bad/flat_timing_spef > $(DEV_WORK)/bad/flat_timing_spef.log
	grep -E '^FAIL flat_timing: .*drivers without parasitics' $(DEV_WORK)/bad/flat_timing_spef.log
	! $(PYTHON) $(ROOT)/tools/check_flat_timing.py --top-netlist $(DEV_VIEWS)/rake_top.v \
	  --partition-netlist $(DEV_VIEWS)/rake_partition.v --top-spef $(DEV_VIEWS)/rake_top.spef \
	  --partition-spef $(DEV_VIEWS)/rake_partition.spef --modes scan --corners slow \
	  --work $(DEV_WORK)/bad/flat_timing_mode > $(DEV_WORK)/bad/flat_timing_mode.log
	grep -E '^FAIL flat_timing: .*rake_top.scan.sdc not found' $(DEV_WORK)/bad/flat_timing_mode.log

# The same on the final netlists and sign-off's extraction: half of the
# partition's slow-corner SPEF is dropped, and the loaded drivers left without
# parasitics must fail the check
.PHONY: check-flat-timing-bad-final
# Port budgets that never pass through sign-off's helper: the check must stop
# rather than time the top's ports against a mean it did not narrow
check-flat-timing-bad-budget:
	mkdir -p $(CHECKS_WORK)/bad
	! $(PYTHON) $(ROOT)/tools/check_flat_timing.py --top-netlist $(FLAT_TOP_NETLIST) \
	  --partition-netlist $(FLAT_PARTITION_NETLIST) --top-spef '$(FLAT_TOP_SPEF)' \
	  --partition-spef '$(FLAT_PARTITION_SPEF)' --sdc-dir $(ROOT)/tests/cases/flat_budget \
	  --modes func --corners slow --work $(CHECKS_WORK)/bad/flat_timing_budget > $(CHECKS_WORK)/bad/flat_timing_budget.log
	grep -E '^FAIL flat_timing: .*not narrowed' $(CHECKS_WORK)/bad/flat_timing_budget.log

# The bist mode with the BIST synchronizer's output held at 1, which leaves the
# rise of bist_mode untimed: the check must refuse it
.PHONY: check-flat-timing-bad-bist
check-flat-timing-bad-bist:
	mkdir -p $(CHECKS_WORK)/bad
	! $(PYTHON) $(ROOT)/tools/check_flat_timing.py --top-netlist $(FLAT_TOP_NETLIST) \
	  --partition-netlist $(FLAT_PARTITION_NETLIST) --top-spef '$(FLAT_TOP_SPEF)' \
	  --partition-spef '$(FLAT_PARTITION_SPEF)' --sdc-dir $(ROOT)/tests/cases/flat_bist \
	  --modes bist --corners slow --work $(CHECKS_WORK)/bad/flat_timing_bist > $(CHECKS_WORK)/bad/flat_timing_bist.log
	grep -E '^FAIL flat_timing: .*no setup path from the BIST synchronizer' $(CHECKS_WORK)/bad/flat_timing_bist.log

check-flat-timing-bad-final:
	mkdir -p $(CHECKS_WORK)/bad
	spef=$(subst {corner},slow_1p08V_125C,$(FLAT_PARTITION_SPEF)); \
	total=$$(grep -c '^\*D_NET' $$spef); \
	awk -v keep=$$((total / 2)) '/^\*D_NET/ { nets++ } nets <= keep { print }' \
	  $$spef > $(CHECKS_WORK)/bad/slow_1p08V_125C.spef
	! $(PYTHON) $(ROOT)/tools/check_flat_timing.py --top-netlist $(FLAT_TOP_NETLIST) \
	  --partition-netlist $(FLAT_PARTITION_NETLIST) --top-spef '$(FLAT_TOP_SPEF)' \
	  --partition-spef '$(CHECKS_WORK)/bad/{corner}.spef' --modes func --corners slow \
	  --work $(CHECKS_WORK)/bad/flat_timing_spef > $(CHECKS_WORK)/bad/flat_timing_spef.log
	grep -E '^FAIL flat_timing: .*drivers without parasitics' $(CHECKS_WORK)/bad/flat_timing_spef.log

# The partition fed at one point of each rail in place of the trunks' via arrays
check-ir-bad:
	mkdir -p $(DEV_WORK)/bad/ir_feeds
	cp $(ROOT)/tests/cases/check_ir_bad_one_feed.VDD.loc $(DEV_WORK)/bad/ir_feeds/u_partition_0.VDD.loc
	cp $(ROOT)/tests/cases/check_ir_bad_one_feed.VSS.loc $(DEV_WORK)/bad/ir_feeds/u_partition_0.VSS.loc
	! $(PYTHON) $(ROOT)/tools/check_ir.py --partition-odb $(DEV_PARTITION_ODB) --feeds $(DEV_WORK)/bad/ir_feeds \
	  --instances u_partition_0 --partition-only --work $(DEV_WORK)/bad/ir > $(DEV_WORK)/bad/ir.log
	grep -E '^FAIL ir_bist: .*rake_partition fed as u_partition_0 VDD [0-9.]+ mV over' $(DEV_WORK)/bad/ir.log

# The eastern partitions moved 20 um east, and a specification without the channel figure
check-physical-bad:
	mkdir -p $(DEV_WORK)/bad/doc
	! PHYS_LEVEL=rake_top PHYS_ODB=$(DEV_TOP_ODB) PHYS_EDIT=$(ROOT)/tests/cases/check_physical_bad_channel.tcl \
	  openroad -exit -no_init -threads 2 $(ROOT)/flow/scripts/check_physical.tcl > $(DEV_WORK)/bad/physical_channel.log
	grep -E '^FAIL +channels .*u_partition_0-u_partition_1 59.84' $(DEV_WORK)/bad/physical_channel.log
	cp $(ROOT)/doc/constraints.rst $(DEV_WORK)/bad/doc/
	sed 's/µm channel/µm gap/' $(ROOT)/doc/specification.rst > $(DEV_WORK)/bad/doc/specification.rst
	! PHYS_LEVEL=rake_top PHYS_ODB=$(DEV_TOP_ODB) PHYS_DOC_DIR=$(DEV_WORK)/bad/doc \
	  openroad -exit -no_init -threads 2 $(ROOT)/flow/scripts/check_physical.tcl > $(DEV_WORK)/bad/physical_doc.log
	grep -E '^FAIL +figure channel' $(DEV_WORK)/bad/physical_doc.log
	! PHYS_LEVEL=rake_partition PHYS_ODB=$(PARTITION_ODB) PHYS_EDIT=$(ROOT)/tests/cases/check_physical_bad_tree.tcl \
	  openroad -exit -no_init -threads 2 $(ROOT)/flow/scripts/check_physical.tcl > $(DEV_WORK)/bad/physical_tree.log
	grep -E '^FAIL +clock_tree ' $(DEV_WORK)/bad/physical_tree.log
