# ============================================================================
# cts_netlist.tcl : netlist and placement helpers for the clock steps
# ============================================================================

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
proc find_inst_or_fail { block name } {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 931 "Instance $name not found."
  }
  return $inst
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc load_iterms { net } {
  set loads [list]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc load_iterms_of_inst { inst } {
  set inputs [list]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_clock_gate { inst } {
  return [string match "ICG*" [[$inst getMaster] getName]]
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Clock pins of flops and SRAMs below a net, through gates and buffers
proc clock_sinks { net } {
  set sinks [list]
  set queue [list $net]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    if { [dict exists $seen [$current getName]] } {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [load_iterms $current] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] || [string match "SDF*" [[$inst getMaster] getName]] } {
        lappend sinks $iterm
      } elseif { [is_clock_gate $inst] || [is_buffer $inst] } {
        set next [output_net $inst]
        if { $next != "NULL" } {
          lappend queue $next
        }
      }
    }
  }
  return $sinks
}

# Snap a point to the site grid and a row inside the core
proc snap_to_row { block x y } {
  set core [$block getCoreArea]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set x [expr { [$core xMin] + round(double($x - [$core xMin]) / $site) * $site }]
  set y [expr { [$core yMin] + round(double($y - [$core yMin]) / $row) * $row }]
  return [list $x $y]
}

proc place_at { block inst x y } {
  lassign [snap_to_row $block $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc iterm_xy { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc make_buffer { block master name x y input_net output_name } {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $output_name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  place_at $block $inst $x $y
  return $inst
}

# ----------------------------------------------------------------------------
# Leaf buffers
# ----------------------------------------------------------------------------
# A group of clock sinks on one net is moved behind a buffer of its own,
# driven from the same net. The buffer stands at the given fraction of the
# way from the net's driver to the group's centre: 1 puts it among the sinks,
# where it delays them by a buffer, and 0.5 halfway along a long wire, so
# that each half carries a quarter of the wire's delay.
proc add_leaf_buffer { block master name net iterms fraction } {
  lassign [iterm_xy [net_driver $net]] driver_x driver_y
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  set x [expr { round($driver_x + ($sum_x / $count - $driver_x) * $fraction) }]
  set y [expr { round($driver_y + ($sum_y / $count - $driver_y) * $fraction) }]
  set buffer [make_buffer $block $master $name $x $y $net ${name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect [output_net $buffer]
  }
  return $buffer
}

# Flop clock pins of a clock net that lie further than limit from its driver
proc far_clock_sinks { net limit } {
  set driver [net_driver $net]
  if { $driver == "NULL" } {
    return {}
  }
  lassign [iterm_xy $driver] driver_x driver_y
  set far [list]
  foreach iterm [load_iterms $net] {
    if { [[$iterm getMTerm] getName] != "CLK" || ![string match "SDF*" [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    lassign [iterm_xy $iterm] x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > $limit } {
      lappend far $iterm
    }
  }
  return $far
}

# ----------------------------------------------------------------------------
# Properties
# ----------------------------------------------------------------------------
proc keep_property { object name value } {
  set property [odb::dbStringProperty_find $object $name]
  if { $property != "NULL" } {
    odb::dbProperty_destroy $property
  }
  odb::dbStringProperty_create $object $name $value
}

proc kept_property { object name } {
  set property [odb::dbStringProperty_find $object $name]
  if { $property == "NULL" } {
    utl::error FLW 930 "Property $name missing; the trunk step did not run."
  }
  return [$property getValue]
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
proc pin_arrival { name } {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Slow-corner late arrival at every sink of each branch, in ps
proc branch_arrivals { block branches } {
  set arrivals [dict create]
  foreach branch $branches {
    foreach iterm [clock_sinks [$block findNet $branch]] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set arrival [get_property [get_pins $name] arrival_max_rise]
      if { [string is double -strict $arrival] } {
        dict lappend arrivals $branch $arrival
      }
    }
  }
  return $arrivals
}

proc worst_sink_slew { block branches } {
  set worst 0.0
  foreach branch $branches {
    foreach iterm [clock_sinks [$block findNet $branch]] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set slew [get_property [get_pins $name] slew_max_rise]
      if { [string is double -strict $slew] && $slew > $worst } {
        set worst $slew
      }
    }
  }
  return $worst
}

# Insertion, skew and gate alignment of core_clk, the spread of the other
# trees, and each SRAM clock against the core_clk mean
# The functional clock that reaches every sink of a branch. Arrivals are
# read per pin over all clocks, so a branch that another clock also reaches
# (scan_clk through the root muxes, with scan_mode free) stops the figures.
proc branch_clock { block branch } {
  set names [list]
  foreach iterm [clock_sinks [$block findNet $branch]] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend names {*}[lmap clock [get_property $pin clocks] { get_name $clock }]
  }
  set names [lsort -unique $names]
  if { [llength $names] != 1 } {
    utl::error FLW 954 "Sinks of $branch are reached by clocks '$names', not by one clock."
  }
  return [lindex $names 0]
}

proc write_clock_figures { block branch_nets other_roots srams file } {
  set branches [concat $branch_nets $other_roots]
  set arrivals [branch_arrivals $block $branches]
  set report [open $file w]
  puts $report [format "%-28s %-9s %6s %8s %8s %8s" branch clock sinks min_ps mean_ps max_ps]
  set core_all [list]
  foreach branch $branches {
    set clock [branch_clock $block $branch]
    if { $branch in $branch_nets && $clock != "core_clk" } {
      utl::error FLW 955 "Branch $branch is clocked by $clock, not core_clk."
    }
    set values [dict get $arrivals $branch]
    puts $report [format "%-28s %-9s %6d %8.1f %8.1f %8.1f" $branch $clock [llength $values] \
      [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
    if { $branch in $branch_nets } {
      lappend core_all {*}$values
    }
  }
  set insertion [tcl::mathfunc::max {*}$core_all]
  set skew [expr { $insertion - [tcl::mathfunc::min {*}$core_all] }]
  set core_mean [mean $core_all]
  set gate_arrivals [lmap path {u_gate_ingress u_gate_memwr u_gate_memrd u_gate_frame} {
    pin_arrival u_clocks/$path/u_icg/GCLK
  }]
  set spread [expr { [tcl::mathfunc::max {*}$gate_arrivals] - [tcl::mathfunc::min {*}$gate_arrivals] }]
  puts $report ""
  puts $report [format "core_clk insertion  %8.1f ps" $insertion]
  puts $report [format "core_clk skew       %8.1f ps" $skew]
  puts $report [format "core_clk mean       %8.1f ps" $core_mean]
  puts $report [format "gate outputs        %s ps" [lmap value $gate_arrivals { format %.1f $value }]]
  puts $report [format "gate spread         %8.1f ps" $spread]
  puts $report [format "sink slew, worst    %8.1f ps" [worst_sink_slew $block $branches]]
  puts $report ""
  puts $report [format "%-36s %8s %10s" sram clock_ps vs_mean_ps]
  foreach name $srams {
    set arrival [pin_arrival $name/clk]
    puts $report [format "%-36s %8.1f %10.1f" $name $arrival [expr { $arrival - $core_mean }]]
  }
  close $report
  utl::info FLW 945 [format "core_clk alone: insertion %.1f ps, skew %.1f ps, gate spread %.1f ps" \
    $insertion $skew $spread]
}
