# ============================================================================
# window_fetch_eco.toml : sign-off configuration of the ECO revision
# ============================================================================

include = ["signoff/window_fetch.limits.toml", "signoff/feed_points.toml", "signoff/window_fetch.common.toml"]
name    = "window_fetch-eco"
design  = "build/eco/tree/design.json"
patience = 3

# The patched tree and its synthesis come from make eco_tree and eco_synth,
# the layout from make eco_rev on the base's routed database and its spares.
[files]
synth = "build/eco/synth/window_fetch.v"
def   = "build/eco_rev/final/window_fetch.def"
gds   = "build/eco_rev/final/window_fetch.gds"

# Frozen parts
# The revision is a metal-only change on the base's spare cells: every base
# layer, the placement, the clock trees, the pins and the outline are the
# base's, and the supply grid's TopMetal1 and the free TopMetal2 keep their
# shapes.
[frozen]
start  = "build/final/window_fetch.def"
keep   = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Goals of the revision
[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_removed + cells_moved + cells_resized"
max    = 0

# The base revision takes 420.3 cycles a macroblock on the high-motion run
# of this command's bench (signoff/window_fetch.toml), and the ECO revision
# must take fewer.
[[goal]]
figure = "bench_high_motion_cycles_per_macroblock"
max    = 420.2
