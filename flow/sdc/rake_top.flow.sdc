# rake_top, constraints of the implementation flow

# The functional mode with the scan enable and test_mode left free, so that
# placement buffers the scan enable like any other net and hold repair sees
# the shift paths. Sign-off's own modes hold both by case analysis. The scan
# enable is timed from the clock edge itself, so that repair builds its tree
# across the die within one functional period. At the chain ports' 45% it
# failed by up to 2.86 ns at placement, in a cycle that only shift mode, at
# 40 ns, ever uses. The BIST synchronizer's output is left free as in the bist
# mode, so that the rise of bist_mode is timed into its loads.
source [file join [file dirname [info script]] rake_top.func.sdc]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins {u_tap.test_mode$*/Q}]
unset_case_analysis [get_pins {u_tap.u_bist_sync.sync_out$*/Q}]
set_input_delay {*}$scan_outside -max 0.0 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0.0 [get_ports scan_en]

# The symbol slice's ready input
# In the modes the input has 65% of the period outside and no minimum, and the
# slice's registers are clocked ahead of the tree's mean to keep the outputs in
# their window, so hold repair pads the input by about 1.4 ns at the slow
# corner after the tree. Placement, with ideal clocks, sees neither, and in the
# first routed top it spread the ready cone 800 um west of the slice and back
# (sym_ready to sym_valid -1.35 ns). Placement is given that padding here; the
# tree stage's repair reads the mode's own budget again.
set_input_delay -clock clk_core -max [expr {0.65 * $core_period + 1.4}] [get_ports sym_ready]
