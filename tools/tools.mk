# ============================================================================
# tools.mk : command lines of the synthesis, layout and equivalence tools
# ============================================================================

GATESYN = gatesyn
LAYPNR  = /usr/local/bin/laypnr
POPPY   = poppy
EQCHECK = eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Runs with SYNTH_OUT, REF_SLOTS, RTL_FILES, SYNTH_SDC and the kit's views in
# the environment.
SYNTH_COMMAND       = $(GATESYN) tools/synth.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The flow's steps run on the router in place of OpenROAD.
FLOW_OPENROAD_EXE   = $(LAYPNR)

# The router's databases open only in the router, so DEF and Verilog leave
# them here. Runs with EXPORT_DB, EXPORT_DEF, EXPORT_NETLIST and
# EXPORT_EQUIVALENCE_NETLIST in the environment.
EXPORT_COMMAND      = $(LAYPNR) -exit tools/export_layout.tcl

# Hand-off views of the routed database. Runs with HANDOFF_STEP, HANDOFF_DB,
# HANDOFF_THREADS and the step's files in the environment.
HANDOFF_COMMAND     = $(LAYPNR) -exit flow/handoff.tcl

# Workload power of a saved stage, estimated with an earlier run's activity.
# Runs with ESTIMATE_DB, ESTIMATE_SDC, ESTIMATE_STAGE, ESTIMATE_ACTIVITY,
# ESTIMATE_LIBS, ESTIMATE_RC and ESTIMATE_OUT in the environment.
ESTIMATE_COMMAND    = $(LAYPNR) -exit scripts/power_estimate.tcl

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Takes the parameters, --findings FILE, -o FILE and then the RTL files.
REFERENCE_COMMAND   = $(GATESYN) ref --top window_fetch --remove-port scan_out \
                      $(addprefix --lib ,$(KIT_CELL_SLOW_LIB) $(KIT_MACRO_SLOW_LIBS))

# Runs inside the job's own folder, with the inputs one folder below it.
EQUIVALENCE_JOB     = tools/eqcheck_job.yaml
EQUIVALENCE_COMMAND = $(EQCHECK) --config job.yaml

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Runs the testbench from a file list, with the kit's models behind their
# FUNCTIONAL switch. Arguments: file list, then plusargs.
SIM_COMMAND = $(POPPY) sim +define+FUNCTIONAL --threads 1 --top window_fetch_tb -f

# The simulator's message for a failed concurrent assertion, as a grep pattern
SIM_ASSERTION_FAILED = \[ProcAssertFail\] concurrent assertion failed

# Four-state simulation of a netlist with the kit's cell models, without
# their timing. Arguments: -f FILE and --top NAME.
FOUR_STATE_SIM = $(POPPY) sim -nospecify +define+FUNCTIONAL --threads 8 --seed 1
