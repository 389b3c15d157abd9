# Report of the bank input drivers that the sizing in flow/resize.tcl leaves over its slew target: the
# sizing part of that script runs in memory on the global placement, then one line per unmet net
# (driver cell, loads, bank pins, worst bank pin slew at SS in ps, half perimeter in um).
# Run: TRACE_OUT=FILE make flow-step STEP="run RUN_SCRIPT=$PWD/flow/scripts/bank_input_trace.tcl
#      RUN_LOG_NAME_STEM=bank_input_trace" FLOW_VARIANT_NAME=NAME
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
read_sdc $::env(RESULTS_DIR)/2_floorplan.sdc
source $::env(LAYER_PARASITICS_FILE)
set f [open $::env(PROJECT_ROOT)/flow/resize.tcl]
set text [read $f]; close $f
# run only the scan enable and sizing parts
set cut [string first "\nputs \"resize:" $text]
if {$cut < 0} { error "bank_input_trace: the sizing report line of flow/resize.tcl was not found" }
eval [string range $text 0 [expr {$cut + [string length "\nputs \"resize: \$sized bank input drivers sized up, \$unmet still over \[format %.0f \$bank_slew_target\] ps\""]}]]
set out [open $::env(TRACE_OUT) w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver NULL; set banks 0; set loads 0; set bankinsts {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    if {[$iterm isInputSignal]} { incr loads
      if {[[[$iterm getInst] getMaster] isBlock]} { incr banks; lappend bankinsts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" } }
  }
  if {$banks == 0 || $driver eq "NULL" || [[$driver getMaster] isBlock]} continue
  set slew [::ixia_bank_slew $net]
  if {$slew <= $bank_slew_target} continue
  set bb [$net getTermBBox]
  set hp [expr {([$bb dx] + [$bb dy]) / 1000.0}]
  puts $out [format "%s %s loads=%d banks=%d slew=%.1f hpwl=%.1f first=%s" [$net getName] [[$driver getMaster] getName] $loads $banks $slew $hp [lindex $bankinsts 0]]
}
close $out
