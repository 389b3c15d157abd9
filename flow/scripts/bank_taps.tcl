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
# The banks of each lane, and those of the repacker, share one driver placed among their gates, which
# taps a tree buffer early enough for the advance.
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
  dict set drivers $owner $driver
  dict set latest $owner [expr {[dict get $register_means $owner] - $bank_advance - 40.0}]
  incr index
}

# candidate taps
# Each group tries the nearest early buffers in turn, all groups at once. The bank gates' enables and
# the banks' inputs lose in setup what they gain in hold, so a tap with the advance between the target
# and its ceiling wins, the smallest first. Below the target the largest advance wins while it keeps the
# fast-corner floor, then a tap past the ceiling, the smallest first, since delay stages can bring an
# early tap back into the window and nothing can bring a late one. Two groups on one buffer slowed
# it by up to 40 ps, so a tap that another group holds is not taken.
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
  dict for {owner gate_names} $groups {
    set output [lindex [dict get $candidates $owner] $trial]
    if {$output eq ""} { set output [dict get $chosen $owner] }
    if {$output eq ""} { set output [lindex [dict get $candidates $owner] 0] }
    set input [[dict get $drivers $owner] findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect [$output getNet]
    dict set trying $owner $output
  }
  estimate_parasitics -placement
  set register_means [::ixia_register_means]
  dict for {owner gate_names} $groups {
    set advance [::ixia_group_advance $gate_names [dict get $register_means $owner]]
    if {$trial < [llength [dict get $candidates $owner]]} {
      dict lappend tried $owner [format "%s %.1f" [[[dict get $trying $owner] getInst] getName] $advance]
    }
    set best [dict get $chosen_advance $owner]
    set better [::ixia_advance_better $advance $best]
    set held 0
    dict for {other tap} $chosen {
      if {$other ne $owner && $tap eq [dict get $trying $owner]} { set held 1 }
    }
    if {$better && !$held} {
      dict set chosen $owner [dict get $trying $owner]
      dict set chosen_advance $owner $advance
    }
  }
}

dict for {owner gate_names} $groups {
  puts "post_cts: banks of $owner tried [join [dict get $tried $owner] {, }]"
  if {[dict get $chosen $owner] eq ""} { error "post_cts: no free tap for the banks of $owner" }
  set input [[dict get $drivers $owner] findITerm A]
  $input disconnect
  $input connect [[dict get $chosen $owner] getNet]
}

# shared taps
# A group that no free tap brings to the advance may share one, so long as every other group keeps
# 50 ps, or what it had if that was less.
dict for {owner gate_names} $groups {
  if {[lindex [::ixia_advance_rank [dict get $chosen_advance $owner]] 0] == 3} continue
  set input [[dict get $drivers $owner] findITerm A]
  foreach output [dict get $candidates $owner] {
    $input disconnect
    $input connect [$output getNet]
    estimate_parasitics -placement
    set register_means [::ixia_register_means]
    set advance [::ixia_group_advance $gate_names [dict get $register_means $owner]]
    set others_kept 1
    dict for {other other_gates} $groups {
      if {$other eq $owner} continue
      set floor [expr {min(50.0, [dict get $chosen_advance $other])}]
      if {[::ixia_group_advance $other_gates [dict get $register_means $other]] < $floor} { set others_kept 0 }
    }
    if {$others_kept && [::ixia_advance_better $advance [dict get $chosen_advance $owner]]} {
      dict set chosen $owner $output
      dict set chosen_advance $owner $advance
    }
  }
  $input disconnect
  $input connect [[dict get $chosen $owner] getNet]
}

# delay stages
# A group left past the ceiling gets delay cells between its tap and its driver, one at a time, until
# its advance is back under the ceiling. Past it, the enables of the bank gates fail setup at the slow
# corner by more than repair recovers.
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

# advance window
set outside 0
dict for {owner gate_names} $groups {
  set advance [::ixia_group_advance $gate_names [dict get $register_means $owner]]
  set tap [[[dict get $chosen $owner] getInst] getName]
  set stages [dict get $delay_stages $owner]
  puts [format "post_cts: banks of %s tap %s, %d delay stages, advance %.1f ps" $owner $tap $stages $advance]
  if {$advance < $bank_advance} {
    puts "post_cts: banks of $owner short of the $bank_advance ps advance"
  }
  if {$advance < $bank_advance_floor || $advance > $bank_advance_max} {
    puts "post_cts: banks of $owner outside the $bank_advance_floor to $bank_advance_max ps window"
    incr outside
  }
}
if {$outside > 0} { error "post_cts: $outside bank groups outside the advance window" }
