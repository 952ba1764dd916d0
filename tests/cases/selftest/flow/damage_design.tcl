# ============================================================================
# damage_design.tcl : placed copy with overlapping SRAMs, an open supply and
# a functional flop whose clock pin is tied low like a spare's
# ============================================================================

read_db $::env(SELFTEST_SOURCE)
set block [ord::get_db_block]

# One read-transposer macro pushed onto its neighbour
set macro [$block findInst u_tint/u_read/u_bank0_hi/u_macro]
lassign [[$block findInst u_tint/u_read/u_bank0_lo/u_macro] getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y - 20000}]
$macro setPlacementStatus FIRM

# One buffer left without its supply
set buffer [lindex [$block getInsts] 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set buffer $inst
    break
  }
}
[$buffer findITerm VDD] disconnect

# One functional flop with its clock pin on a spare cluster's tie-low net,
# which the check accepts for spare flops only
set flop ""
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]] && ![string match "spare_c*" [$inst getName]]} {
    set flop $inst
    break
  }
}
set tie [$block findNet spare_c00_zero]
if {$flop eq "" || $tie eq "NULL"} {
  puts "damage_design: no functional flop or no spare tie net"
  exit 1
}
$tie setDoNotTouch 0
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $tie

write_db $::env(SELFTEST_OUT)
