# ============================================================================
# unmatched_port.sdc : an exception on a misspelt port
# ============================================================================

source [file join [file dirname [info script]] ../../constraints/func.sdc]

# The command valid input is quasi-static in this case.
set_false_path -from [get_ports cmd_vaild]
