# ============================================================================
# chroma_column_halved.sed : chroma columns counted in 32-byte units
# ============================================================================

s/^\(  assign chroma_column_min *= \)chroma_first\[9:3\];/\1chroma_first[10:4];/
