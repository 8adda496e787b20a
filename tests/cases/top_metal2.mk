# ============================================================================
# top_metal2.mk : settings that route up to TopMetal2
# ============================================================================

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export IO_PLACER_H       = Metal3 Metal5
export IO_PLACER_V       = Metal2 Metal4
