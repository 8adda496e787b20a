# ============================================================================
# chroma_bias_dropped.sed : field chroma rows without the opposite-field offset
# ============================================================================

s/assign chroma_mv_y = 13'(source_mv_y) + chroma_bias;/assign chroma_mv_y = 13'(source_mv_y);/
