# ============================================================================
# weak_clock_buffer.tcl : busiest cfg_clk buffer swapped to a weak cell
# ============================================================================

set weak_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set busiest ""
set busiest_sinks 0

foreach pin [clock_tree_pins cfg_clk] {
  if { ![string match */Y $pin] } {
    continue
  }
  set buffer [$block findInst [string range $pin 0 end-2]]
  if { ![string match BUF* [[$buffer getMaster] getName]] } {
    continue
  }
  set sinks 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    incr sinks [is_sink_master [[[$iterm getInst] getMaster] getName]]
  }
  if { $sinks > $busiest_sinks } {
    set busiest $buffer
    set busiest_sinks $sinks
  }
}

# A database from before the clock step has no cfg_clk buffer: its root mux
# drives every cfg_clk flop, and that unbuilt tree is the bad input.
if { $busiest == "" } {
  puts "selftest: no cfg_clk buffer, the root mux drives the tree"
} else {
  puts "selftest: [$busiest getName] ([[$busiest getMaster] getName], $busiest_sinks sinks) becomes HB1xp67"
  $busiest swapMaster $weak_master
}
