# ============================================================================
# window_fetch.toml : sign-off configuration of the base design
# ============================================================================

include = ["signoff/window_fetch.limits.toml", "signoff/feed_points.toml", "signoff/window_fetch.common.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/synth/window_fetch.v"
def   = "build/final/window_fetch.def"
gds   = "build/final/window_fetch.gds"
