# ============================================================================
# window_fetch.sdc : constraints of the mode that MODE names
# ============================================================================

set mode func
if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
if {$mode ni {func shift}} {
  error "window_fetch.sdc: MODE is '$mode', not func or shift"
}

source [file join [file dirname [info script]] $mode.sdc]
