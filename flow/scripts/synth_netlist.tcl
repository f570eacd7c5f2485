# Synthesis for area at both levels, run by ORFS as SYNTH_SCRIPT
#
# Sizing and buffering are left to repair_design and repair_timing, which
# see placement and wire loads.

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse and generic synthesis
# Carry chains take Kogge-Stone lookahead. Yosys's default Brent-Kung chains,
# once ABC has mapped them for area, left 32-bit sums about 30 gates deep.
synth -flatten -booth -nofsm -top $::env(DESIGN_NAME) -run begin:fine
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -flatten -booth -nofsm -top $::env(DESIGN_NAME) -run fine:
chformal -remove
delete t:\$print

# Latches
techmap -map $::env(LATCH_MAP_FILE)

# Flip-flops
# Each flop takes the name of the register it holds, so that equivalence
# can pair it with the RTL.
splitnets
yosys rename -wire t:*DFF*
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic
# Yosys's own ABC script maps with &nf, for area. Without -D and -constr it
# adds no buffering or sizing.
abc {*}$lib_args {*}$lib_dont_use_args
splitnets
opt_clean -purge

# Constants
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
