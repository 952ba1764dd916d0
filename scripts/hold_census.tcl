# ============================================================================
# hold_census.tcl : hold buffers counted by path and clock tree
# ============================================================================

set census_failures 0
set report_lines [list]

proc emit { line } {
  global report_lines
  puts $line
  lappend report_lines $line
}

proc fail { message } {
  global census_failures
  emit "FAIL $message"
  incr census_failures
}

proc finish {} {
  global census_failures report_lines
  if { $census_failures == 0 } {
    emit "HOLD_CENSUS PASS"
  } else {
    emit "HOLD_CENSUS FAIL $census_failures"
  }
  if { [info exists ::env(CENSUS_REPORT)] && $::env(CENSUS_REPORT) != "" } {
    file mkdir [file dirname $::env(CENSUS_REPORT)]
    set channel [open $::env(CENSUS_REPORT) w]
    puts $channel [join $report_lines "\n"]
    close $channel
  }
  exit [expr { $census_failures == 0 ? 0 : 1 }]
}

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
set kind_cache [dict create]

proc master_kind { master } {
  global kind_cache
  set name [$master getName]
  if { [dict exists $kind_cache $name] } {
    return [dict get $kind_cache $name]
  }
  if { [$master isBlock] } {
    set kind sram
  } elseif { [regexp {^(DFF|SDF)} $name] } {
    set kind flop
  } elseif { [string match "ICG*" $name] } {
    set kind gate
  } elseif { [regexp {^(BUF|HB|INV|CKINV)} $name] } {
    set kind buffer
  } elseif { [string match "TIE*" $name] } {
    set kind tie
  } else {
    set kind logic
  }
  dict set kind_cache $name $kind
  return $kind
}

proc inst_kind { inst } {
  return [master_kind [$inst getMaster]]
}

proc is_hold_buffer { inst } {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc input_iterms { inst } {
  set found [list]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend found $iterm
    }
  }
  return $found
}

proc output_nets { inst } {
  set found [list]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend found [$iterm getNet]
    }
  }
  return $found
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
set functional_clocks {core_clk cfg_clk noc_clk}
set regional_gates {
  u_clocks/u_gate_ingress/u_icg
  u_clocks/u_gate_memwr/u_icg
  u_clocks/u_gate_memrd/u_icg
  u_clocks/u_gate_frame/u_icg
}
set tree_cache [dict create]

# Functional clock roots behind a clock net, each as clock/branch. Clock
# gates are followed through their CLK pin alone, and the branch is the
# regional gate nearest the root, or "ungated".
proc clock_trees { net } {
  global tree_cache functional_clocks regional_gates
  set key [$net getName]
  if { [dict exists $tree_cache $key] } {
    return [dict get $tree_cache $key]
  }
  dict set tree_cache $key {}

  set trees [list]
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] in $functional_clocks } {
      lappend trees "[$bterm getName]/ungated"
    }
  }
  set driver [net_driver $net]
  if { $driver != "" } {
    set inst [$driver getInst]
    set kind [inst_kind $inst]
    if { $kind == "gate" } {
      set upstream [clock_trees [[$inst findITerm CLK] getNet]]
      if { [$inst getName] in $regional_gates } {
        regsub {^u_clocks/(u_gate_[a-z]+)/u_icg$} [$inst getName] {\1} branch
        set upstream [lmap tree $upstream { expr { [string match "*/ungated" $tree] ? "[lindex [split $tree /] 0]/$branch" : $tree } }]
      }
      lappend trees {*}$upstream
    } elseif { $kind != "flop" && $kind != "sram" } {
      foreach iterm [input_iterms $inst] {
        lappend trees {*}[clock_trees [$iterm getNet]]
      }
    }
  }
  set trees [lsort -unique $trees]
  dict set tree_cache $key $trees
  return $trees
}

# Clock tree of a flop, SRAM or clock gate, or "" when not exactly one
proc sink_tree { inst } {
  switch [inst_kind $inst] {
    flop { set pin CLK }
    gate { set pin CLK }
    sram { set pin clk }
    default { return "" }
  }
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    return ""
  }
  set trees [clock_trees [$iterm getNet]]
  if { [llength $trees] != 1 } {
    return ""
  }
  return [lindex $trees 0]
}

proc sink_domain { inst } {
  return [lindex [split [sink_tree $inst] /] 0]
}

# ----------------------------------------------------------------------------
# Path tracing
# ----------------------------------------------------------------------------
set cone_limit 400
set reset_ports {core_rst_n cfg_rst_n noc_rst_n}
set scan_ports_pattern {^scan_(in|out|en|mode)}
set data_ports_pattern {^(cw_|sym_|mem_|csr_|sfn_tick)}

proc is_reset_inst { inst } {
  return [string match "u_clocks/u_*_rst_sync/*" [$inst getName]]
}

# Endpoints fed by a net through buffers and inverters, as {kind object pin}.
# A logic input ends the trace and is reported as such.
proc fanout_ends { net } {
  set ends [list]
  set seen [dict create]
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    if { [dict exists $seen $current] } {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend ends [list port [$bterm getName] ""]
      }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set kind [inst_kind $inst]
      if { $kind == "buffer" } {
        lappend queue {*}[output_nets $inst]
      } else {
        lappend ends [list $kind $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return $ends
}

# Timing endpoints behind a logic input, through any logic, or "" when the
# cone is wider than the limit
proc logic_ends { inst } {
  global cone_limit
  set ends [list]
  set seen [dict create]
  set queue [output_nets $inst]
  set visited 0
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    if { [dict exists $seen $current] } {
      continue
    }
    dict set seen $current 1
    if { [incr visited] > $cone_limit } {
      return ""
    }
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend ends [list port [$bterm getName] ""]
      }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set kind [inst_kind $load]
      if { $kind == "buffer" || $kind == "logic" } {
        lappend queue {*}[output_nets $load]
      } else {
        lappend ends [list $kind $load [[$iterm getMTerm] getName]]
      }
    }
  }
  return [lsort -unique $ends]
}

# The start behind a net through buffers and inverters, as {kind object}
proc direct_start { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if { $driver == "" } {
      return [list none ""]
    }
    set inst [$driver getInst]
    set kind [inst_kind $inst]
    if { $kind != "buffer" } {
      return [list $kind $inst]
    }
    set inputs [input_iterms $inst]
    if { [llength $inputs] != 1 } {
      return [list none ""]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list none ""]
}

# Starts behind a logic cell through any logic, or "" when the cone is
# wider than the limit
proc logic_starts { inst } {
  global cone_limit
  set starts [list]
  set seen [dict create]
  set queue [lmap iterm [input_iterms $inst] { $iterm getNet }]
  set visited 0
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    if { [dict exists $seen $current] } {
      continue
    }
    dict set seen $current 1
    if { [incr visited] > $cone_limit } {
      return ""
    }
    set input_port 0
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        lappend starts [list port [$bterm getName]]
        set input_port 1
      }
    }
    if { $input_port } {
      continue
    }
    set driver [net_driver $current]
    if { $driver == "" } {
      continue
    }
    set source [$driver getInst]
    set kind [inst_kind $source]
    if { $kind == "buffer" || $kind == "logic" } {
      if { [is_reset_inst $source] } {
        lappend starts [list reset_logic $source]
        continue
      }
      lappend queue {*}[lmap iterm [input_iterms $source] { $iterm getNet }]
    } else {
      lappend starts [list $kind $source]
    }
  }
  return [lsort -unique $starts]
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# Class of one start and one endpoint, as {class detail}
proc pair_class { start end } {
  global reset_ports scan_ports_pattern data_ports_pattern
  lassign $start start_kind start_object
  lassign $end end_kind end_object end_pin

  if { $start_kind == "port" && [regexp $scan_ports_pattern $start_object] } {
    return [list "scan port" ""]
  }
  if { $end_kind == "port" && [regexp $scan_ports_pattern $end_object] } {
    return [list "scan port" ""]
  }
  if { $start_kind == "flop" && $end_kind == "flop" && $end_pin == "SI" } {
    return [list "shift chain hop" ""]
  }
  if { $start_kind == "port" && $start_object in $reset_ports } {
    return [list reset ""]
  }
  if { $start_kind in {flop logic reset_logic} && [is_reset_inst $start_object] } {
    return [list reset ""]
  }
  if { $end_kind == "flop" && [is_reset_inst $end_object] } {
    return [list reset ""]
  }
  if { $start_kind == "port" } {
    if { [regexp $data_ports_pattern $start_object] } {
      return [list port ""]
    }
    return [list "" "start port $start_object"]
  }
  if { $end_kind == "port" } {
    if { [regexp $data_ports_pattern $end_object] } {
      return [list port ""]
    }
    return [list "" "end port $end_object"]
  }
  if { $start_kind == "tie" } {
    return [list "functional (constant)" ""]
  }
  if { $start_kind ni {flop sram} } {
    return [list "" "start $start_kind"]
  }
  set start_domain [sink_domain $start_object]
  set end_domain   [sink_domain $end_object]
  if { $start_domain == "" || $end_domain == "" } {
    return [list "" "no single clock domain"]
  }
  if { $start_domain != $end_domain } {
    return [list crossing "$start_domain to $end_domain"]
  }
  if { $end_kind == "sram" } {
    return [list "functional" "SRAM pin"]
  }
  if { $end_kind == "flop" && $end_pin == "D" } {
    return [list "functional" "D pin"]
  }
  return [list "functional" "other"]
}

# Class of one hold buffer, as a dict of class, detail, trees, start and ends
proc classify { buffer } {
  set inputs [input_iterms $buffer]
  set outputs [output_nets $buffer]
  if { [llength $inputs] != 1 || [llength $outputs] != 1 } {
    return [dict create class "" detail "not connected as a buffer" trees {} start {} ends {}]
  }
  set start [direct_start [[lindex $inputs 0] getNet]]
  set direct_ends [fanout_ends [lindex $outputs 0]]
  if { [llength $direct_ends] == 0 } {
    return [dict create class "" detail "feeds no endpoint" trees {} start $start ends {}]
  }

  # Shift chain hop
  set shift [expr { [lindex $start 0] == "flop" }]
  foreach end $direct_ends {
    if { [lindex $end 0] != "flop" || [lindex $end 2] != "SI" } {
      set shift 0
    }
  }

  # Endpoints behind logic
  set ends [list]
  foreach end $direct_ends {
    if { [lindex $end 0] != "logic" } {
      lappend ends $end
      continue
    }
    set behind [logic_ends [lindex $end 1]]
    if { $behind == "" } {
      lappend ends [list wide [lindex $end 1] [lindex $end 2]]
    } else {
      lappend ends {*}$behind
    }
  }
  set ends [lsort -unique $ends]

  # Clock trees of the endpoints
  set trees [list]
  foreach end $ends {
    lassign $end kind object
    switch $kind {
      port { lappend trees "output port" }
      wide { lappend trees "unresolved" }
      default {
        set tree [sink_tree $object]
        lappend trees [expr { $tree == "" ? "unresolved" : $tree }]
      }
    }
  }
  set trees [lsort -unique $trees]

  if { $shift } {
    return [dict create class "shift chain hop" detail "" trees $trees start $start ends $ends]
  }

  # Starts behind logic
  set logic_start [expr { [lindex $start 0] in {logic gate} && ![is_reset_inst [lindex $start 1]] }]
  set starts [list $start]
  if { $logic_start } {
    set starts [logic_starts [lindex $start 1]]
  }

  # Each endpoint's class over the starts
  set classes [dict create]
  foreach end $ends {
    if { [lindex $end 0] == "wide" } {
      set end_classes [list]
      foreach one $starts {
        set pair [pair_class $one [list port "" ""]]
        lappend end_classes [expr { [lindex $pair 0] in {"scan port" reset port} ? $pair : [list functional "other"] }]
      }
    } else {
      set end_classes [lmap one $starts { pair_class $one $end }]
    }
    set end_classes [lsort -unique $end_classes]
    if { $logic_start && $starts == "" } {
      set end_classes [list [list "functional (logic start)" "cone too wide"]]
    } elseif { $logic_start && [llength $end_classes] != 1 } {
      set found [lsort -unique [lmap pair $end_classes { lindex $pair 0 }]]
      set end_classes [list [list "functional (logic start)" [join $found " or "]]]
    }
    foreach pair $end_classes {
      lassign $pair class detail
      if { $class == "" } {
        return [dict create class "" detail $detail trees $trees start $start ends $ends]
      }
      dict lappend classes $class $detail
    }
  }

  if { [dict size $classes] == 1 } {
    set class [lindex [dict keys $classes] 0]
    set details [lsort -unique [dict get $classes $class]]
    set detail [expr { [llength $details] == 1 ? [lindex $details 0] : "other" }]
    if { $class == "crossing" && [llength $details] > 1 } {
      set detail "several"
    }
    return [dict create class $class detail $detail trees $trees start $start ends $ends]
  }
  set mix [list]
  foreach class [lsort [dict keys $classes]] {
    lappend mix $class
  }
  return [dict create class mixed detail [join $mix " + "] trees $trees start $start ends $ends]
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
if { [setting CENSUS_REPORT] == "" } {
  fail "CENSUS_REPORT is not set"
  finish
}
set database [setting CENSUS_DB]
set before   [setting CENSUS_BEFORE]
set tree_db  [setting CENSUS_TREE_DB]
set libs     [setting CENSUS_LIBS]
set sdc      [setting CENSUS_SDC flow/constraints/luino_fba_func.sdc]
set rc_file  [setting CENSUS_RC]
set listing  [setting CENSUS_LIST "[file rootname $::env(CENSUS_REPORT)]_buffers.txt"]

if { $database == "" } {
  fail "CENSUS_DB is not set"
  finish
}
set needed [list $database]
if { $before != "" } {
  lappend needed $before
}
if { $tree_db != "" } {
  if { $libs == "" } {
    fail "CENSUS_TREE_DB needs CENSUS_LIBS"
    finish
  }
  lappend needed $tree_db $sdc {*}$libs
  if { $rc_file != "" } {
    lappend needed $rc_file
  }
}
foreach path $needed {
  if { ![file exists $path] } {
    fail "$path is missing"
    finish
  }
}

emit [format "%-24s %s" database $database]
emit [format "%-24s %s" "counted against" [expr { $before == "" ? "nothing (every hold buffer)" : $before }]]

# A Tcl error below ends the census as a failure with its message
if { [catch {

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
proc open_block { path } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if { [$db getChip] == "NULL" || [[$db getChip] getBlock] == "NULL" } {
    return ""
  }
  return [[$db getChip] getBlock]
}

set block [open_block $database]
if { $block == "" } {
  fail "$database holds no block"
  finish
}
set dbu [$block getDbUnitsPerMicron]

# An edit script changes this session's copy only, for the self-tests
set edit [setting CENSUS_EDIT]
if { $edit != "" } {
  if { ![file exists $edit] } {
    fail "$edit is missing"
    finish
  }
  emit [format "%-24s %s" "edited by" $edit]
  source $edit
}

set earlier [dict create]
if { $before != "" } {
  set before_block [open_block $before]
  if { $before_block == "" } {
    fail "$before holds no block"
    finish
  }
  foreach inst [$before_block getInsts] {
    if { [is_hold_buffer $inst] } {
      dict set earlier [$inst getName] 1
    }
  }
  emit [format "%-24s %d" "hold buffers before" [dict size $earlier]]
}

set all_hold 0
set spare_cells 0
set buffers [list]
foreach inst [$block getInsts] {
  if { [string match "spare_c*" [$inst getName]] } {
    incr spare_cells
    continue
  }
  if { ![is_hold_buffer $inst] } {
    continue
  }
  incr all_hold
  if { ![dict exists $earlier [$inst getName]] } {
    lappend buffers $inst
  }
}
set removed 0
foreach name [dict keys $earlier] {
  if { [$block findInst $name] == "NULL" } {
    incr removed
  }
}
emit [format "%-24s %d" "hold buffers in database" $all_hold]
emit [format "%-24s %d (not counted: none is a hold buffer)" "spare cells in database" $spare_cells]
if { $before != "" } {
  emit [format "%-24s %d" "removed since before" $removed]
}
emit [format "%-24s %d" "hold buffers counted" [llength $buffers]]
if { $all_hold == 0 } {
  fail "no hold<N> instance in $database"
  finish
}
if { [llength $buffers] == 0 } {
  emit "NOTE no hold buffer is new against the earlier database, so there is nothing to count"
  finish
}

# ----------------------------------------------------------------------------
# Census
# ----------------------------------------------------------------------------
set class_count  [dict create]
set tree_count   [dict create]
set cross_count  [dict create]
set master_count [dict create]
set master_area  [dict create]
set unclassified 0
set list_channel [open $listing w]
puts $list_channel [format "%-44s %-22s %-28s %-30s %-24s %-60s %s" buffer cell class detail tree start ends]

foreach buffer $buffers {
  set result [classify $buffer]
  set class  [dict get $result class]
  set detail [dict get $result detail]
  set trees  [dict get $result trees]
  set tree   [expr { [llength $trees] == 1 ? [lindex $trees 0] : "mixed" }]
  lassign [dict get $result start] start_kind start_object
  set start_name [expr { $start_kind in {port none} ? $start_object : [$start_object getName] }]

  set master [$buffer getMaster]
  dict incr master_count [$master getName]
  if { ![dict exists $master_area [$master getName]] } {
    dict set master_area [$master getName] [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }

  if { $class == "" } {
    fail "[$buffer getName] cannot be classified: $detail"
    incr unclassified
    set class unclassified
  }
  set row $class
  if { $detail != "" } {
    set row "$class: $detail"
  }
  dict incr class_count $row
  dict incr tree_count $tree
  dict incr cross_count [list $class $tree]
  set pins [dict create]
  foreach end [dict get $result ends] {
    lassign $end kind object pin
    dict incr pins [expr { $kind == "flop" ? $pin : $kind }]
  }
  set pins [join [lmap {pin count} $pins { list "$pin:$count" }] " "]
  puts $list_channel [format "%-44s %-22s %-28s %-30s %-24s %-60s %s" [$buffer getName] [$master getName] $class $detail $tree "$start_kind $start_name" $pins]
}
close $list_channel

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
proc share { count total } {
  return [format "%5.1f %%" [expr { 100.0 * $count / $total }]]
}

proc table { title counts total } {
  emit ""
  emit $title
  emit [string repeat - 72]
  foreach {row count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    emit [format "%-52s %7d %9s" $row $count [share $count $total]]
  }
  emit [format "%-52s %7d" total $total]
}

set total [llength $buffers]
table "By class" $class_count $total
table "By clock tree of the endpoints" $tree_count $total

emit ""
emit "Class by clock tree"
emit [string repeat - 72]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $cross_count] {
  lassign $key class tree
  emit [format "%-30s %-24s %7d" $class $tree $count]
}

emit ""
emit "By cell"
emit [string repeat - 72]
set area_total 0.0
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $master_count] {
  set area [expr { $count * [dict get $master_area $name] }]
  set area_total [expr { $area_total + $area }]
  emit [format "%-30s %7d %12.2f um2" $name $count $area]
}
emit [format "%-30s %7d %12.2f um2" total $total $area_total]

# ----------------------------------------------------------------------------
# Shift chain hops
# ----------------------------------------------------------------------------
set counted [dict create]
foreach buffer $buffers {
  dict set counted [$buffer getName] 1
}

# Every flop-to-flop scan connection, with the counted hold buffers on it
set hops [list]
foreach inst [$block getInsts] {
  if { [inst_kind $inst] != "flop" } {
    continue
  }
  set iterm [$inst findITerm SI]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    continue
  }
  set net [$iterm getNet]
  set on_hop [list]
  set launch ""
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      break
    }
    set driver [net_driver $net]
    if { $driver == "" } {
      break
    }
    set source [$driver getInst]
    set kind [inst_kind $source]
    if { $kind == "flop" } {
      set launch $source
      break
    }
    if { $kind != "buffer" } {
      break
    }
    if { [dict exists $counted [$source getName]] } {
      lappend on_hop [$source getName]
    }
    set net [[lindex [input_iterms $source] 0] getNet]
  }
  if { $launch == "" } {
    continue
  }
  lassign [center $launch] launch_x launch_y
  lassign [center $inst] capture_x capture_y
  set distance [expr { double(abs($capture_x - $launch_x) + abs($capture_y - $launch_y)) / $dbu }]
  set same_leaf [expr { [[$launch findITerm CLK] getNet] == [[$inst findITerm CLK] getNet] }]
  lappend hops [dict create launch [$launch getName] capture [$inst getName] buffers $on_hop \
    distance $distance same_leaf $same_leaf]
}

# Clock arrival at every flop clock pin of the tree before repair. The
# constraints run in the global scope and set reset_ports again, which the
# classes above no longer need.
set arrivals [dict create]
if { $tree_db != "" } {
  foreach library $libs {
    read_liberty $library
  }
  read_db $tree_db
  if { $rc_file != "" } {
    source $rc_file
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e20 } {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  emit ""
  emit [format "%-24s %s" "arrivals from" $tree_db]
  emit [format "%-24s %s" "" "late rise at the slow corner, $sdc, placement parasitics, clock wires on M5"]
  emit [format "%-24s %d" "clock pins with arrival" [dict size $arrivals]]
}

set with_buffer 0
set missing_arrival 0
set edges {-30 -20 -10 -5 0 5 10 20 30}
set histogram [dict create]
set leaf_table [dict create]
set distance_all [dict create]
foreach hop $hops {
  set buffered [expr { [llength [dict get $hop buffers]] > 0 }]
  incr with_buffer $buffered
  set group [expr { $buffered ? "with" : "without" }]
  set leaf [expr { [dict get $hop same_leaf] ? "same leaf" : "different leaves" }]
  dict incr leaf_table [list $group $leaf]
  dict lappend distance_all $group [dict get $hop distance]

  if { $tree_db == "" } {
    continue
  }
  # The timer names a pin without the database's escapes
  set launch_pin [string map {\\ {}} "[dict get $hop launch]/CLK"]
  set capture_pin [string map {\\ {}} "[dict get $hop capture]/CLK"]
  if { ![dict exists $arrivals $launch_pin] || ![dict exists $arrivals $capture_pin] } {
    incr missing_arrival
    continue
  }
  set difference [expr { [dict get $arrivals $capture_pin] - [dict get $arrivals $launch_pin] }]
  set bin 0
  foreach edge $edges {
    if { $difference >= $edge } {
      incr bin
    }
  }
  dict incr histogram [list $group $bin]
  dict incr histogram [list "$group/$leaf" $bin]
}

proc median { values } {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if { $count == 0 } {
    return 0.0
  }
  return [lindex $sorted [expr { $count / 2 }]]
}

emit ""
emit "Shift chain hops"
emit [string repeat - 72]
emit [format "%-52s %7d" "hops (flop QN to flop SI)" [llength $hops]]
emit [format "%-52s %7d" "hops with at least one counted hold buffer" $with_buffer]
set on_hops 0
foreach hop $hops {
  incr on_hops [llength [dict get $hop buffers]]
}
emit [format "%-52s %7d" "counted hold buffers on hops (any class)" $on_hops]

emit ""
emit "Hops by leaf clock net of launch and capture flop, with and without a counted hold buffer"
emit [format "%-28s %12s %12s" "" "with" "without"]
foreach leaf {"same leaf" "different leaves"} {
  set row [list]
  foreach group {with without} {
    lappend row [expr { [dict exists $leaf_table [list $group $leaf]] ? [dict get $leaf_table [list $group $leaf]] : 0 }]
  }
  emit [format "%-28s %12d %12d" $leaf {*}$row]
}

emit ""
emit "Launch to capture distance (um)"
emit [format "%-28s %12s %12s %12s" "" "mean" "median" "max"]
foreach group {with without} {
  set values [expr { [dict exists $distance_all $group] ? [dict get $distance_all $group] : {} }]
  if { [llength $values] == 0 } {
    continue
  }
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  emit [format "%-28s %12.1f %12.1f %12.1f" "$group buffer" [expr { $sum / [llength $values] }] \
    [median $values] [tcl::mathfunc::max {*}$values]]
}

if { $tree_db == "" } {
  emit ""
  emit "NOTE CENSUS_TREE_DB is not set, so clock arrivals on the hops are not measured"
} else {
  if { $missing_arrival > 0 } {
    fail "$missing_arrival hops have no clock arrival in $tree_db"
  }
  set labels [list]
  lappend labels "< [lindex $edges 0]"
  for { set index 1 } { $index < [llength $edges] } { incr index } {
    lappend labels "[lindex $edges [expr { $index - 1 }]] .. [lindex $edges $index]"
  }
  lappend labels ">= [lindex $edges end]"
  set groups {with without "with/same leaf" "with/different leaves" "without/same leaf" "without/different leaves"}

  emit ""
  emit "Clock arrival difference capture minus launch (ps), hops by counted hold buffer"
  emit [format "%-14s %8s %8s %10s %10s %10s %10s" "" with without "with" "with" "without" "without"]
  emit [format "%-14s %8s %8s %10s %10s %10s %10s" "" "" "" "same" "diff." "same" "diff."]
  for { set bin 0 } { $bin <= [llength $edges] } { incr bin } {
    set row [list]
    foreach group $groups {
      lappend row [expr { [dict exists $histogram [list $group $bin]] ? [dict get $histogram [list $group $bin]] : 0 }]
    }
    emit [format "%-14s %8d %8d %10d %10d %10d %10d" [lindex $labels $bin] {*}$row]
  }
}

if { $unclassified > 0 } {
  emit ""
  emit "$unclassified hold buffers could not be classified"
}
emit ""
emit [format "%-24s %s" "buffer list" $listing]

} message] } {
  fail "census stopped: $message"
}
finish
