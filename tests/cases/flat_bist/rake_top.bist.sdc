# Bad input of the flat timing check: the bist mode with the BIST synchronizer's
# output held at 1, so the rise of bist_mode is timed nowhere and the check must
# refuse the run
source [file join [file dirname [info script]] .. .. .. flow sdc rake_top.func.sdc]
set_case_analysis 1 [get_pins {u_tap.u_bist_sync.sync_out$*/Q}]
