# ============================================================================
# cts.mk : clock tree settings of window_fetch
# ============================================================================

# Leaves of at most 8 sinks: the cells' fanout limit binds the tree too. The
# skew bound keeps the router's tree from spending skew on timing. A slew aim
# of 150 ps within the tree and at most 140 ps at the registers (4/5 of the
# sink limit) saves a level below the clock gates: with 130 ps throughout,
# the deepest gated branches reached 2.705 ns of insertion delay.
#
# Clusters up to 300 um across keep the branches behind the clock gates
# shallow. The tree builder sizes each cell by its load. With sg13g2_buf_16
# forced throughout, the 407 buffers ahead of the gates, which toggle in
# every cycle, drew 7.5 of the workload's 58.3 mW (run 15); sized by load
# the tree met 2.35 ns of insertion delay and 0.41 ns of skew at the slow
# corner, against 2.22 and 0.34 ns, for 1.5 mW less (run 16).
#
# The buffers of drive 1 and 2 are left out. Chosen by load they stood
# first behind the clock gates, whose weak outputs then gave the gated
# branches 0.62 ns of skew once 400 gates were in (run 17, over the 0.6 ns
# limit); without them the skew was 0.46 ns, for 0.3 mW.
export CTS_ARGS               = -sink_clustering_size 8 -sink_clustering_max_diameter 300 \
                                -max_skew 0.3 -max_slew 0.15 -max_sink_slew 0.175 -repair_clock_nets \
                                -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

