#!/usr/bin/env bash
# ============================================================================
# sim_jobs.sh : testbench runs side by side, each judged
# ============================================================================

# Arguments: work folder, then a job file with one run a line: the log's
# name, the file list and the plusargs. SIM_COMMAND is the simulator command,
# which takes a file list and then plusargs. SIM_JOBS runs go side by side.

set -euo pipefail
cd "$(dirname "$0")/.."

work=$1
job_file=$2
jobs=${SIM_JOBS:-4}
: "${SIM_COMMAND:?SIM_COMMAND must give the simulator command}"

[ -s "$job_file" ] || { echo "sim_jobs: job file $job_file is missing or empty"; exit 1; }
while read -r name list _; do
  [ -f "$list" ] || { echo "sim_jobs: file list $list of $name is missing"; exit 1; }
done < "$job_file"

run_one() {
  local name=$1
  local list=$2
  shift 2
  local log=$work/$name.log
  local status=0
  $SIM_COMMAND "$list" "$@" > "$log" 2> "$work/$name.err" || status=$?
  echo "$status" > "$work/$name.exit"
}
export -f run_one
export work SIM_COMMAND

xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' run_one < "$job_file"

# A run passes when the simulator exits with 0 and the bench's last line is
# BENCH PASS. The lag observer of the ECO bench may print its summary after
# that line, from its final block.
failed=0
while read -r name list plusargs; do
  log=$work/$name.log
  last=$(grep -v '^INFO lag over the whole simulation' "$log" | tail -n 1)
  if [ "$(cat "$work/$name.exit")" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    echo "PASS $name ($plusargs)"
  else
    echo "FAIL $name ($plusargs), see $log"
    failed=$((failed + 1))
  fi
  grep -h '^FIGURE' "$log" | sed 's/^/  /' || true
done < "$job_file"

if [ "$failed" -gt 0 ]; then
  echo "sim_jobs: $failed runs failed"
  exit 1
fi
