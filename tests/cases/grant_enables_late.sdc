# ============================================================================
# grant_enables_late.sdc : advance gate enables due 1.245 ns before the edge
# ============================================================================

source [file join [file dirname [info script]] ../../constraints/window_fetch.sdc]

set_max_delay -from [all_registers -clock_pins] -to [get_pins -of_objects \
    [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" u_advance_l*] -filter "lib_pin_name == GATE"] 7.45
