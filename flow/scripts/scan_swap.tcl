source [file join [file dirname [info script]] scan_common.tcl]

if {[info exists ::env(SCAN_DB_IN)]} {
  read_db $::env(SCAN_DB_IN)
}
set block [ord::get_db_block]
set db [ord::get_db]

# scan enable and a shared low level for the scan inputs until stitching
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  scan_fail "no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
if {$tie_master eq "NULL"} {
  scan_fail "no TIELOx1_ASAP7_75t_L master"
}
set tie_net [odb::dbNet_create $block scan_si_low]
set tie [odb::dbInst_create $block $tie_master scan_si_low_tie]
[$tie findITerm L] connect $tie_net

set plain [scan_plain_flops $block]

# swap every functional flop for the scan flop of like drive and threshold voltage
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $plain $name]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    scan_fail "no scan master for $master_name"
  }

  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set module [$inst getModule]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_inst
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  [$scan_inst findITerm SI] connect $tie_net
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}

# flop-type count after the swap
set counts [dict create]
set misses {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL|ICG)} $master_name]} {
    continue
  }
  dict incr counts $master_name
  if {[regexp {^(DFF|DHL|DLL)} $master_name] && ![dict exists $plain [$inst getName]]} {
    lappend misses "[$inst getName] ($master_name)"
  }
}

set report {}
lappend report "scan swap: $swapped flops swapped, [dict size $plain] synchronizer flops kept plain"
foreach master_name [lsort [dict keys $counts]] {
  lappend report [format "  %-26s %6d" $master_name [dict get $counts $master_name]]
}
foreach name [lsort [dict keys $plain]] {
  lappend report "  plain: $name"
}
puts [join $report "\n"]
if {[info exists ::env(REPORTS_DIR)]} {
  set handle [open $::env(REPORTS_DIR)/scan_swap.rpt w]
  puts $handle [join $report "\n"]
  close $handle
}

if {[llength $misses] > 0} {
  scan_fail "[llength $misses] flops left without a scan version, first: [lindex $misses 0]"
}
if {$swapped == 0} {
  scan_fail "no flop swapped"
}

if {[info exists ::env(SCAN_DB_OUT)]} {
  write_db $::env(SCAN_DB_OUT)
}
