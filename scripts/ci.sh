#!/usr/bin/env bash
# ============================================================================
# ci.sh : steps of every landing, with a count of results
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOGS=$BUILD/ci
mkdir -p "$LOGS"

passed=0
failed=0
failures=()

# One step: its name, then the command. A step passes on exit 0 only.
step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - started)) s), last lines of $LOGS/$name.log:"
    tail -25 "$LOGS/$name.log"
  fi
}

# Function: lock, design, bench, coverage and mutants by the sign-off command
step signoff_function signoff run signoff/window_fetch.toml -j 8 \
     --only lock,design,bench,coverage,mutants --out "$BUILD/signoff/ci_function"

# Proofs behind the surviving mutants, and their bad cases
step mutant_proofs make BUILD="$BUILD" mutant_proofs

# Proofs and checks behind the answers to the synthesis warnings
step warning_proofs make -j 4 BUILD="$BUILD" warning_proofs

# The workload's pixel trace against the golden trace
step trace_compare make BUILD="$BUILD" trace_compare

# Reset domains of the RTL, and the check's bad and good cases
step reset_domains make BUILD="$BUILD" reset_domains

# Clock and reset rules of the testbench against their bad inputs
step reset_rules_cases make BUILD="$BUILD" reset_rules_cases

# The runs of the mends against copies of the RTL with each fault put back
step mend_cases make BUILD="$BUILD" mend_cases

# Scan capture with the resets released, both revisions, 8 and 16 slots
step scan_capture make BUILD="$BUILD" scan_capture

# Reset runs with synchronizer jitter, on the RTL and on the bad copy
step crossing_jitter make BUILD="$BUILD" crossing_jitter

# ECO revision: its bench with the lag observer and bad copies, the same
# runs by the sign-off command on the patched tree that eco_bench leaves,
# the pixel traces of both revisions, and the reset runs with jitter
step eco_bench make BUILD="$BUILD" eco_bench
step eco_signoff_bench signoff run signoff/window_fetch_eco.toml -j 8 --only design,bench \
     --out "$BUILD/signoff/ci_eco_bench"
step eco_trace make BUILD="$BUILD" eco_trace
step eco_crossing_jitter make BUILD="$BUILD" eco_crossing_jitter

# Synthesis and layout through global placement, held to the floorplan
step place make BUILD="$BUILD" place
step check_floorplan make BUILD="$BUILD" check_floorplan
step check_constraints make BUILD="$BUILD" check_constraints
step check_cases make BUILD="$BUILD" check_cases

# Equivalence of the placed netlist with the RTL
step equivalence make BUILD="$BUILD" equivalence

# Constraints and taps of the placed design by the sign-off command
step early make BUILD="$BUILD" early

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
