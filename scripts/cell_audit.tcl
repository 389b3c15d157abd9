proc audit_fail {message} {
  puts "CELL AUDIT FAIL: $message"
  exit 1
}

foreach name {AUDIT_DB AUDIT_CELLS} {
  if {![info exists ::env($name)]} {
    audit_fail "$name is not set"
  }
}
set database $::env(AUDIT_DB)
set approved_file $::env(AUDIT_CELLS)
set macros {fakeram7_64x256}
if {[info exists ::env(AUDIT_MACROS)]} {
  set macros $::env(AUDIT_MACROS)
}

if {[catch {open $approved_file} handle]} {
  audit_fail "cannot read $approved_file"
}
set approved [dict create]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {![regexp {^[A-Za-z0-9_]+_ASAP7_75t_(L|R|SL)$} $line]} {
    audit_fail "$approved_file: line not understood: $line"
  }
  dict set approved $line 1
}
close $handle
if {[dict size $approved] == 0} {
  audit_fail "$approved_file lists no cell"
}

if {[catch {read_db $database} message]} {
  audit_fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  audit_fail "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# logic cells, macros, and cells without a signal pin (taps, fill, decap)
set logic 0
set logic_area 0.0
set slvt 0
set hold 0
set hold_area 0.0
set physical 0
set macro_count 0
set off_list {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    if {[lsearch -exact $macros $name] < 0} {
      lappend off_list "[$inst getName] ($name)"
    }
    incr macro_count
    continue
  }
  set signal 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    incr physical
    continue
  }

  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr logic
  set logic_area [expr {$logic_area + $area}]
  if {![dict exists $approved $name]} {
    lappend off_list "[$inst getName] ($name)"
  }
  if {[string match "*_ASAP7_75t_SL" $name]} {
    incr slvt
  }
  # repair_timing names its hold buffers hold1, hold2 and so on, and the routed database's ECO
  # eco_hold_ with a number
  if {[regexp {(^|/)(hold|eco_hold_)[0-9]+$} [$inst getName]]} {
    incr hold
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$logic == 0} {
  audit_fail "$database holds no standard cell"
}

# routed state, so the report shows which stage it judged
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr signal_nets
  if {[$net getWire] ne "NULL"} { incr routed_nets }
}

set slvt_pct [expr {100.0 * $slvt / $logic}]
set hold_pct [expr {100.0 * $hold_area / $logic_area}]
puts "cell audit of $database against $approved_file"
puts [format "  standard cells %d (%.1f um2), macros %d, cells without a signal pin %d" $logic $logic_area $macro_count $physical]
puts "  signal nets with routed wires $routed_nets of $signal_nets"
puts "FIGURE off_list_instances [llength $off_list]"
puts [format "FIGURE slvt_share_pct %.2f" $slvt_pct]
puts "FIGURE hold_buffers $hold"
puts [format "FIGURE hold_buffer_area_pct %.2f" $hold_pct]

set misses 0
foreach entry [lrange $off_list 0 19] {
  puts "  off the list: $entry"
}
if {[llength $off_list] > 0} {
  puts "CELL AUDIT MISS: [llength $off_list] instances off the approved list"
  incr misses
}
if {$slvt_pct > 32.0} {
  puts [format "CELL AUDIT MISS: SLVT share %.2f%% above 32%%" $slvt_pct]
  incr misses
}
if {$hold_pct >= 10.0} {
  puts [format "CELL AUDIT MISS: hold buffers take %.2f%% of standard cell area, 10%% or more" $hold_pct]
  incr misses
}
if {$misses > 0} {
  exit 1
}
puts "CELL AUDIT PASS"
