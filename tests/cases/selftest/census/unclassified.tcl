# ============================================================================
# unclassified.tcl : one hold buffer left without a driver
# ============================================================================

# The input net of the first hold buffer is replaced by a new net that
# nothing drives, so the census finds no start for it.
foreach inst [$block getInsts] {
  if { [regexp {(^|/)hold[0-9]+$} [$inst getName]] } {
    set input [$inst findITerm A]
    $input disconnect
    $input connect [odb::dbNet_create $block census_undriven]
    break
  }
}
