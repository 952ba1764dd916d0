# ============================================================================
# metal1_paths.tcl : timing of the ECO's paths and of the busy flags
# ============================================================================
# Run by mk/metal1.mk once for each mode, on the final database and its
# extracted parasitics at both corners. Slack is in the SDC's unit, ps.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(PATHS_DB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(PATHS_SPEF)
}
source $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

set mode   $::env(PATHS_MODE)
set report [open $::env(PATHS_REPORT) w]
set busy   [get_cells {u_sched/u_busy/frame_busy$_SDFF_PP0_ u_sched/u_busy/memwr_busy$_SDFF_PP0_}]
set eco    [get_nets -quiet eco1_*]

proc worst { args } {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    return [list "" none]
  }
  set path [lindex $paths 0]
  return [list [get_full_name [get_property $path endpoint]] \
    [format "%.1f" [get_property $path slack]]]
}

# Worst path of each kind, ps
set gates [get_pins {u_clocks/*_enable$_DFF_P_/D}]
set rdata [get_pins {u_csr/u_target/csr_rdata[0]$_SDFF_PN0_/D u_csr/u_target/csr_rdata[2]$_SDFF_PN0_/D}]
set groups [list "busy flags to clock-gate enables" [list -from $busy -to $gates] \
                 "busy flags, every path" [list -from $busy]]

# In shift mode scan_en holds every scan flop on SI, so nothing is timed
# into the read-data register's D pin.
if { $mode == "shift" } {
  set eco {}
} else {
  lappend groups "into csr_rdata[0] and [2]" [list -to $rdata]
}
if { [llength $eco] > 0 } {
  lappend groups "busy flags to read data" [list -from $busy -through $eco] \
                 "through the ECO's nets" [list -through $eco]
}
puts $report [format "%-6s %-34s %-6s %9s  %s" mode paths check slack_ps endpoint]
foreach {label scope} $groups {
  foreach {check corner} {max slow min fast} {
    lassign [worst {*}$scope -path_delay $check -scenes $corner] endpoint slack
    if { $slack == "none" } {
      puts "FAIL metal1_paths: no $check path $label in mode $mode"
      exit 1
    }
    puts $report [format "%-6s %-34s %-6s %9s  %s" $mode $label \
      [expr { $check == "max" ? "setup" : "hold" }] $slack $endpoint]
  }
}
close $report

# Full paths for the record
if { [llength $eco] > 0 } {
  report_checks -through $eco -path_delay max -scenes slow -fields {capacitance slew} -digits 1 \
    >> $::env(PATHS_REPORT)
  report_checks -through $eco -path_delay min -scenes fast -fields {capacitance slew} -digits 1 \
    >> $::env(PATHS_REPORT)
}
puts [exec head -6 $::env(PATHS_REPORT)]
