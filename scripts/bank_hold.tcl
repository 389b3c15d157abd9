proc bank_fail {message} {
  puts "BANK HOLD FAIL: $message"
  exit 1
}

foreach name {BANK_DB} {
  if {![info exists ::env($name)]} { bank_fail "$name is not set" }
}
set root [file normalize [file join [file dirname [info script]] ..]]
set lib_dir [expr {[info exists ::env(BANK_LIB_DIR)] ? $::env(BANK_LIB_DIR) : "$root/build/flow/lib"}]
set sdc [expr {[info exists ::env(BANK_SDC)] ? $::env(BANK_SDC) : "$root/constraints/ixia_rse_func.sdc"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set advance_limit 45.0

# fast corner only
set libraries [glob -nocomplain $lib_dir/asap7sc7p5t_*_FF_*.lib*]
if {[llength $libraries] == 0} { bank_fail "no fast-corner Liberty in $lib_dir" }
foreach library $libraries {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
if {[catch {read_db $::env(BANK_DB)} message]} { bank_fail "cannot read $::env(BANK_DB): $message" }
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { bank_fail "cannot read $sdc: $message" }
if {[info exists ::env(BANK_SPEF)]} {
  if {[catch {read_spef $::env(BANK_SPEF)} message]} { bank_fail "cannot read $::env(BANK_SPEF): $message" }
  set parasitics "SPEF $::env(BANK_SPEF)"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
# the port budgets count from the mean clock arrival, which needs the parasitics
read_sdc $sdc
puts "bank_hold: fast corner, $parasitics"

# mean register arrival on clk, for the block and for each lane and the repacker
# A lane's registers sit behind the lane's own clock gate, so each bank's advance counts from the
# registers of the lane or repacker that owns it, the reference that the tree stage taps to.
set block [ord::get_db_block]
set owners {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^(.*)/u_bank_[^/]*/} [$inst getName] -> owner]} {
    bank_fail "bank [$inst getName] belongs to no lane and not to the repacker"
  }
  if {$owner ni $owners} { lappend owners $owner }
}
set sum 0.0
set count 0
set owner_sum [dict create]
set owner_count [dict create]
foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock]} continue
  set arrival [get_property $pin arrival_min_rise]
  if {![string is double -strict $arrival]} { bank_fail "no arrival at [get_full_name $pin]" }
  set sum [expr {$sum + $arrival}]
  incr count
  foreach owner $owners {
    if {[string first "$owner/" [$inst getName]] == 0} {
      dict incr owner_count $owner
      set previous [expr {[dict exists $owner_sum $owner] ? [dict get $owner_sum $owner] : 0.0}]
      dict set owner_sum $owner [expr {$previous + $arrival}]
    }
  }
}
if {$count == 0} { bank_fail "no register on clk" }
set mean [expr {$sum / $count}]
puts [format "bank_hold: %d registers, mean clock arrival %.1f ps" $count $mean]
set owner_mean [dict create]
dict for {owner owner_total} $owner_sum {
  dict set owner_mean $owner [expr {$owner_total / [dict get $owner_count $owner]}]
  puts [format "bank_hold: %d registers of %s, mean clock arrival %.1f ps" [dict get $owner_count $owner] $owner [dict get $owner_mean $owner]]
}

# hold buffers ahead of a pin
# repair_timing names its hold buffers hold<N>; the chain back to the first other cell is counted.
proc hold_chain {pin} {
  set found 0
  set iterm $pin
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "" || ![string match hold* [$driver getName]]} break
    incr found
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} break
  }
  return $found
}

# every bank input
set misses 0
set banks 0
set pins 0
set hold_buffers 0
set worst_slack 1e9
set worst_pin ""
set worst_advance 1e9
puts [format "%-52s %9s %9s %7s" bank "advance" "min hold" "buffers"]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr banks
  set name [$inst getName]
  set clock_arrival ""
  set bank_slack 1e9
  set bank_buffers 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins "$name/[$mterm getName]"]
    if {[$mterm getName] eq "clk"} {
      set clock_arrival [get_property $pin arrival_min_rise]
      continue
    }
    if {![$iterm isInputSignal]} continue
    incr pins
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack]} { bank_fail "no hold slack at $name/[$mterm getName]" }
    if {$slack < $bank_slack} { set bank_slack $slack }
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst_pin "$name/[$mterm getName]"
    }
    incr bank_buffers [hold_chain $iterm]
  }
  if {![string is double -strict $clock_arrival]} { bank_fail "no clock arrival at $name" }
  if {![regexp {^(.*)/u_bank_[^/]*/} $name -> owner] || ![dict exists $owner_mean $owner]} {
    bank_fail "bank $name belongs to no lane or repacker with registers on clk"
  }
  set advance [expr {[dict get $owner_mean $owner] - $clock_arrival}]
  if {$advance < $worst_advance} { set worst_advance $advance }
  incr hold_buffers $bank_buffers
  puts [format "%-52s %9.1f %9.1f %7d" $name $advance $bank_slack $bank_buffers]
  if {$advance < $advance_limit} {
    puts [format "BANK HOLD MISS: %s clocked %.1f ps ahead of the registers, below %.0f ps" $name $advance $advance_limit]
    incr misses
  }
  if {$bank_slack < 0} {
    puts [format "BANK HOLD MISS: %s input hold slack %.1f ps" $name $bank_slack]
    incr misses
  }
}
if {$banks == 0} { bank_fail "no bank in $::env(BANK_DB)" }
puts [format "FIGURE bank_inputs %d" $pins]
puts [format "FIGURE bank_worst_hold_ps %.1f" $worst_slack]
puts "  at $worst_pin"
puts [format "FIGURE bank_clock_advance_min_ps %.1f" $worst_advance]
puts [format "FIGURE bank_hold_buffers %d" $hold_buffers]
if {$misses > 0} { exit 1 }
puts "BANK HOLD PASS"
