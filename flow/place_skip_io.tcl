# ============================================================================
# place_skip_io.tcl : spare islands, then scan stitching
# ============================================================================

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
