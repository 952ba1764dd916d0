# ============================================================================
# eco.tcl : hold and slew repair on the routed block, both modes
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
source flow/cts_netlist.tcl
set report [open $::env(REPORTS_DIR)/eco.rpt w]

# ----------------------------------------------------------------------------
# Both modes on the routed parasitics
# ----------------------------------------------------------------------------
# The flow repairs hold before routing, on parasitics estimated from the
# global route, with HOLD_SLACK_MARGIN in hand. That estimate puts more
# capacitance on signal wires than extraction finds (21.0 fF against 13.7 fF
# on one SRAM write-data net of Full 05), so data paths come out faster once
# routed, and Full 05 lost 15.5 ps of hold slack at the fast corner on
# u_tint/u_read/u_bank1_lo wd_in[13] between global route and sign-off.
# The ECO therefore times the routed block on its extracted parasitics, with
# both modes merged as the clock step repairs them, and repairs every hold
# endpoint below ECO_HOLD_TARGET, so that hold keeps that much in hand over
# the router's run-to-run spread. The merged constraints leave scan_en free:
# an ICG whose SE is held at 1 passes no rising edge in OpenSTA, which would
# leave shift-mode paths behind the local gates untimed. Slew and capacitance
# misses and clock sinks far from their leaf buffer are repaired as well.
# With nothing to repair, the routed database stands as it is and no net is
# routed again.
set eco_hold_target $::env(ECO_HOLD_TARGET)
set ::clock_tree_built 1
source $::env(LUINO_SDC)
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
# Hold and slew repair
# ----------------------------------------------------------------------------
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
if { $slew_before > 0 || $cap_before > 0 } {
  repair_design -slew_margin 5 -cap_margin 5
}
if { $hold_before < $eco_hold_target } {
  repair_timing -hold -hold_margin $eco_hold_target -skip_pin_swap -skip_gate_cloning -verbose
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
# The router computes pin access afresh, and where a routed net's wire
# meets a pin away from every new access point it stops with DRT-1231 (in
# Full 08, the SE pin of a flop on a scan-enable net that the ECO leaves
# alone). The make rule then names that pin in ECO_REROUTE_PINS and starts
# the ECO again, and the pin's net is routed afresh with the changed nets.
if { [file exists $::env(ECO_REROUTE_PINS)] } {
  set pin_file [open $::env(ECO_REROUTE_PINS)]
  foreach line [split [read $pin_file] "\n"] {
    if { $line == "" } {
      continue
    }
    if { ![regexp {^(\S+)/(\S+)$} $line -> inst_name pin_name] } {
      error "ECO_REROUTE_PINS: cannot read '$line'"
    }
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" || [$inst findITerm $pin_name] == "NULL" } {
      error "ECO_REROUTE_PINS: no pin $line"
    }
    set net [[$inst findITerm $pin_name] getNet]
    dict set changed [$net getName] $net
    puts $report "route again    [$net getName], no access point at $line"
  }
  close $pin_file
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
# The figure after the repair comes from the final report on the extracted
# parasitics (mk/eco.mk adds it to eco.rpt): an estimate from the global
# route reads tens of ps below sign-off's hold at the fast corner.
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
