# Only this corner's Liberty is loaded, because with both corners in one session the fast model takes
# the slow clock-to-output and hides hold misses at the top.
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
file mkdir $out $::env(VIEWS_WORK)

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)

# parasitics
if {$::env(VIEWS_PARASITICS) eq "extract"} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
  write_spef $out/ixia_rse_$corner.spef
  read_spef $out/ixia_rse_$corner.spef
} else {
  source $::env(VIEWS_PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# model constraints
# The functional constraints are read without set_driving_cell, because write_timing_model would
# otherwise count the clock port's driver into every arc.
set sdc_in [open $::env(VIEWS_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
regsub -all -line {^\s*set_driving_cell\s.*$} $sdc_text {} sdc_text
set model_sdc $::env(VIEWS_WORK)/ixia_rse_model.sdc
set sdc_out [open $model_sdc w]
puts -nonewline $sdc_out $sdc_text
close $sdc_out

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# timing model
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ixia_rse_$corner -cell_name ixia_rse $out/ixia_rse_$corner.lib
