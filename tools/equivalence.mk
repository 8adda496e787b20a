# ============================================================================
# equivalence.mk : equivalence steps of the ECO revision
# ============================================================================

# The ECO revision's routed netlist is proven through its synthesized
# netlist. This file is kept apart from tools.mk, whose contents are an input
# of synthesis.

# Runs inside the job's own folder, with the inputs one folder below it,
# and proves a netlist against another with the same registers.
NETLIST_EQUIVALENCE_JOB = tools/eqcheck_netlists_job.yaml

# Copy of a netlist without the scan outputs. Runs with DROP_LEFS, DROP_LIBS,
# DROP_NETLIST and DROP_OUTPUT in the environment.
SCAN_OUT_DROP_COMMAND   = $(LAYPNR) -exit tools/drop_scan_out.tcl
