set block [ord::get_db_block]

# bank clock groups
set groups [dict create]
foreach entry $::ixia_bank_gates {
  set gate_name [lindex $entry 0]
  if {[regexp {^(.*)/u_bank_[^/]*/u_clock_gate} $gate_name -> owner]} {
    dict lappend groups $owner $gate_name
  } else {
    error "post_cts: bank gate $gate_name belongs to no lane and not to the repacker"
  }
}

# register arrival at the fast corner
# The bank inputs' hold binds at the fast corner, so the advance is set there, from the early arrivals.
# A lane's registers sit behind the lane's own clock gate and reach the clock after the block's mean, so
# each group's advance counts from the registers of its own lane, or of the repacker.
# The taps load the tree, so the means are taken again after each pass.
proc ::ixia_register_mean {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_min_rise]
    if {![string is double -strict $arrival]} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} { error "post_cts: no clock arrival at [llength $pins] registers" }
  return [expr {$sum / $count}]
}

proc ::ixia_register_means {} {
  set means [dict create]
  dict for {owner pins} $::ixia_register_pins {
    dict set means $owner [::ixia_register_mean $pins]
  }
  return $means
}

set register_pins {}
set ::ixia_register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock]} continue
  lappend register_pins $pin
  dict for {owner gate_names} $groups {
    if {[string first "$owner/" [$inst getName]] == 0} { dict lappend ::ixia_register_pins $owner $pin }
  }
}
puts [format "post_cts: mean register arrival %.1f ps" [::ixia_register_mean $register_pins]]
dict for {owner gate_names} $groups {
  if {![dict exists $::ixia_register_pins $owner]} { error "post_cts: no register on clk in $owner" }
}
set register_means [::ixia_register_means]
dict for {owner mean} $register_means {
  set count [llength [dict get $::ixia_register_pins $owner]]
  puts [format "post_cts: %d registers of %s, mean arrival %.1f ps" $count $owner $mean]
}

# tree buffers ahead of the gates
set tree_pins {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend next [$output getNet]
      set arrival [get_property [get_pins "[$inst getName]/[[$output getMTerm] getName]"] arrival_min_rise]
      lappend tree_pins [list $output $arrival {*}[$inst getLocation]]
    }
  }
  set nets $next
}
puts "post_cts: [llength $tree_pins] buffers on the clk tree"

# bank clock drivers
# The banks of each lane, and those of the repacker, share one driver placed among their gates. The
# driver hangs on a copy of its tap buffer, placed beside the tap with its input on the tap's input net.
# Hung on the tap's own output, the long wire to the driver loaded a trunk net and slowed every
# register below it (lane 0's added 248 um to the root net in trial 14).
set bank_advance 65.0
set bank_advance_floor 45.0
set bank_advance_max 130.0
set ::ixia_advance_window [list $bank_advance_floor $bank_advance $bank_advance_max]
set driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc ::ixia_bank_arrival {gate_name} {
  set gate [[ord::get_db_block] findInst $gate_name]
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      return [get_property [get_pins "[$inst getName]/[[$load getMTerm] getName]"] arrival_min_rise]
    }
  }
  error "post_cts: $gate_name drives no bank"
}

# The copy drives its group's driver through repeaters spaced at most ixia_repeat_spacing apart, so
# that a tap far from its banks does not feed the driver through one long wire. Trial 16's lane 0 copy
# reached its driver over 250 um of unbuffered wire, and the driver's input slew was 252.8 ps. The
# repeaters are laid again each time the copy moves, so the tap search times them too.
set ::ixia_repeat_spacing 80.0
set ::ixia_repeaters [dict create]

proc ::ixia_copy_tap {copy output driver} {
  set block [ord::get_db_block]
  set tap [$output getInst]
  if {[[$copy getMaster] getName] ne [[$tap getMaster] getName]} { $copy swapMaster [$tap getMaster] }
  set input [$copy findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect [[$tap findITerm A] getNet]
  lassign [$tap getLocation] x y
  set x [expr {$x + [[$tap getMaster] getWidth]}]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED

  # repeaters from the copy to the driver
  set copy_name [$copy getName]
  set tapped [[$copy findITerm Y] getNet]
  set driver_input [$driver findITerm A]
  $driver_input disconnect
  if {[dict exists $::ixia_repeaters $copy_name]} {
    foreach repeater [dict get $::ixia_repeaters $copy_name] {
      set net [[$repeater findITerm Y] getNet]
      odb::dbInst_destroy $repeater
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
  }
  lassign [$driver getLocation] driver_x driver_y
  set dbu [$block getDbUnitsPerMicron]
  set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
  set count [expr {int($distance / $::ixia_repeat_spacing)}]
  set repeaters {}
  set upstream $tapped
  for {set k 1} {$k <= $count} {incr k} {
    set fraction [expr {double($k) / ($count + 1)}]
    set repeater [odb::dbInst_create $block [$driver getMaster] ${copy_name}_repeat_$k]
    $repeater setLocation [expr {int($x + ($driver_x - $x) * $fraction)}] [expr {int($y + ($driver_y - $y) * $fraction)}]
    $repeater setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${copy_name}_repeated_$k]
    $net setSigType CLOCK
    [$repeater findITerm A] connect $upstream
    [$repeater findITerm Y] connect $net
    set upstream $net
    lappend repeaters $repeater
  }
  $driver_input connect $upstream
  dict set ::ixia_repeaters $copy_name $repeaters
}

set index 0
set latest [dict create]
dict for {owner gate_names} $groups {
  set sum_x 0
  set sum_y 0
  foreach gate_name $gate_names {
    lassign [[$block findInst $gate_name] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set driver [odb::dbInst_create $block $driver_master bank_clock_driver_$index]
  $driver setLocation [expr {$sum_x / [llength $gate_names]}] [expr {$sum_y / [llength $gate_names]}]
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block bank_clock_$index]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach gate_name $gate_names {
    [[$block findInst $gate_name] findITerm CLK] connect $net
  }
  set copy [odb::dbInst_create $block $driver_master bank_clock_tap_$index]
  set net [odb::dbNet_create $block bank_clock_tapped_$index]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  [$driver findITerm A] connect $net
  dict set drivers $owner $driver
  dict set copies $owner $copy
  dict set latest $owner [expr {[dict get $register_means $owner] - $bank_advance - 40.0}]
  incr index
}

# candidate taps
# Each group tries the nearest early buffers in turn, all groups at once. The bank gates' enables and
# the banks' inputs lose in setup what they gain in hold, so a tap with the advance between the target
# and its ceiling wins, the smallest first. Below the target the largest advance wins while it keeps the
# fast-corner floor, then a tap past the ceiling, the smallest first, since delay stages can bring an
# early tap back into the window and nothing can bring a late one. A copy adds one input pin to the
# tap's input net and nothing to the tap, so two groups may copy the same buffer.
set trials 12
dict for {owner gate_names} $groups {
  lassign [[dict get $drivers $owner] getLocation] driver_x driver_y
  set near {}
  foreach candidate $tree_pins {
    lassign $candidate output arrival x y
    if {$arrival > [dict get $latest $owner]} continue
    lappend near [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $output]
  }
  if {[llength $near] == 0} { error "post_cts: no tree buffer early enough for the banks of $owner" }
  dict set candidates $owner [lmap item [lrange [lsort -real -index 0 $near] 0 [expr {$trials - 1}]] {lindex $item 1}]
  dict set chosen $owner ""
  dict set chosen_advance $owner -1e9
  dict set tried $owner {}
}

proc ::ixia_advance_rank {advance} {
  lassign $::ixia_advance_window floor target ceiling
  if {$advance >= $target && $advance <= $ceiling} { return [list 3 [expr {-$advance}]] }
  if {$advance >= $floor && $advance < $target} { return [list 2 $advance] }
  if {$advance > $ceiling} { return [list 1 [expr {-$advance}]] }
  return [list 0 $advance]
}

proc ::ixia_advance_better {advance best} {
  lassign [::ixia_advance_rank $advance] class score
  lassign [::ixia_advance_rank $best] best_class best_score
  return [expr {$class > $best_class || ($class == $best_class && $score > $best_score)}]
}

proc ::ixia_group_advance {gate_names register_mean} {
  set advance 1e9
  foreach gate_name $gate_names {
    set advance [expr {min($advance, $register_mean - [::ixia_bank_arrival $gate_name])}]
  }
  return $advance
}

for {set trial 0} {$trial < $trials} {incr trial} {
  set trying [dict create]
  dict for {owner gate_names} $groups {
    set output [lindex [dict get $candidates $owner] $trial]
    if {$output eq ""} continue
    ::ixia_copy_tap [dict get $copies $owner] $output [dict get $drivers $owner]
    dict set trying $owner $output
  }
  if {[dict size $trying] == 0} break
  estimate_parasitics -placement
  set register_means [::ixia_register_means]
  dict for {owner output} $trying {
    set advance [::ixia_group_advance [dict get $groups $owner] [dict get $register_means $owner]]
    dict lappend tried $owner [format "%s %.1f" [[$output getInst] getName] $advance]
    if {[::ixia_advance_better $advance [dict get $chosen_advance $owner]]} {
      dict set chosen $owner $output
      dict set chosen_advance $owner $advance
    }
  }
}

dict for {owner gate_names} $groups {
  puts "post_cts: banks of $owner tried [join [dict get $tried $owner] {, }]"
  ::ixia_copy_tap [dict get $copies $owner] [dict get $chosen $owner] [dict get $drivers $owner]
  puts [format "post_cts: banks of %s fed through %d repeaters" $owner \
    [llength [dict get $::ixia_repeaters [[dict get $copies $owner] getName]]]]
}

# delay padding per subtree
# The tree builder leaves the clk registers about 90 ps apart at the slow corner, most of it between
# subtrees rather than inside the leaf clusters. Delay cells go ahead of each early subtree, top down, so
# that its registers come within the aim of the latest register without passing it. The padding runs
# on the tapped tree, because the tap copies load the trunk nets, and it never delays a subtree that
# holds a tap copy, so the banks keep their clock while their registers can only move later.
set pad_aim 15.0
set pad_smallest 42.0
set pad_delays {HB4xp67_ASAP7_75t_L 84.0 HB3xp67_ASAP7_75t_L 70.0 HB2xp67_ASAP7_75t_L 56.0 HB1xp67_ASAP7_75t_L 44.0}
set pad_passes 1
set block [ord::get_db_block]
set ::ixia_tap_copies [lmap copy [dict values $copies] {$copy getName}]

proc ::ixia_register_arrivals {} {
  set ::ixia_arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    dict set ::ixia_arrivals $iterm [get_property $pin arrival_max_rise]
  }
  set ::ixia_spans [dict create]
}

proc ::ixia_tree_children {net} {
  set children {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      if {[[$load getMTerm] getName] ne "CLK"} continue
    } elseif {![regexp {^(BUF|HB|INV)} $master_name]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lappend children [list $load [$output getNet]]
  }
  return $children
}

# earliest and latest register below a net, and whether a tap copy hangs there
proc ::ixia_subtree_span {net} {
  if {[dict exists $::ixia_spans $net]} { return [dict get $::ixia_spans $net] }
  set early 1e9
  set late -1e9
  set holds_copy 0
  foreach load [$net getITerms] {
    if {[dict exists $::ixia_arrivals $load]} {
      set arrival [dict get $::ixia_arrivals $load]
      set early [expr {min($early, $arrival)}]
      set late [expr {max($late, $arrival)}]
    }
    if {[$load isInputSignal] && [[$load getInst] getName] in $::ixia_tap_copies} { set holds_copy 1 }
  }
  foreach child [::ixia_tree_children $net] {
    lassign [::ixia_subtree_span [lindex $child 1]] child_early child_late child_copy
    set early [expr {min($early, $child_early)}]
    set late [expr {max($late, $child_late)}]
    set holds_copy [expr {$holds_copy || $child_copy}]
  }
  dict set ::ixia_spans $net [list $early $late $holds_copy]
  return [list $early $late $holds_copy]
}

set root_net [[$block findBTerm clk] getNet]
set pad_cells 0
set pad_area 0
for {set pass 0} {$pass < $pad_passes} {incr pass} {
  ::ixia_register_arrivals
  set late [lindex [::ixia_subtree_span $root_net] 1]
  set floor [expr {$late - $pad_aim}]
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    ::ixia_register_arrivals
    set next {}
    set padded 0
    foreach net $nets {
      foreach child [::ixia_tree_children $net] {
        lassign $child input output_net
        lappend next $output_net
        lassign [::ixia_subtree_span $output_net] child_early child_late holds_copy
        if {$child_late < 0 || $holds_copy} continue
        set remaining [expr {min($late - 3.0 - $child_late, $floor - $child_early)}]
        if {$remaining < $pad_smallest} continue
        set upstream [$input getNet]
        set location [[$input getInst] getLocation]
        foreach {master_name delay} $pad_delays {
          while {$remaining >= $delay - 2.0} {
            set master [[ord::get_db] findMaster $master_name]
            set cell [odb::dbInst_create $block $master clock_pad_$pad_cells]
            $cell setLocation {*}$location
            $cell setPlacementStatus PLACED
            set net_out [odb::dbNet_create $block clock_pad_net_$pad_cells]
            $net_out setSigType CLOCK
            [$cell findITerm A] connect $upstream
            [$cell findITerm Y] connect $net_out
            set upstream $net_out
            set remaining [expr {$remaining - $delay}]
            incr pad_cells
            incr pad_area [expr {[$master getWidth] * [$master getHeight]}]
            incr padded
          }
        }
        $input disconnect
        $input connect $upstream
      }
    }
    if {$padded > 0} { estimate_parasitics -placement }
    set nets $next
  }
  ::ixia_register_arrivals
  lassign [::ixia_subtree_span $root_net] early last
  puts [format "post_cts: padding pass %d, %d delay cells, clk registers %.1f to %.1f ps at the slow corner" \
    $pass $pad_cells $early $last]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "post_cts: %d padding delay cells, %.1f um2" $pad_cells [expr {double($pad_area) / $dbu / $dbu}]]

# delay stages
# The padding moves registers later and never a bank clock, so it can take a group past the ceiling.
# A group left past the ceiling gets delay cells between its tap's copy and its driver, one at a time,
# until its advance is back under the ceiling. Past it, the enables of the bank gates fail setup at the
# slow corner by more than repair recovers.
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set delay_stages_max 6
set stage_index 0
estimate_parasitics -placement
set register_means [::ixia_register_means]
dict for {owner gate_names} $groups {
  set driver [dict get $drivers $owner]
  set stages 0
  while {$stages < $delay_stages_max
         && [::ixia_group_advance $gate_names [dict get $register_means $owner]] > $bank_advance_max} {
    set input [$driver findITerm A]
    set upstream [$input getNet]
    set stage [odb::dbInst_create $block $delay_master bank_clock_delay_$stage_index]
    $stage setLocation {*}[$driver getLocation]
    $stage setPlacementStatus PLACED
    set net [odb::dbNet_create $block bank_clock_delayed_$stage_index]
    $net setSigType CLOCK
    $input disconnect
    [$stage findITerm A] connect $upstream
    [$stage findITerm Y] connect $net
    $input connect $net
    incr stage_index
    incr stages
    estimate_parasitics -placement
    set register_means [::ixia_register_means]
  }
  dict set delay_stages $owner $stages
}

# advance trim
# Every ps of advance past the target comes off the setup of the bank gates' enables, which are the
# ends of the lanes' merge logic and take the gate's 99 ps setup at the slow corner. The repeaters
# move the arrival of each tap in steps, so the tap search can end well past the target: in trial 18
# lane 0's banks took 122.7 ps and lane 3's 94.2 ps, and trial 18's global route repair stood at
# -74.2 ps at lane 3's gate enables. A group past the trim level gets the smallest delay cells between
# its repeaters and its driver, one at a time, while the advance stays at the target or above; a cell
# that takes it under the target is taken out again.
set bank_advance_trim [expr {$bank_advance + 20.0}]
set trim_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
dict for {owner gate_names} $groups {
  set driver [dict get $drivers $owner]
  set stages [dict get $delay_stages $owner]
  set trims 0
  while {$stages < $delay_stages_max
         && [::ixia_group_advance $gate_names [dict get $register_means $owner]] > $bank_advance_trim} {
    set input [$driver findITerm A]
    set upstream [$input getNet]
    set stage [odb::dbInst_create $block $trim_master bank_clock_delay_$stage_index]
    $stage setLocation {*}[$driver getLocation]
    $stage setPlacementStatus PLACED
    set net [odb::dbNet_create $block bank_clock_delayed_$stage_index]
    $net setSigType CLOCK
    $input disconnect
    [$stage findITerm A] connect $upstream
    [$stage findITerm Y] connect $net
    $input connect $net
    estimate_parasitics -placement
    set register_means [::ixia_register_means]
    if {[::ixia_group_advance $gate_names [dict get $register_means $owner]] < $bank_advance} {
      $input disconnect
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $net
      $input connect $upstream
      estimate_parasitics -placement
      set register_means [::ixia_register_means]
      break
    }
    incr stage_index
    incr stages
    incr trims
  }
  dict set delay_stages $owner $stages
  puts [format "post_cts: banks of %s trimmed by %d delay cells" $owner $trims]
}

# advance window
set outside 0
dict for {owner gate_names} $groups {
  set advance [::ixia_group_advance $gate_names [dict get $register_means $owner]]
  set tap [[[dict get $chosen $owner] getInst] getName]
  set copy [[dict get $copies $owner] getName]
  set stages [dict get $delay_stages $owner]
  puts [format "post_cts: banks of %s tap %s (copy %s), %d delay stages, advance %.1f ps" \
    $owner $tap $copy $stages $advance]
  if {$advance < $bank_advance} {
    puts "post_cts: banks of $owner short of the $bank_advance ps advance"
  }
  if {$advance < $bank_advance_floor || $advance > $bank_advance_max} {
    puts "post_cts: banks of $owner outside the $bank_advance_floor to $bank_advance_max ps window"
    incr outside
  }
}
if {$outside > 0} { error "post_cts: $outside bank groups outside the advance window" }
