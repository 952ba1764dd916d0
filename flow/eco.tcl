# ============================================================================
# eco.tcl : shift-mode hold and slew repair on the routed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
source flow/cts_netlist.tcl
set report [open $::env(REPORTS_DIR)/eco.rpt w]

# ----------------------------------------------------------------------------
# Shift mode on the routed parasitics
# ----------------------------------------------------------------------------
# The flow repairs both modes merged before routing. Routing and extraction
# can still move a shift-mode slack or slew past its limit, so the ECO reads
# the shift constraints on the routed parasitics and acts only on what is
# broken there: a hold slack below zero, a slew or capacitance miss, or a
# clock sink far from its leaf buffer. With none, the routed database stands
# as it is and no net is routed again.
set ::clock_tree_built 1
source flow/constraints/luino_fba_shift.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SOURCE_SPEF)
}

proc eco_figures { report label } {
  set slew_count [sta::max_slew_violation_count]
  set cap_count  [sta::max_capacitance_violation_count]
  set hold [expr { [sta::worst_slack_cmd min] * 1e12 }]
  puts $report [format "%-8s hold WNS %8.1f ps, slew violations %d, capacitance violations %d" \
    $label $hold $slew_count $cap_count]
  utl::info FLW 960 [format "ECO %s: hold WNS %.1f ps, %d slew and %d capacitance violations." \
    $label $hold $slew_count $cap_count]
  return [list $hold $slew_count $cap_count]
}
lassign [eco_figures $report before] hold_before slew_before cap_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every cell already placed is locked, so that only new and resized cells
# move when the rows are legalized again.
remove_fillers
set placed [list]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Far clock sinks
# ----------------------------------------------------------------------------
# Legalization after the tree can leave a few flops far from their leaf
# buffer, where the wire alone breaks the clock slew limit. Such sinks get a
# buffer of their own on the same net, halfway along the wire, so that each
# half carries a quarter of the wire's delay.
set far_limit [ord::microns_to_dbu 80.0]
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set far_index 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set far [far_clock_sinks $net $far_limit]
  if { [llength $far] == 0 } {
    continue
  }
  set name eco_clock_leaf_$far_index
  add_leaf_buffer $block $leaf_master $name $net $far 0.5
  puts $report "far sinks      [llength $far] on [$net getName], new leaf $name"
  utl::info FLW 962 "ECO: [llength $far] clock sinks of [$net getName] moved to $name."
  incr far_index
}
global_connect

# ----------------------------------------------------------------------------
# Shift-mode repair
# ----------------------------------------------------------------------------
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
if { $slew_before > 0 || $cap_before > 0 } {
  repair_design -slew_margin 5 -cap_margin 5
}
if { $hold_before < 0.0 } {
  repair_timing -hold -hold_margin 10 -skip_pin_swap -skip_gate_cloning -verbose
}

detailed_placement
foreach inst $placed {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# The wires of every net on a new or resized cell go, so that the router
# draws them again from their new pins.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "nets rerouted  [dict size $changed]"
utl::info FLW 961 "ECO: [dict size $changed] nets on new or resized cells rerouted."

# With nothing changed, the routed database stands; the flag tells make.
set flag [open $::env(REPORTS_DIR)/eco_changed w]
puts $flag [expr { [dict size $changed] > 0 }]
close $flag
if { [dict size $changed] == 0 } {
  puts $report "nothing to repair: the routed database stands"
  close $report
  utl::info FLW 963 "ECO: nothing to repair; the routed database stands."
  exit
}

global_route -end_incremental
global_connect

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
eco_figures $report "after (estimated)"
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
