proc scan_fail {message} {
  puts "SCAN FAIL: $message"
  error "scan: $message"
}

# names of the synchronizer instances, read from the RTL
proc scan_rtl_instances {module} {
  set names {}
  foreach file [glob -nocomplain $::env(PROJECT_ROOT)/rtl/*.sv] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    regsub -all {//[^\n]*} $text {} text
    foreach {match name} [regexp -all -inline "\\m${module}\\s*(?:#\\s*\\(\[^;\]*?\\)\\s*)?(\\w+)\\s*\\(" $text] {
      lappend names $name
    }
  }
  if {[llength $names] == 0} {
    scan_fail "no instance of $module found in $::env(PROJECT_ROOT)/rtl"
  }
  return [lsort -unique $names]
}

# flops that stay plain: both stages of each reset synchronizer and the first stage of each
# rse_sync, found by instance name in the flattened hierarchy
proc scan_plain_flops {block} {
  set patterns {}
  foreach name [scan_rtl_instances rse_reset_sync] {
    lappend patterns $name "(^|\[./\])${name}\\."
  }
  foreach name [scan_rtl_instances rse_sync] {
    lappend patterns $name "(^|\[./\])${name}\\.stage\\\\?\\\[0\\\\?\\\]"
  }

  set found [dict create]
  set hits [dict create]
  foreach inst [$block getInsts] {
    if {![string match "DFF*" [[$inst getMaster] getName]] && ![string match "SDF*" [[$inst getMaster] getName]]} {
      continue
    }
    set inst_name [$inst getName]
    foreach {rtl_name pattern} $patterns {
      if {[regexp $pattern $inst_name]} {
        dict set found $inst_name $rtl_name
        dict incr hits $rtl_name
      }
    }
  }
  foreach {rtl_name pattern} $patterns {
    if {![dict exists $hits $rtl_name]} {
      scan_fail "no flop found for the synchronizer instance $rtl_name"
    }
  }
  return $found
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return [list "" $inverted]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq ""} {
      return [list "" $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      if {[string match "*INV*" $master]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $inverted]
    }
  }
  return [list "" $inverted]
}
