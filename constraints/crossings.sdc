# ============================================================================
# crossings.sdc : resets and paths between the two clocks
# ============================================================================

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set reset_inputs [get_ports {core_rst_n fabric_rst_n}]

# Each reset asserts asynchronously into its own domain and reaches the other
# domain only through two plain synchronizer stages, so the paths from the
# pins are bounded, not timed to a clock.
set_max_delay 7.5 -ignore_clock_latency -from $reset_inputs

# Hold is meaningless on an asynchronous assertion.
set_false_path -hold -from $reset_inputs

# The other domain samples each reset pin as data in two plain stages. An
# arrival at its own clock's edge gives those paths a start, so that the
# bound above governs them.
set_input_delay 0 -clock core_clk   [get_ports core_rst_n]
set_input_delay 0 -clock fabric_clk [get_ports fabric_rst_n]

# ----------------------------------------------------------------------------
# core_clk to fabric_clk
# ----------------------------------------------------------------------------

# Request pointers and status flags cross in Gray code or as single levels into
# synchronizers, so each path is bounded below one fabric period.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# The synchronizer sees an asynchronous edge, so hold does not apply.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# ----------------------------------------------------------------------------
# fabric_clk to core_clk
# ----------------------------------------------------------------------------

# Ring write pointers and status flags cross in Gray code or as single levels
# into synchronizers, so each path is bounded below one fabric period.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# The synchronizer sees an asynchronous edge, so hold does not apply.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
