# ============================================================================
# eco_bound_kept.sed : gate-enable bound written through the enables
# ============================================================================

# The flow's bound on the advance controllers' gate enables, given as a
# -through list, is no longer matched by the ECO stage's removal.
/^set_max_delay\\$/{
n
s/-to /-through /
}
