# ============================================================================
# cts_trunk.tcl : core_clk trunk, gate cluster, tree roots
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set trunk_cell     BUFx16f_ASAP7_75t_SL
set branch_cell    BUFx12f_ASAP7_75t_SL
set gate_cell      ICGx5_ASAP7_75t_SL
set trunk_segment  75.0
set row_height     [[[lindex [$block getRows] 0] getSite] getHeight]

set gate_paths {
  u_clocks/u_gate_ingress/u_icg
  u_clocks/u_gate_memwr/u_icg
  u_clocks/u_gate_memrd/u_icg
  u_clocks/u_gate_frame/u_icg
}

# Clock wires are estimated on M5, where the trunk and the upper tree run;
# the platform's default is a mix of the lower layers.
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] cts_netlist.tcl]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The placement step has legalized the spare clusters; from here on they are
# FIRM, so that no later legalization moves them.
set spare_firm 0
foreach inst [$block getInsts] {
  if { [string match "spare_c*" [$inst getName]] } {
    $inst setPlacementStatus FIRM
    incr spare_firm
  }
}
utl::info FLW 974 "Spares: $spare_firm spare cells made FIRM."

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own that arrives well ahead
# of the flops. Each SRAM clock pin is taken off its net here and gets a
# buffer of its own on its branch's register tree once the tree is built.
set sram_clocks [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  dict set sram_clocks [$inst getName] [$net getName]
  $pin disconnect
  utl::info FLW 932 "SRAM [$inst getName] clock taken off [$net getName]."
}

# ----------------------------------------------------------------------------
# Local gate copies
# ----------------------------------------------------------------------------
# The tree builder grows two buffer levels below every local gate and then
# delays all other flops of the branch to match the deepest of them. Each
# local gate is instead copied once for every group of nearby flops, so that
# a copy drives its group directly and no tree is built below it.
set local_gate_loads 20
set local_gate_span  [ord::microns_to_dbu 45.0]

proc load_xy { iterm } {
  return [inst_center [$iterm getInst]]
}

# Halve a set of loads across the longer side of its box until each part
# fits one gate and spans at most the given distance
proc split_loads { iterms limit span } {
  set count [llength $iterms]
  set points [lmap iterm $iterms { concat [load_xy $iterm] [list $iterm] }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $count <= 1 || ($count <= $limit && $width + $height <= $span) } {
    return [list $iterms]
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 2 }]
  set parts [expr { max(2, int(ceil(double($count) / $limit))) }]
  set cut [expr { int(round(double($count) * ($parts / 2) / $parts)) }]
  return [concat [split_loads [lrange $sorted 0 [expr { $cut - 1 }]] $limit $span] \
                 [split_loads [lrange $sorted $cut end] $limit $span]]
}

proc group_center { iterms } {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [load_xy $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

set local_gates [list]
foreach inst [$block getInsts] {
  if { [is_clock_gate $inst] && [lsearch -exact $gate_paths [$inst getName]] < 0 } {
    lappend local_gates $inst
  }
}

set copies 0
foreach gate $local_gates {
  set gated_net [output_net $gate]
  if { $gated_net == "NULL" } {
    continue
  }
  set groups [split_loads [load_iterms $gated_net] $local_gate_loads $local_gate_span]
  place_at $block $gate {*}[group_center [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name [$gate getName]_copy_$index
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if { $net != "NULL" } {
        [$copy findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    place_at $block $copy {*}[group_center $group]
    incr copies
  }
}
utl::info FLW 936 "[llength $local_gates] local gates, $copies copies added."

# ----------------------------------------------------------------------------
# Gate cluster at the core_clk sink centroid
# ----------------------------------------------------------------------------
set mux [find_inst_or_fail $block u_clocks/u_core_mux/u_mux]
set root_net [output_net $mux]

set sum_x 0.0
set sum_y 0.0
set count 0
foreach iterm [clock_sinks $root_net] {
  lassign [inst_center [$iterm getInst]] x y
  set sum_x [expr { $sum_x + $x }]
  set sum_y [expr { $sum_y + $y }]
  incr count
}
foreach name [dict keys $sram_clocks] {
  lassign [inst_center [$block findInst $name]] x y
  set sum_x [expr { $sum_x + $x }]
  set sum_y [expr { $sum_y + $y }]
  incr count
}
set centroid_x [expr { round($sum_x / $count) }]
set centroid_y [expr { round($sum_y / $count) }]
utl::info FLW 933 [format "core_clk sinks %d, centroid %.2f %.2f um" $count \
  [ord::dbu_to_microns $centroid_x] [ord::dbu_to_microns $centroid_y]]

# The regional gates drive the long wire to their region's tree root, and
# each local gate drives its flops directly, so both are upsized from the
# wrappers' cells.
set gates [lmap path $gate_paths { find_inst_or_fail $block $path }]
foreach gate $gates {
  $gate swapMaster [$db findMaster $gate_cell]
}
set upsized 0
foreach inst [$block getInsts] {
  if { ![is_clock_gate $inst] || [lsearch -exact $gates $inst] >= 0 } {
    continue
  }
  set fanout [llength [load_iterms [output_net $inst]]]
  set size [expr { $fanout <= 6 ? 2 : ($fanout <= 12 ? 3 : ($fanout <= 16 ? 4 : 5)) }]
  $inst swapMaster [$db findMaster ICGx${size}_ASAP7_75t_SL]
  incr upsized
}
utl::info FLW 935 "Regional gates set to $gate_cell, $upsized local gates upsized."

# Gates side by side in one row, enable flops in the row below
set gate_width [[[lindex $gates 0] getMaster] getWidth]
set cluster_width [expr { 4 * $gate_width }]
set x [expr { $centroid_x - $cluster_width / 2 }]
foreach gate $gates {
  place_at $block $gate $x $centroid_y
  set x [expr { $x + $gate_width }]
}

# The enable reaches ENA from the flop's QN, through an inverter where
# synthesis needed one.
set enable_flops [list]
foreach gate $gates {
  set net [[$gate findITerm ENA] getNet]
  while { $net != "NULL" } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [string match "SDF*" [[$inst getMaster] getName]] } {
      lappend enable_flops $inst
      break
    }
    set net [[lindex [load_iterms_of_inst $inst] 0] getNet]
  }
}
set x [expr { $centroid_x - $cluster_width / 2 }]
set flop_y [expr { $centroid_y - $row_height }]
foreach flop $enable_flops {
  place_at $block $flop $x $flop_y
  set x [expr { $x + [[$flop getMaster] getWidth] }]
}

# ----------------------------------------------------------------------------
# Trunk from the root mux to the cluster
# ----------------------------------------------------------------------------
# The mux stands under the core_clk pin; buffers follow the straight line to
# the cluster at most one segment apart, the last one driving the gates and
# the ungated branch.
set clock_pin [[$block findBTerm core_clk] getBBox]
set pin_x [expr { ([$clock_pin xMin] + [$clock_pin xMax]) / 2 }]
set core_top [[$block getCoreArea] yMax]
place_at $block $mux $pin_x [expr { $core_top - $row_height }]

lassign [inst_center $mux] mux_x mux_y
set distance [ord::dbu_to_microns [expr { abs($mux_x - $centroid_x) + abs($mux_y - $centroid_y) }]]
set segments [expr { max(1, int(ceil($distance / $trunk_segment))) }]

set trunk_master [$db findMaster $trunk_cell]
set gate_loads [lmap gate $gates { $gate findITerm CLK }]
set other_loads [list]
foreach iterm [load_iterms $root_net] {
  if { [lsearch -exact $gate_loads $iterm] < 0 && [$iterm getInst] != $mux } {
    lappend other_loads $iterm
  }
}

# The mux only drives the first buffer beside it, because its output is too
# weak for a segment of wire.
set trunk_net $root_net
set trunk_buffers [list]
for { set stage 0 } { $stage <= $segments } { incr stage } {
  set fraction [expr { double($stage) / $segments }]
  set x [expr { round($mux_x + ($centroid_x - $mux_x) * $fraction) }]
  set y [expr { round($mux_y + ($centroid_y - $mux_y) * $fraction) }]
  if { $stage == 0 } {
    set y [expr { $mux_y - $row_height }]
  } elseif { $stage == $segments } {
    set y [expr { $centroid_y + $row_height }]
  }
  set index [expr { $stage + 1 }]
  set buffer [make_buffer $block $trunk_master core_clk_trunk_$index $x $y $trunk_net core_clk_trunk_net_$index]
  lappend trunk_buffers $buffer
  set trunk_net [output_net $buffer]
}

foreach iterm $gate_loads {
  $iterm disconnect
  $iterm connect $trunk_net
}

# Ungated branch for u_sched, the enable flops and the reset synchronizer
set branch_master [$db findMaster $branch_cell]
set ungated [make_buffer $block $branch_master core_clk_ungated_driver \
  [expr { $centroid_x + $cluster_width / 2 }] $centroid_y $trunk_net core_clk_ungated]
set ungated_net [output_net $ungated]
foreach iterm $other_loads {
  $iterm disconnect
  $iterm connect $ungated_net
}
foreach {name net_name} $sram_clocks {
  if { $net_name == [$root_net getName] } {
    dict set sram_clocks $name [$ungated_net getName]
  }
}
utl::info FLW 934 [format "Trunk of %d buffers over %.1f um, %d gates, %d ungated loads." \
  [llength $trunk_buffers] $distance [llength $gates] [llength $other_loads]]

# ----------------------------------------------------------------------------
# Legalize and hold the trunk
# ----------------------------------------------------------------------------
detailed_placement
foreach inst [concat [list $mux $ungated] $gates $trunk_buffers $enable_flops] {
  $inst setPlacementStatus FIRM
}

# Trunk nets at double spacing and the default width. The deck bars M4 to
# M7 wires whose width is an even multiple of the minimum (M4.W.3 to
# M7.W.3); drawn so on Full 02 by the ECO trial, insertion at SS was 312.3 ps
# against 315.3 at double width.
create_ndr -name clock_trunk -spacing { *2 } -width { *1 }
foreach net_name [concat [list [$root_net getName]] [lmap buffer $trunk_buffers { [output_net $buffer] getName }]] {
  assign_ndr -ndr clock_trunk -net $net_name
}

# ----------------------------------------------------------------------------
# Branches below the cluster
# ----------------------------------------------------------------------------
# The tree builder skips the single-load trunk nets and grows the branches
# from the cluster, balancing local gates against their flops. The cluster is
# restored after the tree, from names kept in the database.
keep_property $block luino_cluster_net [$trunk_net getName]
keep_property $block luino_cluster_loads [concat [lmap gate $gates { list [$gate getName] CLK }] \
  [list [list [$ungated getName] A]]]
keep_property $block luino_branch_nets [concat [lmap gate $gates { [output_net $gate] getName }] \
  [list [$ungated_net getName]]]
keep_property $block luino_other_roots [lmap mux {u_cfg_mux u_noc_mux} {
  [output_net [find_inst_or_fail $block u_clocks/$mux/u_mux]] getName
}]
keep_property $block luino_sram_clocks $sram_clocks

# ----------------------------------------------------------------------------
# Tree builder arguments
# ----------------------------------------------------------------------------
# Trees are built on the branches and the other clock roots only; local gates
# stay leaves of their branch and are moved up a level after the tree.
set tree_nets [concat [lmap gate $gates { [output_net $gate] getName }] \
  [list [$ungated_net getName]] [kept_property $block luino_other_roots]]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets $tree_nets]
