# ============================================================================
# regions.tcl : keep-outs, advance regions and the pixel output region
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc keep_out {x1 y1 x2 y2} {
  odb::dbBlockage_create [ord::get_db_block] [um $x1] [um $y1] [um $x2] [um $y2]
}

set core   [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

# The macro placer marks the channel between the queue and u_return_low as
# soft keep-out, but that channel holds both macros' pin logic.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getInstance] ne "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}

# A 5 um ring around every SRAM leaves its supply straps and pin access free.
set halo 5.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    keep_out [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
             [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]
  }
}

# ----------------------------------------------------------------------------
# Slivers between macros and the core edge
# ----------------------------------------------------------------------------

# Strips under 25 um between a pinless macro edge and the core edge or another
# macro would hold cells cut off from their logic, so they stay empty.
set sliver 25.0
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]

  if {$y1 - $core_y1 < $sliver} { keep_out $x1 $core_y1 $x2 $y1 }
  if {$core_y2 - $y2 < $sliver} { keep_out $x1 $y2 $x2 $core_y2 }
  if {$x1 - $core_x1 < $sliver} { keep_out $core_x1 $y1 $x1 $y2 }
  if {$core_x2 - $x2 < $sliver} { keep_out $x2 $y1 $core_x2 $y2 }

  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    set gap [expr {([$other_box yMin] - [$box yMax]) / double($dbu)}]
    set overlap_x1 [expr {max([$box xMin], [$other_box xMin]) / double($dbu)}]
    set overlap_x2 [expr {min([$box xMax], [$other_box xMax]) / double($dbu)}]
    if {$gap >= 0 && $gap < $sliver && $overlap_x2 > $overlap_x1} {
      keep_out $overlap_x1 $y2 $overlap_x2 [expr {$y2 + $gap}]
    }
  }
}

# ----------------------------------------------------------------------------
# Advance controllers
# ----------------------------------------------------------------------------

# Each list's controller is fenced in its half of the spine, at the mouth of
# its luma channel: the channel itself is closed above and below by macros,
# so all its wiring leaves through the mouth, and it keeps its room for the
# capture registers and write buffers. The fence stands upright, centred on
# the channel, and is sized for 50% density, which leaves the region below
# 60% after repair and an ECO. At 45% the fences filled the spine up to the
# centre band, where every wire out of the spine turns, and global routing
# overflowed there.
set fill 0.50

proc macro_box {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${wrapper}.*" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 923 "No macro inside $wrapper"
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# The spine is split evenly between the two controllers.
set spine_west   [expr {[microns [[macro_box u_bank_l0_even] xMax]] + $halo}]
set spine_east   [expr {[microns [[macro_box u_bank_l1_even] xMin]] - $halo}]
set spine_middle [expr {($spine_west + $spine_east) / 2.0}]
set spine_bottom $core_y1
set spine_top    [expr {[microns [[macro_box u_bank_l0_chroma] yMax]] + $halo}]

# Synthesis leaves about 750 cells of each controller's grant logic at the
# top level, since they join it to other units. Placed freely, they sat in
# the luma channel at its mouth and crossed the mouth with some 340 nets, so
# a top-level cell whose neighbours of known unit lie mostly in one
# controller joins that controller's region. Three passes let chains of such
# cells follow.
set serves [dict create]
set top_cells {}
foreach inst [$block getInsts] {
  if {[string first . [$inst getName]] < 0 && ![[$inst getMaster] isBlock]} {
    lappend top_cells $inst
  }
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $top_cells {
    set count [dict create]
    set total 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set name [$neighbour getName]
        if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
          dict incr count $unit
          incr total
        } elseif {[dict exists $serves $name]} {
          dict incr count [dict get $serves $name]
          incr total
        }
      }
    }
    foreach unit {u_advance_l0 u_advance_l1} {
      if {[dict exists $count $unit] && 2 * [dict get $count $unit] > $total} {
        dict set serves [$inst getName] $unit
      }
    }
  }
}

foreach {list spine_side} {l0 east l1 west} {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "u_advance_${list}.*" $name] ||
        ([dict exists $serves $name] && [dict get $serves $name] eq "u_advance_${list}")} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
  }
  if {![llength $members]} {
    utl::warn FLW 921 "u_advance_${list} has no cells, so it gets no region"
    continue
  }

  # The fence keeps 5 um from the halo at the mouth, where the channel's
  # wires turn into the spine.
  if {$spine_side eq "east"} {
    set x1 [expr {$spine_west + 5.0}]
    set x2 [expr {$spine_middle - 1.0}]
  } else {
    set x1 [expr {$spine_middle + 1.0}]
    set x2 [expr {$spine_east - 5.0}]
  }
  set channel_middle [expr {([microns [[macro_box u_bank_${list}_even] yMax]] + \
                             [microns [[macro_box u_bank_${list}_odd] yMin]]) / 2.0}]
  set height [expr {min($area / $fill / ($x2 - $x1), $spine_top - $spine_bottom)}]
  set y1 [expr {max($spine_bottom, $channel_middle - $height / 2.0)}]
  set y2 [expr {min($spine_top, $y1 + $height)}]
  set y1 [expr {$y2 - $height}]

  set density [expr {$area / (($x2 - $x1) * $height)}]
  if {$density > $fill + 0.005} {
    utl::warn FLW 924 [format "u_advance_%s fills its spine half to %.0f%%" $list [expr {100 * $density}]]
  }

  set region [odb::dbRegion_create $block advance_${list}]
  odb::dbBox_create $region [um $x1] [um $y1] [um $x2] [um $y2]
  set group [odb::dbGroup_create $region advance_${list}]
  foreach inst $members {
    $group addInst $inst
  }

  # Every wire out of the spine crosses the fence's top edge, so a band of
  # rows above it stays free of cells.
  keep_out $x1 $y2 $x2 [expr {$y2 + 15.0}]

  utl::info FLW 922 [format "advance_%s: %d cells, %.0f um2 in %.0f x %.0f um at (%.1f, %.1f)" \
    $list [llength $members] $area [expr {$x2 - $x1}] [expr {$y2 - $y1}] $x1 $y1]
}

# ----------------------------------------------------------------------------
# Pixel output
# ----------------------------------------------------------------------------

# The merge, skid and output registers are kept along the east edge behind
# the pixel pins. Placed freely, list 0's output registers sat beside its
# aligner, about 2 mm from their pins. The region is 200 um wide, because
# across the whole east strip it crowded list 1's aligner out to the west.
set strip_west [expr {$core_x2 - 200.0}]
set region [odb::dbRegion_create $block pixel_output]
odb::dbBox_create $region [um $strip_west] [um 490.0] [um $core_x2] [um 1570.0]
set group [odb::dbGroup_create $region pixel_output]
foreach inst [$block getInsts] {
  if {[string match "u_pixel_output.*" [$inst getName]]} {
    $group addInst $inst
  }
}
