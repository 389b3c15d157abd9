source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# constraints on the built tree
# As in the clock tree stage, the port budgets follow the tree and scan_en is free, so that the
# shift paths keep their hold repair.
set ::clock_tree_built 1
read_sdc $::env(IXIA_SDC)
unset_case_analysis [get_ports scan_en]

# routed parasitics
# The extraction of the routed database, from its own process, is read into each corner on its own,
# since a single read leaves the fast corner's hold a few picoseconds off sign-off's.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

proc ::ixia_slack_report {title} {
  puts "eco: $title"
  foreach corner {slow fast} {
    puts [format "eco:   corner %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }
}

::ixia_slack_report "routed, before the repair"

# cells and nets before the repair
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc ::ixia_net_pins {net} {
  lsort [lmap pin [$net getITerms] {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [::ixia_net_pins $net]
}

# repair
# Fill and decap cells are taken out so that new cells find room, and placed again after the route.
set fill_masters $::env(FILL_CELLS)
set fill_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "eco: $fill_count fill and decap cells taken out"
set_dont_use $::env(DONT_USE_CELLS)

# hold delay cells for hold repair only
# The design and setup repairs take the smallest buffer for a net whose wire they do not see, and in
# trial 18r they put 593 wire buffers and 86 slew buffers of HB1xp67 on routed nets, up to 62 fF
# and 1.34 ns of slew at SS. The nets that the repair makes have no extracted parasitics.
set_dont_use HB*

# registers on inner tree nets
# A routed database built before commit 15ff061 gets its rule here: trial 18b's lane 0
# recv_reg_data[15] hangs on an inner tree net 75 um from its driver and extracts at 238.3 ps at TT.
# The tree stage's leaf splits and moves are not applied again. In trial 18r a leaf buffer that the
# stage's last legalization had left 8.1 um from its registers was moved against the repacker's bank
# 0, and the router left 9 shorts there with the bank after 35 passes.
source $::env(FLOW_DIR)/scripts/clock_stragglers.tcl

# test_mode
# The port is under case analysis in both modes, so the port buffering of the placement stage skips
# it and every repair leaves its net alone: trial 18b's sign-off found 440 ps at the port and up to
# 610 ps at its loads (SS). A buffer beside the port takes the net, and the design repair runs with
# the case analysis lifted, then put back as the constraints give it.
set test_mode_port [$block findBTerm test_mode]
set test_mode_box [$test_mode_port getBBox]
set test_mode_loads [llength [[$test_mode_port getNet] getITerms]]
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net test_mode -buffer_name test_mode_port_buffer \
  -net_name test_mode_buffered \
  -location [list [expr {double([$test_mode_box xCenter]) / [$block getDbUnitsPerMicron]}] \
    [expr {double([$test_mode_box yCenter]) / [$block getDbUnitsPerMicron]}]]
puts "eco: test_mode's $test_mode_loads loads moved behind test_mode_port_buffer"
unset_case_analysis [get_ports test_mode]

# routed detours leave slew and capacitance misses on long nets, which the timing repair does not fix
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
repair_timing_helper -setup
# the reset ports' hold of shift mode, as in the clock tree stage
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
unset_dont_use HB*
repair_timing_helper -hold
set_false_path -hold -from [get_ports rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# placement of new, resized and moved cells
# Every other cell is locked, so that detailed placement moves only what the repair touched. A cell
# that a script moved keeps its master, so the lock compares the place too: trial 18r's moved leaf
# buffer was locked where it overlapped a bank.
set moved_back {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend moved_back $inst
  }
}
detailed_placement
foreach inst $moved_back {
  $inst setPlacementStatus PLACED
}

# wires of every net whose pins changed or moved
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    dict set changed_cells $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [::ixia_net_pins $net]}]
  if {!$touched} {
    foreach pin [$net getITerms] {
      if {[dict exists $changed_cells [[$pin getInst] getName]]} { set touched 1; break }
    }
  }
  if {!$touched} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco: [dict size $changed_cells] cells new, resized or moved, $rerouted nets to route again"

# the route runs in a second process, without parasitics or timing
write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
