source [file join [file dirname [info script]] scan_common.tcl]

if {[info exists ::env(SCAN_DB_IN)]} {
  read_db $::env(SCAN_DB_IN)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(SCAN_CHAIN_FILE)]} {
  set chain_file $::env(SCAN_CHAIN_FILE)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set chain_file $::env(RESULTS_DIR)/scan_chains.txt
} else {
  scan_fail "no place for the chain description (SCAN_CHAIN_FILE or RESULTS_DIR)"
}

# chains per clock domain, scan ports numbered in this order
set chain_plan {clk 15 ring_clk 1}
if {[info exists ::env(SCAN_CHAIN_PLAN)]} {
  set chain_plan $::env(SCAN_CHAIN_PLAN)
}

# scan flops by clock domain
set plain [scan_plain_flops $block]
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $plain [$inst getName]]} {
    scan_fail "synchronizer flop [$inst getName] is a scan flop"
  }
  if {![$inst isPlaced]} {
    scan_fail "scan flop [$inst getName] is not placed"
  }
  lassign [scan_clock_root [$inst findITerm CLK]] domain inverted
  if {$domain eq "" || $inverted} {
    scan_fail "clock of [$inst getName] does not trace to a clock port without inversion"
  }
  if {![dict exists $chain_plan $domain]} {
    scan_fail "scan flop [$inst getName] is clocked by $domain, which has no chain"
  }
  set box [$inst getBBox]
  dict lappend flops $domain [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine order over bands of 16 rows, cut into chains of equal length
set band [expr {round(4.32 * $dbu)}]
set chains {}
dict for {domain count} $chain_plan {
  if {![dict exists $flops $domain]} {
    scan_fail "no scan flop in domain $domain"
  }
  set keyed {}
  foreach entry [dict get $flops $domain] {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }

  set total [llength $ordered]
  if {$total < $count} {
    scan_fail "domain $domain has $total scan flops for $count chains"
  }
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set length [expr {$total / $count + ($k < $total % $count ? 1 : 0)}]
    lappend chains [list $domain [lrange $ordered $start [expr {$start + $length - 1}]]]
    incr start $length
  }
}

set port_count 0
foreach term [$block getBTerms] {
  if {[regexp {^scan_in\[[0-9]+\]$} [$term getName]]} {
    incr port_count
  }
}
if {[llength $chains] != $port_count} {
  scan_fail "[llength $chains] chains planned for $port_count scan_in ports"
}

# scan inputs leave their low tie
foreach chain $chains {
  foreach inst [lindex $chain 1] {
    [$inst findITerm SI] disconnect
  }
}

# a port buffer beside the port, which placement legalizes later
proc scan_port_buffer {block port name} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  if {$master eq "NULL"} {
    scan_fail "no BUFx2_ASAP7_75t_L master"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# scan_in through its port buffer, which is added where placement left none
proc scan_in_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    scan_fail "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[lindex $loads 0] getInst] findITerm Y] getNet]
  } elseif {[llength $loads] > 0} {
    scan_fail "$name already drives [llength $loads] pins"
  }
  set base [string map {"\[" _ "\]" ""} $name]
  set buffer [scan_port_buffer $block $port "${base}_buffer"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "${base}_buffered"]
  [$buffer findITerm Y] connect $net
  return $net
}

# scan_out: the input pin of its port buffer, or the port itself, that the RTL tied low
proc scan_out_term {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    scan_fail "no port $name"
  }
  set term $port
  set net [$port getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^TIELO} $master]} {
      break
    }
    if {![regexp {^BUF} $master]} {
      scan_fail "$name is driven by $master, not by a low tie"
    }
    set term [[$driver getInst] findITerm A]
    set net [$term getNet]
  }
  return $term
}

# stitch
set lines {}
set report {}
for {set k 0} {$k < [llength $chains]} {incr k} {
  lassign [lindex $chains $k] domain members
  set net [scan_in_net $block "scan_in\[$k\]"]
  set wire 0
  set previous ""
  foreach inst $members {
    set box [$inst getBBox]
    if {$previous ne ""} {
      set wire [expr {$wire + abs([$box xMin] - [$previous xMin]) + abs([$box yMin] - [$previous yMin])}]
    }
    set previous $box
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${k}_[llength $lines]"]
      [$inst findITerm QN] connect $net
    }
  }
  set end [scan_out_term $block "scan_out\[$k\]"]
  $end disconnect
  if {[string match "*dbBTerm*" $end]} {
    set buffer [scan_port_buffer $block $end "scan_out_${k}_buffer"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_${k}_buffered"]
    [$buffer findITerm Y] connect $net
  }
  $end connect $net

  set length [llength $members]
  set inverting [expr {$length % 2}]
  lappend lines "chain $k $domain $length $inverting scan_in\[$k\] scan_out\[$k\]"
  lappend report [format "  chain %2d  %-8s %5d flops  %-13s %7.0f um" $k $domain $length \
    [expr {$inverting ? "inverting" : "non-inverting"}] [expr {double($wire) / $dbu}]]
  set position 0
  foreach inst $members {
    lappend lines "flop $k $position [$inst getName]"
    incr position
  }
}

# low ties that nothing reads any more
foreach inst [$block getInsts] {
  if {![regexp {^TIELO} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm L] getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
    continue
  }
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}

set handle [open $chain_file w]
puts $handle [join $lines "\n"]
close $handle
set report [linsert $report 0 "scan stitch: [llength $chains] chains written to $chain_file"]
puts [join $report "\n"]
if {[info exists ::env(REPORTS_DIR)]} {
  set handle [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  puts $handle [join $report "\n"]
  close $handle
}

if {[info exists ::env(SCAN_DB_OUT)]} {
  write_db $::env(SCAN_DB_OUT)
}
