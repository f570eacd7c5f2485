# Puts one register's clock pin behind twenty sg13g2_buf_1, well over a nanosecond later than its neighbours
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_1]
foreach inst [$block getInsts] {
  if { [string match *_DFF_* [$inst getName]] && [$inst findITerm CLK] ne "NULL" } {
    set flop $inst
    break
  }
}
set clock [$flop findITerm CLK]
set net [$clock getNet]
lassign [$flop getLocation] x y
for {set stage 0} {$stage < 20} {incr stage} {
  set buffer [odb::dbInst_create $block $master bad_tree_delay_$stage]
  set output [odb::dbNet_create $block bad_tree_net_$stage]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net $output
}
$clock disconnect
$clock connect $net
