# ============================================================================
# cts_scan_order.tcl : scan chains reordered by clock leaf
# ============================================================================
# Sourced by cts_post.tcl once the tree is final and before hold repair; it
# uses that script's block and branch nets and the procedures of
# cts_netlist.tcl.
#
# The chains are stitched by location before the tree exists. In shift mode
# each hop is a path from one flop's QN to the next flop's SI, and in Full 04
# every hop that needed a hold buffer ran between two leaf nets, while none
# of the 4,512 hops inside one leaf did. The chains are therefore stitched
# again here, leaf by leaf: each chain takes whole leaves of its domain, so
# that it changes leaf only as often as it must.

set scan_report $::env(REPORTS_DIR)/scan_chains.txt

proc is_scan_flop { inst } {
  return [string match "SDFH*" [[$inst getMaster] getName]]
}

# Functional clock of every scan flop, from the tree roots
set flop_clock [dict create]
foreach root [concat $branch_nets $other_roots] clock [concat [lrepeat [llength $branch_nets] core_clk] {cfg_clk noc_clk}] {
  foreach iterm [clock_sinks [$block findNet $root]] {
    dict set flop_clock [[$iterm getInst] getName] $clock
  }
}

# The next SI pin, or the scan_out buffer, behind a net through buffers,
# with the buffers on the way
proc scan_successor { net depth } {
  foreach iterm [load_iterms $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { ($pin == "SI" && [is_scan_flop $inst]) || [string match "scan_out_buffer_*" [$inst getName]] } {
      return [list $inst {}]
    }
  }
  if { $depth >= 4 } {
    return {}
  }
  foreach iterm [load_iterms $net] {
    set inst [$iterm getInst]
    if { [string match "BUF*" [[$inst getMaster] getName]] && [output_net $inst] != "NULL" } {
      set found [scan_successor [output_net $inst] [expr { $depth + 1 }]]
      if { [llength $found] > 0 } {
        return [list [lindex $found 0] [concat [list $inst] [lindex $found 1]]]
      }
    }
  }
  return {}
}

# Whether a flop's D is fed by another flop's QN through single-input cells
proc fed_by { inst source } {
  set net [[$inst findITerm D] getNet]
  for { set depth 0 } { $depth < 4 && $net != "NULL" } { incr depth } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return 0
    }
    if { [$driver getInst] == $source } {
      return 1
    }
    set inputs [load_iterms_of_inst [$driver getInst]]
    if { [llength $inputs] != 1 } {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
# A synchronizer's second stage follows its first stage, so the two stay
# one unit.
set chain_count $::env(SCAN_CHAINS)
set chain_clock [dict create]
set domain_units [dict create]
set domain_chains [dict create]
set path_buffers [list]
set leaf_changes_before 0
for { set index 0 } { $index < $chain_count } { incr index } {
  set start [find_inst_or_fail $block scan_in_buffer_$index]
  set net [output_net $start]
  set previous ""
  set units [list]
  while { 1 } {
    set found [scan_successor $net 0]
    if { [llength $found] == 0 } {
      utl::error FLW 956 "Chain $index breaks after [llength $units] units at [$net getName]."
    }
    lassign $found inst buffers
    lappend path_buffers {*}$buffers
    if { ![is_scan_flop $inst] } {
      break
    }
    if { $previous != "" && [fed_by $inst $previous] } {
      lset units end [concat [lindex $units end] [list $inst]]
    } else {
      lappend units [list $inst]
    }
    if { $previous != "" && [[$previous findITerm CLK] getNet] != [[$inst findITerm CLK] getNet] } {
      incr leaf_changes_before
    }
    set previous $inst
    set net [[$inst findITerm QN] getNet]
    if { $net == "NULL" } {
      utl::error FLW 957 "Scan flop [$inst getName] of chain $index drives no net."
    }
  }
  set clock [dict get $flop_clock [[lindex $units 0 0] getName]]
  dict set chain_clock $index $clock
  dict lappend domain_chains $clock $index
  foreach unit $units {
    dict lappend domain_units $clock $unit
  }
}

# ----------------------------------------------------------------------------
# New order
# ----------------------------------------------------------------------------
# Each domain's leaves, by the centre of their flops, are shared out into
# vertical stripes of equal flop count, one stripe a chain, west to east as
# the chains' scan_in pins lie. A chain runs south through the west half of
# its stripe and back north through the east half, so that both ends stay
# near the pins on the north edge. Inside a leaf the flops follow the
# nearest neighbour.
proc unit_xy { unit } {
  return [iterm_xy [[lindex $unit 0] findITerm CLK]]
}

proc nearest_walk { units start_x start_y } {
  set order [list]
  set x $start_x
  set y $start_y
  while { [llength $units] > 0 } {
    set best 0
    set best_distance ""
    for { set i 0 } { $i < [llength $units] } { incr i } {
      lassign [unit_xy [lindex $units $i]] unit_x unit_y
      set distance [expr { abs($unit_x - $x) + abs($unit_y - $y) }]
      if { $best_distance == "" || $distance < $best_distance } {
        set best $i
        set best_distance $distance
      }
    }
    set unit [lindex $units $best]
    lappend order $unit
    set units [lreplace $units $best $best]
    lassign [unit_xy $unit] x y
  }
  return $order
}

set new_chains [dict create]
dict for {clock units} $domain_units {
  set leaves [dict create]
  foreach unit $units {
    dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }
  set leaf_list [list]
  set total 0
  dict for {net members} $leaves {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach unit $members {
      lassign [unit_xy $unit] x y
      incr sum_x $x
      incr sum_y $y
      incr count [llength $unit]
    }
    set units_in_leaf [llength $members]
    lappend leaf_list [list [expr { $sum_x / $units_in_leaf }] [expr { $sum_y / $units_in_leaf }] $count $members]
    incr total $count
  }

  set chains [lsort -command [list apply {{a b} {
    set pin_a [[[ord::get_db_block] findBTerm "scan_in\[$a\]"] getBBox]
    set pin_b [[[ord::get_db_block] findBTerm "scan_in\[$b\]"] getBBox]
    return [expr { [$pin_a xMin] - [$pin_b xMin] }]
  }}] [dict get $domain_chains $clock]]
  set share [llength $chains]
  set sorted [lsort -integer -index 0 $leaf_list]
  set stripe 0
  set taken 0
  set stripes [dict create]
  foreach leaf $sorted {
    set limit [expr { double($total) * ($stripe + 1) / $share }]
    if { $stripe < $share - 1 && $taken + [lindex $leaf 2] / 2.0 > $limit } {
      incr stripe
    }
    dict lappend stripes $stripe $leaf
    incr taken [lindex $leaf 2]
  }

  for { set stripe 0 } { $stripe < $share } { incr stripe } {
    set members [expr { [dict exists $stripes $stripe] ? [dict get $stripes $stripe] : {} }]
    set half [expr { [llength $members] / 2 }]
    set west [lsort -integer -decreasing -index 1 [lrange $members 0 [expr { $half - 1 }]]]
    set east [lsort -integer -index 1 [lrange $members $half end]]
    set index [lindex $chains $stripe]
    set pin [[$block findBTerm "scan_in\[$index\]"] getBBox]
    set x [$pin xMin]
    set y [$pin yMin]
    set order [list]
    foreach leaf [concat $west $east] {
      foreach unit [nearest_walk [lindex $leaf 3] $x $y] {
        lappend order $unit
        lassign [unit_xy $unit] x y
      }
    }
    dict set new_chains $index $order
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
foreach buffer $path_buffers {
  foreach iterm [$buffer getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      foreach load [load_iterms [$iterm getNet]] {
        if { [[$load getMTerm] getName] == "SI" } {
          $load disconnect
        }
      }
    }
  }
}

set report [open $scan_report w]
set leaf_changes 0
set lengths [dict create]
for { set index 0 } { $index < $chain_count } { incr index } {
  set net [output_net [$block findInst scan_in_buffer_$index]]
  set flops [concat {*}[dict get $new_chains $index]]
  set previous ""
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$inst findITerm QN]
    if { [$qn getNet] == "NULL" } {
      $qn connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set net [$qn getNet]
    if { $previous != "" && [[$previous findITerm CLK] getNet] != [[$inst findITerm CLK] getNet] } {
      incr leaf_changes
    }
    set previous $inst
  }
  set out [[$block findInst scan_out_buffer_$index] findITerm A]
  $out disconnect
  $out connect $net
  dict lappend lengths [dict get $chain_clock $index] [llength $flops]
  puts $report [format "%-3d %-9s %6d %s %s" $index [dict get $chain_clock $index] [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# Buffers that only carried a hop of the old order. They are taken in the
# order of their names: a database object's Tcl handle holds its address,
# so sorting the handles gave an order, and with it the reuse of the freed
# object IDs, that changed from run to run.
set removed 0
set remaining [lmap name [lsort -unique [lmap buffer $path_buffers { $buffer getName }]] {
  $block findInst $name
}]
set swept 1
while { $swept } {
  set swept 0
  set kept [list]
  foreach buffer $remaining {
    set net [output_net $buffer]
    if { $net == "NULL" || ([llength [load_iterms $net]] == 0 && [llength [$net getBTerms]] == 0) } {
      odb::dbInst_destroy $buffer
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
      incr removed
      set swept 1
    } else {
      lappend kept $buffer
    }
  }
  set remaining $kept
}

set stitched 0
dict for {clock values} $lengths {
  incr stitched [tcl::mathop::+ {*}$values]
}
set scan_flops 0
foreach inst [$block getInsts] {
  # Spare flops are on no chain
  if { ![string match "spare_c*" [$inst getName]] } {
    incr scan_flops [is_scan_flop $inst]
  }
}
if { $stitched != $scan_flops } {
  utl::error FLW 951 "$stitched flops on the reordered chains, $scan_flops scan flops in the block."
}

dict for {clock values} $lengths {
  utl::info FLW 958 [format "%s chains %s flops (mean %.1f)." $clock [join $values " "] [mean $values]]
}
utl::info FLW 959 "Scan chains stitched by leaf: $leaf_changes leaf changes, $leaf_changes_before before, $removed hop buffers removed."
