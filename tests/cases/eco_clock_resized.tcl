# ============================================================================
# eco_clock_resized.tcl : ECO change that resizes a clock leaf's buffer
# ============================================================================

# The ECO stage must refuse it, since the clock tree is frozen.
foreach {net leaf} $leaves {
  set buffer [lindex $leaf 0]
  if {[[$buffer getMaster] getName] eq "sg13g2_buf_4"} {
    $buffer swapMaster [$db findMaster sg13g2_buf_2]
    break
  }
}
