# ============================================================================
# window_fetch_eco.toml : sign-off configuration of the ECO revision
# ============================================================================

include = ["signoff/window_fetch.limits.toml", "signoff/feed_points.toml", "signoff/window_fetch.common.toml"]
name    = "window_fetch-eco"
design  = "build/eco/tree/design.json"
patience = 3

# The patched tree and its synthesis come from make eco_tree and eco_synth,
# the layout from make eco_rev on the base's routed database.
[files]
synth = "build/eco/synth/window_fetch.v"
def   = "build/eco_rev/final/window_fetch.def"
gds   = "build/eco_rev/final/window_fetch.gds"

# Frozen parts
[frozen]
start  = "build/final/window_fetch.def"
keep   = ["clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["u_advance_l0.lag_phase*", "u_advance_l0.read_hold*", "u_advance_l1.lag_phase*", "u_advance_l1.read_hold*"]
reason = "the ECO's six flip-flops are new sinks of existing clock leaves, as the change requires"

# Goals of the revision
[[goal]]
figure = "eco_cells_added_or_moved"
value  = "cells_added + cells_moved"
max    = 150

# The base revision takes 420.3 cycles a macroblock on the high-motion run
# of this command's bench (signoff/window_fetch.toml, RTL and bench of
# 28c24cd), and the ECO revision must take fewer.
[[goal]]
figure = "bench_high_motion_cycles_per_macroblock"
max    = 420.2
