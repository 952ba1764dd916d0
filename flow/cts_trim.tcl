# ============================================================================
# cts_trim.tcl : early core_clk flops after the branch balance
# ============================================================================
# Sourced by cts_post.tcl once the branches are balanced; it uses that
# script's block, database and branch nets, and the procedures of
# cts_netlist.tcl and cts_post.tcl.
#
# The balance brings each branch's mean to the latest branch, but the tree
# builder's spread inside a branch stays. Flops that arrive more than
# trim_limit before the latest sink get a leaf buffer of their own on the
# same net, grouped by net as the early sinks are; a buffer adds about 20 ps,
# so a trimmed flop stays well before the latest sink. The round repeats
# while such flops remain, at most three times. In Full 04 the routed skew
# at the slow corner read 10.7 ps over this step's estimate (78.2 ps against
# a limit of 80 with a trim at 68 ps), so the trim is set for a routed skew
# of about 70 ps.

set trim_limit  60.0
set trim_master [$db findMaster BUFx4_ASAP7_75t_SL]
set trimmed     0

for { set round 1 } { $round <= 3 } { incr round } {
  estimate_parasitics -placement
  set arrivals [branch_arrivals $block $branch_nets]
  set all [list]
  dict for {branch values} $arrivals {
    lappend all {*}$values
  }
  set latest [tcl::mathfunc::max {*}$all]
  set earliest [tcl::mathfunc::min {*}$all]
  set early [dict create]
  set count 0
  foreach branch $branch_nets {
    foreach iterm [clock_sinks [$block findNet $branch]] {
      set inst [$iterm getInst]
      if { ![is_flop $inst] } {
        continue
      }
      if { [pin_arrival [$inst getName]/[[$iterm getMTerm] getName]] < $latest - $trim_limit } {
        dict lappend early [[$iterm getNet] getName] $iterm
        incr count
      }
    }
  }
  utl::info FLW 952 [format "Trim round %d: latest %.1f ps, earliest %.1f ps, %d flops on %d nets early." \
    $round $latest $earliest $count [dict size $early]]
  if { $count == 0 } {
    break
  }
  dict for {net_name iterms} $early {
    add_leaf_buffer $block $trim_master clock_trim_leaf_$trimmed [$block findNet $net_name] $iterms 1.0
    incr trimmed
  }
  detailed_placement
}
utl::info FLW 953 "$trimmed leaf buffers added for early flops after the balance."
