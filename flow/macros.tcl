# ============================================================================
# macros.tcl : SRAM placement along the data flow
# ============================================================================

# Lower-left corners in um, on the site and row grid. The banks stand in two
# columns, list 0 west and list 1 east, with a 250 um spine between them. Each
# column's luma banks face each other across a 183 um channel, and its chroma
# bank faces north into the centre band. The queue faces north towards the
# return SRAMs, which face south. The 256x64 and 512x64 macros have all their
# pins on the bottom edge in R0, so MX turns them to the north.
#
# About 600 nets leave each luma channel through its mouth into the spine on
# Metal3 and Metal5 alone, and a 122 um channel overflowed there at global
# route by 70%. The queue stands 80 um from the west edge, because its own
# nets pass its west end on their way to its pins, and a 20 um strip there
# overflowed by up to 150%.

#   instance           x         y        orientation
set plan {
    u_bank_l0_even      380.16    37.80   MX
    u_bank_l0_odd       380.16   412.02   R0
    u_bank_l0_chroma    380.16   616.14   MX
    u_bank_l1_even     1415.04    37.80   MX
    u_bank_l1_odd      1415.04   412.02   R0
    u_bank_l1_chroma   1415.04   616.14   MX
    u_queue             100.32  1360.80   MX
    u_return_low         40.32  1580.04   R0
    u_return_high      1896.48  1580.04   R0
}

# One macro instance inside each wrapper instance
proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${wrapper}.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "$wrapper holds [llength $found] macros, not one"
  }
  return [lindex $found 0]
}

foreach {wrapper x y orientation} $plan {
  set macro [find_macro $wrapper]
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation -exact
  $macro setPlacementStatus FIRM
}
