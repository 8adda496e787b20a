# ============================================================================
# gate_enables_false.sdc : functional constraints with untimed gate enables
# ============================================================================

source [file join [file dirname [info script]] ../../constraints/window_fetch.sdc]

set_false_path -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] \
                                -filter "lib_pin_name == GATE"]
