# ============================================================================
# scan_trace.tcl : scan chains traced in the database
# ============================================================================

proc is_scan_flop { master } {
  return [string match "SDF*" $master]
}

# Scan inputs and scan_out ports that a net reaches through buffers and
# inverters, each with the number of inversions on the way (0 or 1)
proc scan_loads { start } {
  set found [list]
  set seen [dict create]
  set queue [list [list $start 0]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue entry]
    lassign $entry net parity
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [string match "scan_out*" [$bterm getName]] } {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [is_scan_flop $master] } {
        if { $pin == "SI" } {
          lappend found [list flop $inst $parity]
        }
        continue
      }
      if { [regexp {^(BUF|HB)} $master] } {
        set step 0
      } elseif { [string match "INV*" $master] } {
        set step 1
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend queue [list [$output getNet] [expr { $parity ^ $step }]]
        }
      }
    }
  }
  return $found
}

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

if { [info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) != "" } {
  puts "NOTE database edited by $::env(SCAN_EDIT)"
  source $::env(SCAN_EDIT)
}

# A net that shares its name with an instance makes the Verilog illegal, so
# such nets are renamed in this session's copy only.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] == "NULL" } {
    continue
  }
  set suffix 0
  while { [$block findNet "${name}_net$suffix"] != "NULL" } {
    incr suffix
  }
  $net rename "${name}_net$suffix"
  incr renamed
}
if { $renamed > 0 } {
  puts "NOTE $renamed nets share their names with instances and were renamed for the netlist"
}

write_verilog $::env(SCAN_NETLIST)

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set out [open $::env(SCAN_CHAINS) w]
set scan_flops 0
foreach inst [$block getInsts] {
  # Spare flops (spare_c*) are on no chain: their inputs are tied
  if { [is_scan_flop [[$inst getMaster] getName]] && ![string match "spare_c*" [$inst getName]] } {
    incr scan_flops
  }
}
puts $out "flops $scan_flops"

for { set index 0 } { $index < $::env(SCAN_COUNT) } { incr index } {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    puts $out "chain $index broken 0 scan_in\[$index\] has no net"
    continue
  }
  set net [$bterm getNet]
  set parity 0
  set length 0
  set visited [dict create]
  set last "scan_in\[$index\]"
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      puts $out "chain $index broken $length [llength $loads] scan loads after $last"
      break
    }
    lassign [lindex $loads 0] kind target step
    set parity [expr { $parity ^ $step }]
    if { $kind == "port" } {
      puts $out "chain $index length $length parity $parity end $target"
      break
    }
    set name [$target getName]
    if { [dict exists $visited $name] } {
      puts $out "chain $index broken $length loop at $name"
      break
    }
    dict set visited $name 1
    incr length

    # SDFH stores the inverse of SI and has QN alone
    set parity [expr { $parity ^ 1 }]
    set last $name
    set net [[$target findITerm QN] getNet]
    if { $net == "NULL" } {
      puts $out "chain $index broken $length QN of $name is unconnected"
      break
    }
  }
}
close $out
