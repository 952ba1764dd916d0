# ============================================================================
# clock_report.tcl : trunk targets on the built clock tree
# ============================================================================

set report_failures 0

proc result { ok message } {
  global report_failures report_channel
  if { $ok } {
    set line "PASS $message"
  } else {
    set line "FAIL $message"
    incr report_failures
  }
  puts $line
  puts $report_channel $line
}

proc note { message } {
  global report_channel
  puts "NOTE $message"
  puts $report_channel "NOTE $message"
}

proc figure { name value } {
  global report_channel
  set line [format "%-34s %s" $name $value]
  puts $line
  puts $report_channel $line
}

proc finish {} {
  global report_failures report_channel
  if { $report_failures == 0 } {
    set line "CLOCK_REPORT PASS"
  } else {
    set line "CLOCK_REPORT FAIL $report_failures"
  }
  puts $line
  puts $report_channel $line
  close $report_channel
  exit [expr { $report_failures == 0 ? 0 : 1 }]
}

proc picoseconds { value } {
  return [format "%.1f ps" $value]
}

# A timer figure that is no number or is infinite means the pin is untimed
proc timed { value } {
  return [expr { [string is double -strict $value] && abs($value) < 1e20 }]
}

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------
proc is_sink_master { name } {
  return [regexp {^(DFF|SDF|DHL|DLL|fakeram)} $name]
}

proc is_gate_master { name } {
  return [string match "ICG*" $name]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# A buffer right behind an input port belongs to the port, not to a tree
proc port_buffer { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [llength [[$iterm getNet] getBTerms]] > 0 } {
      return 1
    }
  }
  return 0
}

# Register clock pins of flops alone, since the timer counts SRAMs in too
proc flop_clock_pins { clock_name } {
  global macro_names
  set pins [list]
  foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
    if { ![dict exists $macro_names [get_full_name $pin]] } {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock ports behind a net, and whether every path to one passes a gate
proc clock_origin { net } {
  global origin_cache traced_ports tree_buffers
  set key [$net getName]
  if { [dict exists $origin_cache $key] } {
    return [dict get $origin_cache $key]
  }
  dict set origin_cache $key [list 0 {}]

  set ports [list]
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] in $traced_ports } {
      lappend ports [$bterm getName]
    }
  }
  set gated 0
  set driver [net_driver $net]
  if { [llength $ports] == 0 && $driver != "" } {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [is_gate_master $master] } {
      lassign [clock_origin [[$inst findITerm CLK] getNet]] upstream_gated ports
      set gated 1
    } elseif { ![is_sink_master $master] } {
      if { [string match "BUF*" $master] && ![port_buffer $inst] } {
        dict set tree_buffers [$inst getName] 1
      }
      set gated 1
      set reached 0
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
          continue
        }
        lassign [clock_origin [$iterm getNet]] input_gated input_ports
        if { [llength $input_ports] > 0 } {
          set reached 1
          set gated [expr { $gated && $input_gated }]
          lappend ports {*}$input_ports
        }
      }
      set gated [expr { $gated && $reached }]
    }
  }
  set origin [list $gated [lsort -unique $ports]]
  dict set origin_cache $key $origin
  return $origin
}

# Every pin of a clock tree below a port: cell inputs and outputs of
# buffers, gates and muxes, and the clock pins of its sinks
proc clock_tree_pins { port_name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    return {}
  }
  set pins [list]
  set seen [dict create]
  set queue [list [$bterm getNet]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if { [is_sink_master $master] } {
        continue
      }
      if { [is_gate_master $master] && [[$iterm getMTerm] getName] != "CLK" } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pins "[$inst getName]/[[$output getMTerm] getName]"
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# Clock-path slew limits set in the constraints, as {value clocks}
proc clock_path_slew_limits { files } {
  set limits [list]
  foreach path $files {
    set handle [open $path]
    set text [read $handle]
    close $handle
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if { ![string match "set_max_transition*" $line] || ![string match "*-clock_path*" $line] } {
        continue
      }
      set value ""
      foreach token [lrange [regexp -all -inline {\S+} $line] 1 end] {
        if { [string is double -strict $token] } {
          set value $token
          break
        }
      }
      set clocks all
      if { [regexp {get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> names] } {
        set clocks [string trim $names]
      }
      lappend limits [list $value $clocks $line]
    }
  }
  return $limits
}

# The constraint files that a file reads by 'source' from the project
proc constraint_files { path } {
  set files [list $path]
  set handle [open $path]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if { [regexp {^\s*source\s+(flow/\S+\.sdc)} $line -> inner] && [file exists $inner] } {
      lappend files {*}[constraint_files $inner]
    }
  }
  return $files
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set report_path $::env(CLOCK_REPORT)
file mkdir [file dirname $report_path]
set report_channel [open $report_path w]

foreach name {CLOCK_DB CLOCK_CORNER CLOCK_LIBS CLOCK_MODE CLOCK_SDC} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    result 0 "$name is not set"
    finish
  }
}
set database $::env(CLOCK_DB)
set corner   $::env(CLOCK_CORNER)
set mode     $::env(CLOCK_MODE)
set sdc      $::env(CLOCK_SDC)

figure "database" $database
figure "mode and corner" "$mode $corner"

foreach path [concat $database $sdc $::env(CLOCK_LIBS)] {
  if { ![file exists $path] } {
    result 0 "$path is missing"
    finish
  }
}

set traced_ports {core_clk cfg_clk noc_clk scan_clk}
set origin_cache [dict create]
set tree_buffers [dict create]

if { [catch {

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]

if { [info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) != "" } {
  note "edited by $::env(CLOCK_EDIT)"
  source $::env(CLOCK_EDIT)
}

set routed 0
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}

if { [info exists ::env(CLOCK_RC)] && $::env(CLOCK_RC) != "" } {
  source $::env(CLOCK_RC)
}

# Port budgets count from the built tree's mean arrival, as in the flow
set ::clock_tree_built 1
read_sdc $sdc
if { [info exists ::env(CLOCK_EXTRA_SDC)] && $::env(CLOCK_EXTRA_SDC) != "" } {
  read_sdc $::env(CLOCK_EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# The constraints run in the global scope, so the settings used below are
# taken again in case a constraint file reused their names.
set mode        $::env(CLOCK_MODE)
set sdc         $::env(CLOCK_SDC)
set report_path $::env(CLOCK_REPORT)

# Targets
set insertion_limit       350.0
set skew_limit            80.0
set gate_spread_limit     25.0
set gated_share_min       85.0
set clock_tree_slew_limit 100.0

if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) != "" } {
  read_spef $::env(CLOCK_SPEF)
  figure "parasitics" $::env(CLOCK_SPEF)
} elseif { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CLOCK_RCX_RULES)
  figure "parasitics" "extracted from the routed database"
} else {
  if { [info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) != "" } {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  estimate_parasitics -placement
  figure "parasitics" "estimated from placement"
  note "no routing in the database, so wire delays are placement estimates"
}

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------
set sdc_files [constraint_files $sdc]
if { [info exists ::env(CLOCK_EXTRA_SDC)] && $::env(CLOCK_EXTRA_SDC) != "" } {
  lappend sdc_files $::env(CLOCK_EXTRA_SDC)
}
set slew_limits [clock_path_slew_limits $sdc_files]
if { [llength $slew_limits] == 0 } {
  note "the constraints set no clock-path slew limit, so clock slew is not measured here"
}
foreach limit $slew_limits {
  lassign $limit value clocks line
  if { $value == "" } {
    result 0 "clock-path slew limit not understood: $line"
    continue
  }
  if { $clocks == "all" } {
    set clocks [lmap clock [all_clocks] { get_name $clock }]
  }
  foreach clock_name $clocks {
    set clock [get_clocks -quiet $clock_name]
    if { $clock == "" } {
      if { $mode == "func" } {
        result 0 "clock $clock_name of a slew limit is not defined in mode $mode"
      }
      continue
    }
    set pins [list]
    foreach source [get_property $clock sources] {
      lappend pins {*}[clock_tree_pins [get_full_name $source]]
    }
    set worst 0.0
    set worst_pin ""
    set over 0
    set untimed 0
    foreach name $pins {
      set slew [get_property [get_pins $name] slew_max]
      if { ![timed $slew] } {
        incr untimed
        continue
      }
      if { $slew > $worst } {
        set worst $slew
        set worst_pin $name
      }
      if { $slew > $value } {
        incr over
        puts $report_channel [format "slew over %-60s %s" $name [picoseconds $slew]]
      }
    }
    figure "$clock_name tree pins" [llength $pins]
    figure "$clock_name worst slew" "[picoseconds $worst] at $worst_pin"
    result [expr { [llength $pins] > 0 }] "$clock_name clock tree found for slew ([llength $pins] pins)"
    result [expr { $untimed == 0 }] "$clock_name slew known at every tree pin ($untimed without)"
    result [expr { $over == 0 }] "$clock_name clock-path slew at most $value ps ($over pins over, worst [picoseconds $worst])"
  }
}

# ----------------------------------------------------------------------------
# Clock-tree slew
# ----------------------------------------------------------------------------
# Each clock is traced from its port, so scan_clk is followed through the
# port buffer and the root muxes into every tree.
set tree_clocks [list]
foreach clock [all_clocks] {
  if { [llength [get_property $clock sources]] > 0 } {
    lappend tree_clocks $clock
  }
}
result [expr { [llength $tree_clocks] > 0 }] "clocks with a port found in mode $mode ([llength $tree_clocks])"

foreach clock $tree_clocks {
  set clock_name [get_name $clock]
  set pins [list]
  foreach source [get_property $clock sources] {
    lappend pins {*}[clock_tree_pins [get_full_name $source]]
  }
  set pins [lsort -unique $pins]

  set worst      [list 0.0 ""]
  set sink_worst [list 0.0 ""]
  set cell_worst [list 0.0 ""]
  set over 0
  set untimed 0
  set traced [dict create]
  set tree_cells [dict create]
  foreach name $pins {
    dict set traced $name 1
    set slew [get_property [get_pins $name] slew_max]
    if { ![timed $slew] } {
      incr untimed
      puts $report_channel "tree slew unknown $name"
      continue
    }
    set inst [$block findInst [string range $name 0 [expr { [string last / $name] - 1 }]]]
    set master [[$inst getMaster] getName]
    if { [is_sink_master $master] } {
      if { $slew > [lindex $sink_worst 0] } {
        set sink_worst [list $slew $name]
      }
    } elseif { $slew > [lindex $cell_worst 0] } {
      set cell_worst [list $slew $name]
    }
    if { ![is_sink_master $master] && ![is_gate_master $master] } {
      dict set tree_cells [$inst getName] $inst
    }
    if { $slew > [lindex $worst 0] } {
      set worst [list $slew $name]
    }
    if { $slew > $clock_tree_slew_limit } {
      incr over
      puts $report_channel [format "tree slew over %-60s %s" $name [picoseconds $slew]]
    }
  }

  # Mux inputs off the trace (selects, and the unselected clock) are constant
  # or masked in the mode, so their slew is shown and not judged.
  set select_worst [list 0.0 ""]
  dict for {inst_name inst} $tree_cells {
    foreach iterm [$inst getITerms] {
      set name "$inst_name/[[$iterm getMTerm] getName]"
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" || [dict exists $traced $name] } {
        continue
      }
      set slew [get_property [get_pins $name] slew_max]
      if { [timed $slew] && $slew > [lindex $select_worst 0] } {
        set select_worst [list $slew $name]
      }
    }
  }

  figure "$clock_name clock-tree pins" [llength $pins]
  figure "$clock_name worst tree slew" "[picoseconds [lindex $worst 0]] at [lindex $worst 1]"
  figure "$clock_name worst slew at sinks" "[picoseconds [lindex $sink_worst 0]] at [lindex $sink_worst 1]"
  figure "$clock_name worst slew at tree cells" "[picoseconds [lindex $cell_worst 0]] at [lindex $cell_worst 1]"
  figure "$clock_name other mux inputs" "[picoseconds [lindex $select_worst 0]] at [lindex $select_worst 1]"
  set counts "$over of [llength $pins] pins over, $untimed without a slew"
  result [expr { [llength $pins] > 0 && $untimed == 0 && $over == 0 }] \
    "$clock_name clock-tree slew at most $clock_tree_slew_limit ps ($counts, worst [picoseconds [lindex $worst 0]])"
}

# ----------------------------------------------------------------------------
# Sinks, insertion and skew
# ----------------------------------------------------------------------------
if { $mode == "func" } {
  note "arrivals are late rising arrivals with the constraints' derates, and skew is the latest less the earliest sink"
  set macro_pins [list]
  set macro_names [dict create]
  foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if { [get_property $pin is_register_clock] } {
        lappend macro_pins $pin
        dict set macro_names [get_full_name $pin] 1
      }
    }
  }

  figure "SRAM clock pins" [llength $macro_pins]
  result [expr { [llength $macro_pins] == 10 }] "ten SRAM clock pins found"

  foreach clock_name {core_clk cfg_clk noc_clk} {
    set sinks [flop_clock_pins $clock_name]
    set flop_count [llength $sinks]
    foreach pin $macro_pins {
      if { $clock_name in [lmap clock [get_property $pin clocks] { get_name $clock }] } {
        lappend sinks $pin
      }
    }
    set latest ""
    set earliest ""
    set untimed 0
    set arrivals [open "[file rootname $report_path]_$clock_name.txt" w]
    foreach pin $sinks {
      set arrival [get_property $pin arrival_max_rise]
      puts $arrivals "[get_full_name $pin] $arrival"
      if { ![timed $arrival] } {
        incr untimed
        continue
      }
      if { $latest == "" || $arrival > [lindex $latest 0] } {
        set latest [list $arrival [get_full_name $pin]]
      }
      if { $earliest == "" || $arrival < [lindex $earliest 0] } {
        set earliest [list $arrival [get_full_name $pin]]
      }
    }
    close $arrivals
    figure "$clock_name sinks" "$flop_count flops, [expr { [llength $sinks] - $flop_count }] SRAMs"
    result [expr { [llength $sinks] > 0 && $untimed == 0 }] \
      "$clock_name arrival known at every sink ($untimed of [llength $sinks] without)"
    if { $latest == "" } {
      continue
    }
    set skew [expr { [lindex $latest 0] - [lindex $earliest 0] }]
    figure "$clock_name latest arrival" "[picoseconds [lindex $latest 0]] at [lindex $latest 1]"
    figure "$clock_name earliest arrival" "[picoseconds [lindex $earliest 0]] at [lindex $earliest 1]"
    figure "$clock_name skew" [picoseconds $skew]

    if { $clock_name == "core_clk" } {
      result [expr { [lindex $latest 0] <= $insertion_limit }] \
        "core_clk insertion [picoseconds [lindex $latest 0]] at most $insertion_limit ps"
      result [expr { $skew <= $skew_limit }] "core_clk skew [picoseconds $skew] at most $skew_limit ps"
    } elseif { $clock_name == "cfg_clk" } {
      result [expr { $skew <= $skew_limit }] "cfg_clk skew [picoseconds $skew] at most $skew_limit ps"
    }
  }

  # --------------------------------------------------------------------------
  # Regional gates
  # --------------------------------------------------------------------------
  set gate_outputs [get_pins -quiet u_clocks/u_gate_*/u_icg/GCLK]
  result [expr { [llength $gate_outputs] == 4 }] "four regional gates found ([llength $gate_outputs])"
  set gate_arrivals [list]
  foreach pin $gate_outputs {
    set arrival [get_property $pin arrival_max_rise]
    if { ![timed $arrival] } {
      result 0 "[get_full_name $pin] has no clock arrival"
      continue
    }
    lappend gate_arrivals $arrival
    figure [get_full_name $pin] [picoseconds $arrival]
  }
  if { [llength $gate_arrivals] > 1 } {
    set spread [expr { [tcl::mathfunc::max {*}$gate_arrivals] - [tcl::mathfunc::min {*}$gate_arrivals] }]
    result [expr { $spread <= $gate_spread_limit }] \
      "regional gate outputs spread [picoseconds $spread], at most $gate_spread_limit ps"
  }

  # Setup and hold of each enable against its gate's propagated clock
  set enable_paths "[file rootname $report_path]_enables.txt"
  close [open $enable_paths w]
  foreach pin [get_pins -quiet u_clocks/u_gate_*/u_icg/ENA] {
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    set name  [get_full_name $pin]
    if { ![timed $setup] || ![timed $hold] } {
      result 0 "$name is not timed (setup $setup, hold $hold)"
      continue
    }
    result [expr { $setup >= 0 }] "$name setup slack [picoseconds $setup]"
    result [expr { $hold >= 0 }] "$name hold slack [picoseconds $hold]"
    report_checks -to $pin -path_delay min_max -format full_clock_expanded >> $enable_paths
  }

  # --------------------------------------------------------------------------
  # Gated share
  # --------------------------------------------------------------------------
  set core_flops 0
  set gated_flops 0
  foreach pin [flop_clock_pins core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [clock_origin [$iterm getNet]] gated ports
    if { "core_clk" ni $ports } {
      continue
    }
    incr core_flops
    incr gated_flops $gated
  }
  set share [expr { $core_flops == 0 ? 0.0 : 100.0 * $gated_flops / $core_flops }]
  figure "core_clk flops behind a gate" "$gated_flops of $core_flops"
  result [expr { $share >= $gated_share_min }] \
    "gated share [format %.1f $share]% at least $gated_share_min%"

  # A tree has buffers between the root mux and the sinks
  figure "clock buffers on core_clk" [dict size $tree_buffers]
  result [expr { [dict size $tree_buffers] > 0 }] "a clock tree is built on core_clk"
}

} error] } {
  result 0 "the report stopped: $error"
}

finish
