# ============================================================================
# cts_post.tcl : SRAM clocks, branch balance, port budgets, repair
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set delay_cell  BUFx8_ASAP7_75t_SL
set report_file $::env(REPORTS_DIR)/4_clock_trunk.rpt

set master_delay [$db findMaster $delay_cell]

source [file join [file dirname [info script]] cts_netlist.tcl]

set cluster_loads [kept_property $block luino_cluster_loads]
set branch_nets   [kept_property $block luino_branch_nets]
set other_roots   [kept_property $block luino_other_roots]
set cfg_root      [lindex $other_roots 0]
set sram_clocks   [kept_property $block luino_sram_clocks]

proc is_flop { inst } {
  return [string match "SDF*" [[$inst getMaster] getName]]
}

# Nets below a branch root that drive flop clock pins, through buffers only
proc leaf_nets { net } {
  set leaves [list]
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    set drives_flop 0
    foreach iterm [load_iterms $current] {
      set inst [$iterm getInst]
      if { [is_flop $inst] } {
        set drives_flop 1
      } elseif { [is_buffer $inst] } {
        set next [output_net $inst]
        if { $next != "NULL" } {
          lappend queue $next
        }
      }
    }
    if { $drives_flop } {
      lappend leaves $current
    }
  }
  return $leaves
}

proc insert_delay { block master net_name index } {
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  lassign [iterm_xy $driver] x y
  set name ${net_name}_delay_$index
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  foreach iterm [load_iterms $net] {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  place_at $block $buffer $x $y
}

# ----------------------------------------------------------------------------
# Gate cluster
# ----------------------------------------------------------------------------
# The tree builder buffers the cluster net and may put delay ahead of some
# gates. The gates and the ungated driver go back onto the last trunk buffer,
# so that their outputs stay aligned, and the buffers between are removed.
set cluster_net [$block findNet [kept_property $block luino_cluster_net]]
set cluster_buffers [list]
set queue [list $cluster_net]
while { [llength $queue] > 0 } {
  set queue [lassign $queue current]
  foreach iterm [load_iterms $current] {
    set inst [$iterm getInst]
    if { [list [$inst getName] [[$iterm getMTerm] getName]] in $cluster_loads } {
      continue
    }
    if { [is_buffer $inst] } {
      lappend cluster_buffers $inst
      if { [output_net $inst] != "NULL" } {
        lappend queue [output_net $inst]
      }
    }
  }
}
foreach load $cluster_loads {
  set iterm [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]]
  $iterm disconnect
  $iterm connect $cluster_net
}
foreach inst $cluster_buffers {
  set net [output_net $inst]
  odb::dbInst_destroy $inst
  if { $net != "NULL" && [llength [$net getITerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 940 "Cluster restored, [llength $cluster_buffers] tree buffers removed."

# ----------------------------------------------------------------------------
# Root mux inputs
# ----------------------------------------------------------------------------
# The cfg_clk and noc_clk muxes end up beside their trees. In Full 04 the
# noc_clk mux lay 140 um from its pins, and its inputs came over bare wire:
# 141 ps of slew on scan_clk and 315 ps on the scan_mode select, routed, at
# the slow corner. Each input of a root mux further than the span from its
# source gets a chain of buffers along the way, the last one beside the mux.
# The scan_clk port buffer is upsized to a clock buffer, since it drives all
# three muxes.
set repeater_master [$db findMaster BUFx8_ASAP7_75t_SL]
set repeater_span   [ord::microns_to_dbu 50.0]
set repeaters       0
foreach mux_name {u_core_mux u_cfg_mux u_noc_mux} {
  set mux [find_inst_or_fail $block u_clocks/$mux_name/u_mux]
  foreach pin_name {A1 B1 A2 B2} {
    set iterm [$mux findITerm $pin_name]
    set net [$iterm getNet]
    if { [llength [$net getBTerms]] > 0 } {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set source_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set source_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    } else {
      set driver [net_driver $net]
      lassign [iterm_xy $driver] source_x source_y
      set driver_inst [$driver getInst]
      set driver_input [lindex [load_iterms_of_inst $driver_inst] 0]
      if { [is_buffer $driver_inst] && [llength [[$driver_input getNet] getBTerms]] > 0 && $pin_name == "B1" } {
        $driver_inst swapMaster $repeater_master
      }
    }
    set clock_input [expr { $pin_name in {A1 B1} }]
    if { $clock_input } {
      $net setSigType CLOCK
    }
    lassign [iterm_xy $iterm] x y
    set distance [expr { abs($x - $source_x) + abs($y - $source_y) }]
    if { $distance <= $repeater_span } {
      continue
    }
    set count [expr { int(ceil(double($distance) / $repeater_span)) }]
    set input $net
    for { set step 1 } { $step <= $count } { incr step } {
      set fraction [expr { double($step) / $count }]
      set name ${mux_name}_${pin_name}_repeater_$step
      set buffer [make_buffer $block $repeater_master $name \
        [expr { round($source_x + ($x - $source_x) * $fraction) }] \
        [expr { round($source_y + ($y - $source_y) * $fraction) }] $input ${name}_net]
      set input [output_net $buffer]
      if { !$clock_input } {
        $input setSigType SIGNAL
      }
      incr repeaters
    }
    $iterm disconnect
    $iterm connect $input
    utl::info FLW 939 [format "%s/%s %.1f um from its source, %d repeaters." $mux_name $pin_name \
      [ord::dbu_to_microns $distance] $count]
  }
}

# ----------------------------------------------------------------------------
# Upper tree drive
# ----------------------------------------------------------------------------
# Upper tree nets with a slow edge carry most of the gap between this step's
# estimate and the routed tree. In Full 04 the tree builder's last H-tree
# level drove up to 15 leaf buffers from one BUFx16f over 130 um, with 100
# to 160 ps of routed slew at their inputs. A tree buffer that drives only
# buffers and gates, with more than the aim of slew at a load, takes the
# next size. At the largest size its loads are halved across the longer side
# of their box until a group holds at most six, and each group gets a
# buffer of its own among its loads (split_loads of cts_trunk.tcl), so that
# every sink below keeps the same number of levels. A group is not split
# again, which would take its sinks a level below the others'. The script is
# sourced inside a procedure, so the settings that the procedure shares are
# global.
set ::tree_sizes       {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set ::tree_slew_aim    50.0
set ::tree_split_loads 6
set ::tree_splits      0

proc drive_upper_tree { block label } {
  global tree_sizes tree_slew_aim tree_splits tree_split_loads
  set db [ord::get_db]
  set_propagated_clock [all_clocks]
  for { set round 0 } { $round < 4 } { incr round } {
    estimate_parasitics -placement
    set upsized 0
    set split 0
    foreach net [$block getNets] {
      if { [$net getSigType] != "CLOCK" } {
        continue
      }
      set driver [net_driver $net]
      if { $driver == "NULL" } {
        continue
      }
      set inst [$driver getInst]
      set size [lsearch -exact $tree_sizes [[$inst getMaster] getName]]
      if { $size < 0 } {
        continue
      }
      set worst 0.0
      set upper 1
      set loads [load_iterms $net]
      foreach iterm $loads {
        set load [$iterm getInst]
        if { [string match "SDF*" [[$load getMaster] getName]] || [[$load getMaster] isBlock] } {
          set upper 0
          break
        }
        set slew [get_property [get_pins [$load getName]/[[$iterm getMTerm] getName]] slew_max_rise]
        if { [string is double -strict $slew] && $slew > $worst } {
          set worst $slew
        }
      }
      if { !$upper || $worst <= $tree_slew_aim } {
        continue
      }
      if { $size < [llength $tree_sizes] - 1 } {
        $inst swapMaster [$db findMaster [lindex $tree_sizes [expr { $size + 1 }]]]
        incr upsized
        continue
      }
      if { [llength $loads] < 4 || [string match "tree_split_*" [$inst getName]] } {
        continue
      }
      foreach group [split_loads $loads $tree_split_loads [ord::microns_to_dbu 1000.0]] {
        add_leaf_buffer $block [$db findMaster [lindex $tree_sizes end]] tree_split_$tree_splits $net $group 1.0
        incr tree_splits
      }
      incr split
    }
    utl::info FLW 938 "Upper tree, $label round $round: $upsized buffers upsized, $split nets split."
    if { $upsized + $split == 0 } {
      break
    }
  }
  detailed_placement
}

drive_upper_tree $block "after the tree builder"

# ----------------------------------------------------------------------------
# Local gate levels
# ----------------------------------------------------------------------------
# The tree builder hangs each local gate on a net of its own gate tree, so
# that its flops come a gate delay after the other flops of the branch, more
# or less. Each gate moves up one net where the arrival there, plus the
# gate's own delay to its flops, meets the mean of the branch's other flops
# better.
set local_gates [list]
foreach inst [$block getInsts] {
  if { [is_clock_gate $inst] && [list [$inst getName] CLK] ni $cluster_loads } {
    lappend local_gates $inst
  }
}

proc driver_arrival { net } {
  set driver [net_driver $net]
  return [pin_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}

# Flops of each root that no local gate drives, and each gate's root
proc root_members { block roots } {
  set direct [dict create]
  set gate_root [dict create]
  foreach root $roots {
    set queue [list [$block findNet $root]]
    while { [llength $queue] > 0 } {
      set queue [lassign $queue current]
      foreach iterm [load_iterms $current] {
        set inst [$iterm getInst]
        if { [is_flop $inst] } {
          dict lappend direct $root [$inst getName]/[[$iterm getMTerm] getName]
        } elseif { [is_clock_gate $inst] } {
          dict set gate_root [$inst getName] $root
        } elseif { [is_buffer $inst] && [output_net $inst] != "NULL" } {
          lappend queue [output_net $inst]
        }
      }
    }
  }
  return [list $direct $gate_root]
}

set roots [concat $branch_nets $other_roots]
set upper_net_loads 12
set moved 0
for { set round 0 } { $round < 1 } { incr round } {
  estimate_parasitics -placement
  lassign [root_members $block $roots] direct gate_root
  set target [dict create]
  dict for {root pins} $direct {
    dict set target $root [mean [lmap pin $pins { pin_arrival $pin }]]
  }
  set moves [list]
  foreach inst $local_gates {
    set name [$inst getName]
    if { ![dict exists $gate_root $name] || ![dict exists $target [dict get $gate_root $name]] } {
      continue
    }
    set gated [output_net $inst]
    set sinks [lmap iterm [load_iterms $gated] { pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set clock_pin [$inst findITerm CLK]
    set gate_delay [expr { [mean $sinks] - [pin_arrival $name/CLK] }]
    set wanted [expr { [dict get $target [dict get $gate_root $name]] - $gate_delay }]

    # The present net and the one above it; further up, the gates would
    # load the upper tree and slow every flop below it.
    set current [$clock_pin getNet]
    set offset [expr { [pin_arrival $name/CLK] - [driver_arrival $current] }]
    set best_error [expr { abs([pin_arrival $name/CLK] - $wanted) }]
    set driver [net_driver $current]
    if { $driver != "NULL" && [is_buffer [$driver getInst]] } {
      set net [[lindex [load_iterms_of_inst [$driver getInst]] 0] getNet]
      set error [expr { abs([driver_arrival $net] + $offset - $wanted) }]
      if { $error < $best_error } {
        lappend moves [list [expr { $best_error - $error }] $clock_pin $current $net]
      }
    }
  }

  # The moves that gain most are made first, as long as the net above keeps
  # few loads: a net loaded with many gates is slow and its wire is longer
  # once routed. Moves are made once all are chosen, so that timing is
  # updated once.
  set loads [dict create]
  foreach move [lsort -real -decreasing -index 0 $moves] {
    lassign $move gain clock_pin current best
    set name [$best getName]
    if { ![dict exists $loads $name] } {
      dict set loads $name [llength [load_iterms $best]]
    }
    if { [dict get $loads $name] >= $upper_net_loads } {
      continue
    }
    dict incr loads $name
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
    while { [llength [load_iterms $current]] == 0 && [is_buffer [[net_driver $current] getInst]] } {
      set driver [[net_driver $current] getInst]
      set upstream [[lindex [load_iterms_of_inst $driver] 0] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $current
      set current $upstream
    }
  }
}
utl::info FLW 948 "$moved local gate moves to an upstream tree net."

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# Each SRAM gets a leaf buffer of its own, driven from the net that feeds the
# nearest leaf buffer of its branch, so it sits at the level of the flops.
foreach {name net_name} $sram_clocks {
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [iterm_xy $pin] pin_x pin_y

  set best ""
  set best_distance 0
  foreach leaf [leaf_nets [$block findNet $net_name]] {
    lassign [iterm_xy [net_driver $leaf]] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 941 "No leaf net below $net_name for $name."
  }

  set leaf_driver [[net_driver $best] getInst]
  if { ![is_buffer $leaf_driver] } {
    $pin connect $best
    utl::info FLW 942 "SRAM $name clocked from [$best getName]."
    continue
  }
  set parent [[lindex [load_iterms_of_inst $leaf_driver] 0] getNet]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] ${name}_clock_leaf]
  set net [odb::dbNet_create $block ${name}_clock_leaf_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  place_at $block $buffer [expr { $pin_x - [ord::microns_to_dbu 3.0] }] $pin_y
  utl::info FLW 943 "SRAM $name clocked beside [$leaf_driver getName] from [$parent getName]."
}
detailed_placement

# ----------------------------------------------------------------------------
# Early sinks
# ----------------------------------------------------------------------------
# The tree builder hangs a few flops on upper nets beside the buffers there;
# they arrive 30 to 40 ps ahead of their branch, port registers among them.
# Each group of such flops on one net gets a leaf buffer of its own.
set leaf_master [$db findMaster BUFx4_ASAP7_75t_SL]
estimate_parasitics -placement
set arrivals [branch_arrivals $block $branch_nets]
set late_leaves 0
foreach branch $branch_nets {
  set branch_mean [mean [dict get $arrivals $branch]]
  set early [dict create]
  foreach iterm [clock_sinks [$block findNet $branch]] {
    set inst [$iterm getInst]
    if { ![is_flop $inst] } {
      continue
    }
    if { [pin_arrival [$inst getName]/[[$iterm getMTerm] getName]] < $branch_mean - 25.0 } {
      dict lappend early [[$iterm getNet] getName] $iterm
    }
  }
  dict for {net_name iterms} $early {
    add_leaf_buffer $block $leaf_master clock_late_leaf_$late_leaves [$block findNet $net_name] $iterms 1.0
    incr late_leaves
  }
}
utl::info FLW 947 "$late_leaves leaf buffers added for early flops."
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock arrival
# ----------------------------------------------------------------------------
# An SRAM's own buffer drives a single pin, so it can arrive well before the
# flops of its branch. Each early one gets delay cells after its buffer, and
# a later round takes some out again where they overshot, sized by what the
# round before measured.
set sram_early_limit -12.0
set sram_late_limit    5.0
set sram_aim         -4.0
set sram_step        [dict create]
set sram_delays      [dict create]
for { set round 0 } { $round < 3 } { incr round } {
  estimate_parasitics -placement
  set arrivals [branch_arrivals $block $branch_nets]
  set changed 0
  foreach {name net_name} $sram_clocks {
    if { [$block findInst ${name}_clock_leaf] == "NULL" } {
      continue
    }
    set offset [expr { [pin_arrival $name/clk] - [mean [dict get $arrivals $net_name]] }]
    if { [dict exists $sram_delays $name] } {
      lassign [dict get $sram_delays $name] sram_added_before offset_before
      set measured [expr { ($offset - $offset_before) / $sram_added_before }]
      if { $measured > 5.0 } {
        dict set sram_step $name $measured
      }
    }
    set step [expr { [dict exists $sram_step $name] ? [dict get $sram_step $name] : 22.0 }]
    if { $offset > $sram_late_limit } {
      set removed 0
      set wanted [expr { int(round(($offset - $sram_aim) / $step)) }]
      for { set index 8 } { $index >= 0 && $removed < $wanted } { incr index -1 } {
        set delay [$block findInst ${name}_clock_leaf_net_delay_$index]
        if { $delay == "NULL" } {
          continue
        }
        set input [[$delay findITerm A] getNet]
        set output [[$delay findITerm Y] getNet]
        foreach iterm [load_iterms $output] {
          $iterm disconnect
          $iterm connect $input
        }
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
        incr removed
      }
      if { $removed > 0 } {
        dict set sram_delays $name [list [expr { -$removed }] $offset]
        utl::info FLW 949 [format "Round %d SRAM %s %+.1f ps late, %d delay buffers removed." \
          $round $name $offset $removed]
        set changed 1
      }
      continue
    }
    if { $offset >= $sram_early_limit } {
      continue
    }
    set sram_added [expr { max(1, int(round(($sram_aim - $offset) / $step))) }]
    for { set i 0 } { $i < $sram_added } { incr i } {
      set index 0
      while { [$block findInst ${name}_clock_leaf_net_delay_$index] != "NULL" } {
        incr index
      }
      insert_delay $block $master_delay ${name}_clock_leaf_net $index
    }
    dict set sram_delays $name [list $sram_added $offset]
    utl::info FLW 950 [format "Round %d SRAM %s %+.1f ps early, %d delay buffers." \
      $round $name $offset $sram_added]
    set changed 1
  }
  if { !$changed } {
    break
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Far sinks
# ----------------------------------------------------------------------------
# The tree builder can leave a few flops of a leaf net far from its buffer
# (three flops 108 um away on one write-side leaf), where the wire alone
# breaks the clock slew limit once routed. Each such group gets a buffer of
# its own on the same net, halfway along the wire, so that each half carries
# about a quarter of the wire's delay.
set far_limit [ord::microns_to_dbu 80.0]
set far_index 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set far [far_clock_sinks $net $far_limit]
  if { [llength $far] == 0 } {
    continue
  }
  set name far_sink_leaf_$far_index
  add_leaf_buffer $block $master_delay $name $net $far 0.5
  utl::info FLW 946 "[llength $far] far sinks of [$net getName] moved to $name."
  incr far_index
}
if { $far_index > 0 } {
  detailed_placement
}

# ----------------------------------------------------------------------------
# Upper tree drive with the SRAM and far-sink buffers in place
# ----------------------------------------------------------------------------
drive_upper_tree $block "with the leaf buffers"

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# The tree builder balances inside each branch, and the cluster restore has
# taken out its balance between them. Each early branch gets delay right
# behind its gate, which keeps the gate outputs aligned. The cfg_clk and
# noc_clk trees are brought to the core_clk mean the same way, because in
# shift mode scan_clk reaches all three and their flops time against each
# other.
set_propagated_clock [all_clocks]
set master [$db findMaster $delay_cell]
set branches [concat $branch_nets $other_roots]

# Every branch, cfg_clk's and noc_clk's too, is brought to the mean of the latest core_clk
# branch, but no core_clk branch so far that its latest flop passes the
# insertion cap. Each round adds buffers by the delay that the previous round
# measured for that branch, at least 22 ps a buffer, since a second buffer
# adds more than the first, never more than 5 ps past the target.
set insertion_cap 345.0
estimate_parasitics -placement
set arrivals [branch_arrivals $block $branches]
set target [tcl::mathfunc::max {*}[lmap branch $branch_nets { mean [dict get $arrivals $branch] }]]
set targets [dict create]
foreach branch $branches {
  dict set targets $branch $target
}

set step [dict create]
set inserted [dict create]
foreach branch $branches {
  dict set step $branch 22.0
  dict set inserted $branch 0
}

for { set round 0 } { $round < 4 } { incr round } {
  set changed 0
  foreach branch $branches {
    set now [mean [dict get $arrivals $branch]]
    set wanted [dict get $targets $branch]
    if { $branch in $branch_nets } {
      set latest [tcl::mathfunc::max {*}[dict get $arrivals $branch]]
      set wanted [expr { min($wanted, $insertion_cap - ($latest - $now)) }]
    }
    set deficit [expr { $wanted - $now }]
    set count [expr { int(floor(($deficit + 5.0) / [dict get $step $branch])) }]
    utl::info FLW 944 [format "Round %d %-28s mean %6.1f ps, short by %5.1f ps, %d buffers" \
      $round $branch $now $deficit [expr { max(0, $count) }]]
    dict set before $branch $now
    dict set added $branch [expr { max(0, $count) }]
    for { set i 0 } { $i < $count } { incr i } {
      set index [dict get $inserted $branch]
      insert_delay $block $master $branch $index
      dict set inserted $branch [expr { $index + 1 }]
      set changed 1
    }
  }
  if { !$changed } {
    break
  }
  estimate_parasitics -placement
  set arrivals [branch_arrivals $block $branches]
  foreach branch $branches {
    if { [dict get $added $branch] > 0 } {
      set measured [expr { ([mean [dict get $arrivals $branch]] - [dict get $before $branch]) / [dict get $added $branch] }]
      dict set step $branch [expr { max($measured, 22.0) }]
    }
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Early flops after the balance
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] cts_trim.tcl]

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] cts_scan_order.tcl]

# ----------------------------------------------------------------------------
# Tree figures
# ----------------------------------------------------------------------------
estimate_parasitics -placement
write_clock_figures $block $branch_nets $other_roots [dict keys $sram_clocks] $report_file

# ----------------------------------------------------------------------------
# Port budgets on the built tree, then repair
# ----------------------------------------------------------------------------
# The tree before repair, for study of its arrivals
write_db $::env(RESULTS_DIR)/4_1_tree.odb

set ::clock_tree_built 1
source $::env(LUINO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold on the SRAM inputs is bought with the kit's delay cells, which the
# platform's list of unused cells otherwise bars.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# Design rules with a margin, so that routed slews keep clear of the limit;
# the local gate copies have added scan_en loads since placement.
repair_design -slew_margin $::env(LUINO_SLEW_MARGIN) -cap_margin $::env(LUINO_SLEW_MARGIN)

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
