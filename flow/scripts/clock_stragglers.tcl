set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {round($::env(CTS_CLUSTER_DIAMETER) * $dbu)}]
source $::env(FLOW_DIR)/scripts/clock_tree_nets.tcl

# registers on inner tree nets
# The tree builder can hang a register straight on an inner net beside the leaf buffers that the net
# drives. Trial 18's tree had lane 0's recv_reg_data[15] on a level-3 net 75 um from its driver
# (75.1 ps at TT, placement estimate), and trial 18c's lane 3 kept_reg_data[156] 117 um away
# (107.0 ps). A register on an inner net farther than half the cluster diameter from the net's driver
# is fed through buffers of its own, one beside it and the others at most 80 um apart on the way.
set straggler_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set straggler_limit [expr {$span_limit / 2}]
set straggler_spacing [expr {80.0 * $dbu}]
set ::ixia_stragglers 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match clknet_* $name] || [string match clknet_leaf_* $name]} continue
  lassign [::ixia_net_ends $net] driver sinks
  if {![::ixia_tree_buffer $driver]} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  foreach sink $sinks {
    lassign $sink iterm sink_x sink_y
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
    set distance [expr {abs($sink_x - $driver_x) + abs($sink_y - $driver_y)}]
    if {$distance <= $straggler_limit} continue
    set count [expr {int(ceil($distance / $straggler_spacing))}]
    $iterm disconnect
    set upstream $net
    for {set k 1} {$k <= $count} {incr k} {
      set fraction [expr {double($k) / $count}]
      set buffer [odb::dbInst_create $block $straggler_master clock_straggler_${::ixia_stragglers}_$k]
      $buffer setLocation [expr {int($driver_x + ($sink_x - $driver_x) * $fraction)}] \
        [expr {int($driver_y + ($sink_y - $driver_y) * $fraction)}]
      $buffer setPlacementStatus PLACED
      set buffered [odb::dbNet_create $block clock_straggler_net_${::ixia_stragglers}_$k]
      $buffered setSigType CLOCK
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm Y] connect $buffered
      set upstream $buffered
    }
    $iterm connect $upstream
    puts [format "leaf_split: %s on %s, %.1f um from its driver, fed through %d buffers" \
      [$inst getName] $name [expr {$distance / $dbu}] $count]
    incr ::ixia_stragglers
  }
}
puts "leaf_split: $::ixia_stragglers registers on inner tree nets given buffers of their own"
