# Bad case for flow/scripts/check_floorplan.tcl, applied to the placed
# partition before the checks. It turns a sample ring by 90 degrees, moves a
# register into the branch ring's keep-out, splits the A_CLK and A_BIST_CLK
# of one macro and cuts the first scan chain. The check must report macro,
# keep-out, clock-pair and chain failures and exit 1.

set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_1P_256x64_* [[$inst getMaster] getName]] } {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    set ring $inst
    break
  }
}

foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_2P_512x32_* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    set keepout_y [expr { [$box yMin] - 2000 }]
    set keepout_x [expr { [$box xMin] + 100000 }]
  }
}
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    $inst setLocation $keepout_x $keepout_y
    break
  }
}

set bist_clock [$ring findITerm A_BIST_CLK]
$bist_clock disconnect
$bist_clock connect [odb::dbNet_create $block bad_case_bist_clock]

set scan_in [[$block findBTerm {scan_in[0]}] getNet]
foreach iterm [$scan_in getITerms] {
  if { [$iterm isInputSignal] } {
    $iterm disconnect
  }
}
