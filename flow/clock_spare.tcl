# ============================================================================
# clock_spare.tcl : spare leaf loads at the advance controllers
# ============================================================================

# The functional ECO adds three flip-flops to each advance controller and
# must clock them from leaves of this tree. The tree fills its leaves to the
# fanout limit of 8, so the leaf nearest each controller's lag registers is
# split: a twin of its buffer on the same parent net takes half of its sinks,
# and both leaves keep four loads free. Sourced from post_cts.tcl after the
# SRAM clock pins, whose list of parent nets with room it uses.

set spare_dbu [$block getDbUnitsPerMicron]

foreach controller {u_advance_l0 u_advance_l1} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${controller}.* $name]} continue
    if {![regexp {\.(demand|loaded_pair|window_valid)} $name]} continue
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    lassign [centre_of [$inst getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    utl::error FLW 954 "$controller has no lag registers to place a spare leaf at"
  }
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  # Nearest ungated core_clk leaf with at least six sinks under a parent
  # with room for one more buffer
  set best ""
  set best_distance 0
  foreach parent $parents {
    lassign $parent net port loads leaf_buffers
    if {$port ne "core_clk" || $loads >= $fanout} continue
    foreach leaf_buffer $leaf_buffers {
      set leaf_net [[$leaf_buffer findITerm X] getNet]
      set sinks [lmap iterm [$leaf_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $sinks] < 6} continue
      lassign [centre_of [$leaf_buffer getBBox]] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $parent $leaf_buffer $sinks]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 955 "$controller finds no core_clk leaf to split"
  }
  lassign $best parent leaf_buffer sinks

  # The eastern half of the sinks moves to the twin
  set sinks [lsort -integer -index 1 [lmap iterm $sinks { list $iterm [lindex [centre_of [[$iterm getInst] getBBox]] 0] }]]
  set moved [lrange $sinks [expr {[llength $sinks] / 2}] end]

  set twin [odb::dbInst_create $block [$leaf_buffer getMaster] "${controller}_spare_leaf"]
  set net  [odb::dbNet_create $block "${controller}_spare_leaf_clk"]
  $net setSigType CLOCK
  [$twin findITerm A] connect [lindex $parent 0]
  [$twin findITerm X] connect $net
  set xs {}
  set ys {}
  foreach entry $moved {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $net
    lassign [centre_of [[$iterm getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  $twin setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $twin setPlacementStatus PLACED

  set index [lsearch -exact $parents $parent]
  lset parents $index 2 [expr {[lindex $parent 2] + 1}]
  utl::info FLW 953 [format "%s: %s split, %d of its %d sinks on %s, %.0f um from the lag registers" \
    $controller [$leaf_buffer getName] [llength $moved] [llength $sinks] [$twin getName] \
    [expr {$best_distance / double($spare_dbu)}]]
}
