# ============================================================================
# finish_report.tcl : sign-off style figures of the final database
# ============================================================================

set block [ord::get_db_block]
source [file join [file dirname [info script]] cts_netlist.tcl]

# The stock report reads the SPEF once for both corners, which leaves the
# fast corner's hold a few ps off; each corner reads it here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

set report [open $::env(REPORTS_DIR)/6_final_timing.rpt w]
puts $report [format "%-6s %10s %12s %10s %12s" corner setup_ps setup_tns hold_ps hold_tns]
foreach corner $::env(CORNERS) {
  puts $report [format "%-6s %10.1f %12.1f %10.1f %12.1f" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 5 -format end \
  > $::env(REPORTS_DIR)/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end \
  > $::env(REPORTS_DIR)/6_final_hold.rpt

# Tree figures with the derates of the constraints, then at nominal delay.
# The merged constraints leave scan_mode free, so that the root muxes pass
# scan_clk as well; it is held low here, so that each tree carries its own
# functional clock alone.
set_case_analysis 0 [get_ports scan_mode]
set branch_nets [kept_property $block luino_branch_nets]
set other_roots [kept_property $block luino_other_roots]
set srams       [dict keys [kept_property $block luino_sram_clocks]]
write_clock_figures $block $branch_nets $other_roots $srams $::env(REPORTS_DIR)/6_clock_trunk.rpt

unset_timing_derate
write_clock_figures $block $branch_nets $other_roots $srams $::env(REPORTS_DIR)/6_clock_trunk_nominal.rpt
