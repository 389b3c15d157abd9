# late register: one scan flop of clk gets twenty more buffers between its tree leaf and its clock pin
read_db $::env(SKEW_GOOD_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster BUFx2_ASAP7_75t_L]

set flop ""
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set pin [$flop findITerm CLK]
set net [$pin getNet]
$pin disconnect
set location [$flop getLocation]
for {set k 0} {$k < 20} {incr k} {
  set buffer [odb::dbInst_create $block $master late_clock_buffer_$k]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$k]
  [$buffer findITerm Y] connect $net
}
$pin connect $net
write_db $::env(SKEW_BAD_DB)
