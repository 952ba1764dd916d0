# ============================================================================
# spares.tcl : spare-cell clusters for metal-only ECOs
# ============================================================================
# Sourced after global placement, once the scan chains are stitched, so
# that the spares join no chain and the legalizer of the placement step puts
# them on the rows. Every spare input is held by a tie cell of its own
# cluster, the outputs stay unconnected, and the spares and their tie nets
# are dont_touch, so that no repair step uses, resizes or deletes them. The
# clock step makes them FIRM, so that no later legalization moves them.
#
# The clusters stand on a lattice over the flops: a square grid turned by
# 45 degrees, whose points lie SPARE_PITCH apart on each axis with a second
# set at the cell centres, so that every point of the plane is within half
# the pitch of a lattice point (Manhattan). A point inside a macro or its
# halo moves to the nearest row outside it; a point with no flop in reach
# is dropped, and a flop left beyond reach gets a cluster of its own. The
# pattern thus follows the logic, not the die.

set spare_block [ord::get_db_block]
set spare_db    [ord::get_db]

# Mix of one cluster: kind, master, count, and the tie that holds its inputs
# (the one that leaves the gate's off transistors stacked, for the least
# leakage). The reasons are in the specification's floorplan section.
set ::spare_mix {
  sdfh   SDFHx1_ASAP7_75t_R  3 zero
  nand2  NAND2x1_ASAP7_75t_R 3 zero
  nor2   NOR2x1_ASAP7_75t_R  3 one
  inv    INVx1_ASAP7_75t_R   4 zero
  xor2   XOR2x1_ASAP7_75t_R  1 zero
  ao22   AO22x1_ASAP7_75t_R  2 zero
  aoi21  AOI21x1_ASAP7_75t_R 1 one
  oai21  OAI21x1_ASAP7_75t_R 1 zero
  buf    BUFx8_ASAP7_75t_R   1 zero
}
set spare_tie_masters {one TIEHIx1_ASAP7_75t_R zero TIELOx1_ASAP7_75t_R}

# Lattice pitch and reach (um). A flop within the reach of a cluster centre
# stays within 25 um of each of its spares once the cluster's own width
# (about 7 um over two rows) and legalization are added.
set spare_pitch 36.0
set spare_reach 18.0

proc spare_um { dbu } { return [expr { $dbu / double([[ord::get_db_block] getDbUnitsPerMicron]) }] }
proc spare_dbu { um } { return [expr { round($um * [[ord::get_db_block] getDbUnitsPerMicron]) }] }

proc spare_is_spare { inst } { return [string match "spare_*" [$inst getName]] }

# ----------------------------------------------------------------------------
# Flops and keep-outs
# ----------------------------------------------------------------------------
set spare_flops [list]
set ::spare_keepouts [list]
set spare_halo 3.5
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set box [$inst getBBox]
    lappend ::spare_keepouts [list \
      [expr { [spare_um [$box xMin]] - $spare_halo }] [expr { [spare_um [$box yMin]] - $spare_halo }] \
      [expr { [spare_um [$box xMax]] + $spare_halo }] [expr { [spare_um [$box yMax]] + $spare_halo }]]
  } elseif { [string match "SDFH*" [$master getName]] && ![spare_is_spare $inst] } {
    set box [$inst getBBox]
    lappend spare_flops [list [spare_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
                              [spare_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  }
}
if { [llength $spare_flops] == 0 } {
  utl::error FLW 970 "Spares: no scan flop found to place spare clusters near."
}
set core [$spare_block getCoreArea]
set ::spare_core [list [expr { [spare_um [$core xMin]] + 4.0 }] [expr { [spare_um [$core yMin]] + 2.0 }] \
                     [expr { [spare_um [$core xMax]] - 4.0 }] [expr { [spare_um [$core yMax]] - 2.0 }]]

# The nearest point to (x, y) that lies in the core and outside every
# keep-out; each step leaves the keep-out at its nearest side.
proc spare_snap { x y } {
  lassign $::spare_core cx0 cy0 cx1 cy1
  for { set round 0 } { $round < 8 } { incr round } {
    set x [expr { min(max($x, $cx0), $cx1) }]
    set y [expr { min(max($y, $cy0), $cy1) }]
    set moved 0
    foreach box $::spare_keepouts {
      lassign $box x0 y0 x1 y1
      if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
        set options [list [list [expr { $x - $x0 }] $x0 $y] [list [expr { $x1 - $x }] $x1 $y] \
                          [list [expr { $y - $y0 }] $x $y0] [list [expr { $y1 - $y }] $x $y1]]
        set best [lindex [lsort -real -index 0 $options] 0]
        lassign $best distance x y
        set moved 1
      }
    }
    if { !$moved } {
      return [list $x $y]
    }
  }
  return [list $x $y]
}

proc spare_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# ----------------------------------------------------------------------------
# Cluster centres
# ----------------------------------------------------------------------------
lassign $::spare_core cx0 cy0 cx1 cy1
set centres [list]
set half [expr { $spare_pitch / 2.0 }]
for { set j 0 } { $cy0 + $j * $half <= $cy1 + $half } { incr j } {
  for { set i 0 } { $cx0 + $i * $spare_pitch <= $cx1 + $spare_pitch } { incr i } {
    set x [expr { $cx0 + $i * $spare_pitch + ($j % 2) * $half }]
    set y [expr { $cy0 + $j * $half }]
    set point [spare_snap $x $y]
    set reached 0
    foreach flop $spare_flops {
      if { [spare_distance $point $flop] <= $spare_reach } {
        set reached 1
        break
      }
    }
    if { $reached } {
      lappend centres $point
    }
  }
}
set lattice_count [llength $centres]

# Flops beyond reach, after the snapping, get a cluster at their own place
set added 0
while { 1 } {
  set far ""
  set far_distance 0.0
  foreach flop $spare_flops {
    set nearest 1e9
    foreach centre $centres {
      set nearest [expr { min($nearest, [spare_distance $flop $centre]) }]
    }
    if { $nearest > $spare_reach && $nearest > $far_distance } {
      set far $flop
      set far_distance $nearest
    }
  }
  if { $far == "" } {
    break
  }
  lappend centres [spare_snap {*}$far]
  incr added
  if { $added > 40 } {
    utl::error FLW 971 "Spares: more than 40 clusters added beyond the lattice; the reach cannot be met."
  }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Each cluster is laid out in two rows, west to east, around its centre;
# the placement step's legalizer then puts every cell on a site.
set row_height [spare_um [[[lindex [$spare_block getRows] 0] getSite] getHeight]]
set index 0
set spare_count 0
set ::spare_insts [list]
foreach centre $centres {
  set cluster [format "spare_c%02d" $index]
  lassign $centre x y
  set nets [dict create]
  set cells [list]
  foreach {tie master} $spare_tie_masters {
    set inst [odb::dbInst_create $spare_block [$spare_db findMaster $master] "${cluster}_tie_$tie"]
    set net [odb::dbNet_create $spare_block "${cluster}_$tie"]
    [$inst findITerm [expr { $tie == "one" ? "H" : "L" }]] connect $net
    dict set nets $tie $net
    lappend cells $inst
  }
  foreach {kind master count tie} $::spare_mix {
    set mobj [$spare_db findMaster $master]
    if { $mobj == "NULL" } {
      utl::error FLW 972 "Spares: master $master is not in the kit's libraries."
    }
    for { set k 0 } { $k < $count } { incr k } {
      set inst [odb::dbInst_create $spare_block $mobj "${cluster}_${kind}_$k"]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getSigType] != "SIGNAL" && [$mterm getSigType] != "CLOCK" } {
          continue
        }
        if { [$mterm getIoType] == "INPUT" } {
          # A flop holds its clock, data, scan input and scan enable low
          $iterm connect [dict get $nets [expr { $kind == "sdfh" ? "zero" : $tie }]]
        }
      }
      lappend cells $inst
      incr spare_count
    }
  }
  # The tie nets are held once every spare input is on them
  dict for {tie net} $nets {
    $net setDoNotTouch 1
  }
  # Two rows of about equal width
  set total 0.0
  foreach inst $cells {
    set total [expr { $total + [spare_um [[$inst getMaster] getWidth]] }]
  }
  set row_width [expr { $total / 2.0 }]
  set cursor [expr { $x - $row_width / 2.0 }]
  set row 0
  set used 0.0
  foreach inst $cells {
    set width [spare_um [[$inst getMaster] getWidth]]
    if { $row == 0 && $used + $width / 2.0 > $row_width } {
      set row 1
      set cursor [expr { $x - $row_width / 2.0 }]
    }
    $inst setLocation [spare_dbu $cursor] [spare_dbu [expr { $y + ($row - 0.5) * $row_height }]]
    $inst setPlacementStatus PLACED
    lappend ::spare_insts $inst
    set cursor [expr { $cursor + $width }]
    set used [expr { $used + $width }]
  }
  incr index
}
# Supplies first: a dont_touch instance takes no new connection
global_connect
foreach inst $::spare_insts {
  $inst setDoNotTouch 1
}

utl::info FLW 973 [format "Spares: %d clusters (%d on the lattice of %.0f um, %d added for flops beyond %.0f um), %d spare cells." \
  [llength $centres] $lattice_count $spare_pitch $added $spare_reach $spare_count]
