# ============================================================================
# scan_stitch.tcl : scan chains stitched by location, one domain each
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set functional_clocks {core_clk cfg_clk noc_clk}

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc is_flop { inst } {
  return [string match "SDFH*" [[$inst getMaster] getName]]
}

# Functional clock ports that reach a net through buffers, gates and muxes
proc clock_ports { net clocks } {
  set found [list]
  set seen [dict create]
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    if { [dict exists $seen [$current getName]] } {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if { [$bterm getName] in $clocks } {
        lappend found [$bterm getName]
      }
    }
    set driver [net_driver $current]
    if { $driver == "" || [is_flop [$driver getInst]] } {
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend queue [$iterm getNet]
      }
    }
  }
  return [lsort -unique $found]
}

# The flop or port behind a net through buffers and inverters only
proc data_source { net } {
  for { set depth 0 } { $depth < 8 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [net_driver $net]
    if { $driver == "" } {
      return [list none ""]
    }
    set inst [$driver getInst]
    if { [is_flop $inst] } {
      return [list flop $inst]
    }
    set inputs [lmap iterm [$inst getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    if { [llength $inputs] != 1 } {
      return [list logic $inst]
    }
    set net [[lindex $inputs 0] getNet]
    if { $net == "NULL" } {
      return [list none ""]
    }
  }
  return [list logic ""]
}

# Flops fed by a net through buffers and inverters only
proc data_loads { net } {
  set loads [list]
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_flop $inst] } {
        lappend loads [list $inst [[$iterm getMTerm] getName]]
        continue
      }
      set outputs [lmap term [$inst getITerms] { expr { [$term isOutputSignal] ? $term : [continue] } }]
      set inputs [lmap term [$inst getITerms] { expr { [$term isInputSignal] ? $term : [continue] } }]
      if { [llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] != "NULL" } {
        lappend queue [[lindex $outputs 0] getNet]
      } else {
        lappend loads [list $inst logic]
      }
    }
    if { [llength [$current getBTerms]] > 0 } {
      lappend loads [list "" port]
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------
set domain_of [dict create]
set clock_cache [dict create]
set flops [list]
foreach inst [$block getInsts] {
  if { ![is_flop $inst] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { ![dict exists $clock_cache [$clock_net getName]] } {
    dict set clock_cache [$clock_net getName] [clock_ports $clock_net $functional_clocks]
  }
  set roots [dict get $clock_cache [$clock_net getName]]
  if { [llength $roots] != 1 } {
    utl::error FLW 931 "Flop [$inst getName] is clocked from '$roots', not one functional clock."
  }
  dict set domain_of [$inst getName] [lindex $roots 0]
  lappend flops $inst
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------
# A first stage takes its data from a port or from a flop of another domain
# and feeds exactly one flop of its own domain. That second stage follows it
# directly in the chain, so the first stage's output still feeds that one
# flop alone and no chain ends on it.
set second_of [dict create]
set is_second [dict create]
foreach inst $flops {
  set name [$inst getName]
  lassign [data_source [[$inst findITerm D] getNet]] kind source
  set foreign [expr { $kind == "port" || ($kind == "flop" && [dict get $domain_of [$source getName]] != [dict get $domain_of $name]) }]
  if { !$foreign } {
    continue
  }
  set out_net [[$inst findITerm QN] getNet]
  if { $out_net == "NULL" } {
    continue
  }
  set loads [data_loads $out_net]
  if { [llength $loads] == 1 && [lindex $loads 0 1] == "D" } {
    set next [lindex $loads 0 0]
    if { [dict get $domain_of [$next getName]] == [dict get $domain_of $name] } {
      dict set second_of $name $next
      dict set is_second [$next getName] 1
    }
  }
}

# Units of one flop, or a first stage with its second
set units [dict create]
foreach clock $functional_clocks {
  dict set units $clock [list]
}
foreach inst $flops {
  set name [$inst getName]
  if { [dict exists $is_second $name] } {
    continue
  }
  set members [list $inst]
  if { [dict exists $second_of $name] } {
    lappend members [dict get $second_of $name]
  }
  lassign [$inst getLocation] x y
  dict lappend units [dict get $domain_of $name] [list $x $y $members]
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------
# Chains are shared out by flop count, at least one for each domain.
set chain_count $::env(SCAN_CHAINS)
set total [llength $flops]
set shares [dict create]
set given 0
foreach clock $functional_clocks {
  set count [llength [dict get $units $clock]]
  set share [expr { $count == 0 ? 0 : max(1, int(double($count) * $chain_count / $total)) }]
  dict set shares $clock $share
  incr given $share
}
while { $given < $chain_count } {
  set best ""
  foreach clock $functional_clocks {
    set load [expr { double([llength [dict get $units $clock]]) / max(1, [dict get $shares $clock]) }]
    if { $best == "" || $load > $best_load } {
      set best $clock
      set best_load $load
    }
  }
  dict incr shares $best
  incr given
}

# Each domain's chains take vertical stripes of equal count. A chain runs
# south through the west half of its stripe and back north through the east
# half, so both of its ends lie near the scan pins on the north edge.
set band [ord::microns_to_dbu 5.4]
set chains [list]
foreach clock $functional_clocks {
  set share [dict get $shares $clock]
  if { $share == 0 } {
    continue
  }
  set sorted [lsort -integer -index 0 [dict get $units $clock]]
  set size [expr { int(ceil(double([llength $sorted]) / $share)) }]
  for { set stripe 0 } { $stripe < $share } { incr stripe } {
    set members [lrange $sorted [expr { $stripe * $size }] [expr { ($stripe + 1) * $size - 1 }]]
    set half [expr { [llength $members] / 2 }]
    set west [lrange $members 0 [expr { $half - 1 }]]
    set east [lrange $members $half end]
    set west [lmap unit $west { list [expr { -($band * ([lindex $unit 1] / $band)) }] [lindex $unit 0] [lindex $unit 2] }]
    set east [lmap unit $east { list [expr { $band * ([lindex $unit 1] / $band) }] [lindex $unit 0] [lindex $unit 2] }]
    set order [list]
    foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $west]] {
      lappend order {*}[lindex $unit 2]
    }
    foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $east]] {
      lappend order {*}[lindex $unit 2]
    }
    lappend chains [list $clock $order]
  }
}

# ----------------------------------------------------------------------------
# Root muxes
# ----------------------------------------------------------------------------
# Each root mux stands under its clock pin, beside the scan_clk pin, so that
# scan_clk has a short net to all three and the noc_clk tree starts where the
# core_clk trunk does.
foreach {clock mux_name} {core_clk u_core_mux cfg_clk u_cfg_mux noc_clk u_noc_mux} {
  set mux [$block findInst "u_clocks/$mux_name/u_mux"]
  if { $mux == "NULL" } {
    utl::error FLW 937 "Root mux u_clocks/$mux_name/u_mux is missing."
  }
  set pin_box [[$block findBTerm $clock] getBBox]
  $mux setLocation [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] \
    [expr { [[$block getCoreArea] yMax] - [[$mux getMaster] getHeight] }]
  $mux setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock order

  # Each scan_in reaches its chain through a buffer beside the pin, since
  # the flow buffered the ports before the chains existed.
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  [$in_buffer findITerm A] connect [$in_term getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$in_buffer findITerm Y] connect $previous
  set pin_box [$in_term getBBox]
  $in_buffer setLocation [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] \
    [expr { [[$block getCoreArea] yMax] - 2 * [[$in_buffer getMaster] getHeight] }]
  $in_buffer setPlacementStatus PLACED
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set out_term [$inst findITerm QN]
    if { [$out_term getNet] == "NULL" } {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $out_term connect $net
    }
    set previous [$out_term getNet]
  }

  # scan_out takes the last flop through a buffer; the tie that held it low
  # in the netlist goes.
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set tie [$iterm getInst]
      $iterm disconnect
      if { [llength [lmap term [$tie getITerms] { expr { [$term getNet] != "NULL" && [$term isOutputSignal] ? $term : [continue] } }]] == 0 } {
        odb::dbInst_destroy $tie
      }
    }
  }
  # The buffer stands beside the pin, as scan_in's does: the chain's last
  # flop can lie far from it, and that long wire is then an inner net, which
  # repair buffers for slew, while the port net stays short.
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set pin_box [[$block findBTerm "scan_out\[$index\]"] getBBox]
  $buffer setLocation [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] \
    [expr { [[$block getCoreArea] yMax] - 3 * [[$buffer getMaster] getHeight] }]
  $buffer setPlacementStatus PLACED

  puts $report [format "%-3d %-9s %6d %s %s" $index $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}
close $report
global_connect

utl::info FLW 932 "Stitched [llength $flops] scan flops into $index chains, [dict size $second_of] synchronizers kept in order."

# Spare clusters go in once the chains are stitched, so that none joins one
source [file join [file dirname [info script]] spares.tcl]
