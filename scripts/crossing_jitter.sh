#!/usr/bin/env bash
# ============================================================================
# crossing_jitter.sh : reset runs with metastable synchronizer first stages
# ============================================================================

# Arguments: work folder, file list with the RTL, file list with the bad copy.
# JITTER_SIM is the simulator command, which takes a file list and then
# plusargs. JITTER_RUNS, JITTER_SEEDS and JITTER_JOBS choose the runs.

set -euo pipefail
cd "$(dirname "$0")/.."

work=$1
rtl_list=$2
bad_list=$3
runs=${JITTER_RUNS:-reset_phases core_reset fabric_reset}
seeds=${JITTER_SEEDS:-1 2 3 4}
jobs=${JITTER_JOBS:-2}
: "${JITTER_SIM:?JITTER_SIM must give the simulator command}"

for list in "$rtl_list" "$bad_list"; do
  [ -f "$list" ] || { echo "crossing_jitter: file list $list is missing"; exit 1; }
done

rm -rf "$work/logs"
mkdir -p "$work/logs"

# Runs
for copy in rtl bad; do
  for run in $runs; do
    for seed in $seeds; do
      echo "$copy $run $seed"
    done
  done
done > "$work/runs.txt"

run_one() {
  local copy=$1
  local run=$2
  local seed=$3
  local list=$rtl_list
  local log=$work/logs/$copy.$run.$seed.log
  local status=0
  [ "$copy" = bad ] && list=$bad_list
  $JITTER_SIM "$list" +test="$run" +jitter_seed="$seed" +period_ns=8.695 > "$log" 2>&1 || status=$?
  echo "EXIT $status" >> "$log"
}
export -f run_one
export work rtl_list bad_list JITTER_SIM

xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' run_one < "$work/runs.txt"

# Outcome of each run. A run counts only where the bench started it and the
# first stages report their counts at the end; otherwise it did not run.
outcome() {
  local log=$1
  local run=$2
  if ! grep -q "^INFO run $run," "$log" || ! grep -q "^JITTER " "$log"; then
    echo "NOT RUN"
  elif grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL\|^ERROR" "$log" && grep -q "^EXIT 0$" "$log"; then
    echo "PASS"
  else
    echo "FAIL"
  fi
}

rtl_passed=0
bad_failed=0
not_run=0
total=0
printf '%-4s %-14s %-5s %-8s %-8s %-8s %s\n' copy run seed outcome changes kept "first failure"
while read -r copy run seed; do
  log=$work/logs/$copy.$run.$seed.log
  result=$(outcome "$log" "$run")
  changes=$(awk '/^JITTER /{sum += $3} END {print sum + 0}' "$log")
  kept=$(awk '/^JITTER /{sum += $(NF-4)} END {print sum + 0}' "$log")
  first=$(grep -m1 "^BENCH FAIL\|^ERROR" "$log" || true)
  printf '%-4s %-14s %-5s %-8s %-8s %-8s %s\n' "$copy" "$run" "$seed" "$result" "$changes" "$kept" "$first"
  case "$copy $result" in
    "rtl PASS") rtl_passed=$((rtl_passed + 1)) ;;
    "bad FAIL") bad_failed=$((bad_failed + 1)) ;;
  esac
  [ "$result" = "NOT RUN" ] && not_run=$((not_run + 1))
  [ "$copy" = rtl ] && total=$((total + 1))
done < "$work/runs.txt"

echo
echo "crossing_jitter: RTL passed $rtl_passed of $total runs, bad copy failed $bad_failed of $total runs"
if [ "$not_run" -gt 0 ]; then
  echo "crossing_jitter: FAIL, $not_run runs did not run"
  exit 1
fi
if [ "$rtl_passed" -ne "$total" ] || [ "$bad_failed" -eq 0 ]; then
  echo "crossing_jitter: FAIL, the RTL must pass every run and the bad copy must fail at least one"
  exit 1
fi
echo "crossing_jitter: PASS"
