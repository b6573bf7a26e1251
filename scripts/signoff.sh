#!/usr/bin/env bash
# Sign-off run
set -uo pipefail
export TMPDIR=/tmp

report=build/pimd/reports/own_checks.txt
mkdir -p build/pimd/reports build/pimd/logs
: > "$report"

# Run the sign-off command on the final database at both grades, each at every corner and in every mode, and
# record their figures in runs/signoff.csv for the next run's record check
echo "== signoff run signoff/pimd_150.toml --record, in the background"
signoff run signoff/pimd_150.toml -j "${SIGNOFF_JOBS:-6}" --record > build/pimd/logs/signoff_150.log 2>&1 &
grade_job=$!
echo "== signoff run signoff/pimd.toml --record"
signoff run signoff/pimd.toml -j "${SIGNOFF_JOBS:-6}" --record 2>&1 | tee build/pimd/logs/signoff.log
wait "$grade_job"
echo "== signoff run signoff/pimd_150.toml --record"
cat build/pimd/logs/signoff_150.log
verdicts=("$(tail -1 build/pimd/logs/signoff.log)" "$(tail -1 build/pimd/logs/signoff_150.log)")

# Run the project's own checks, each to the end, and note its verdict
run_check() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > "build/pimd/logs/$name.log" 2>&1; then
    echo "$name PASS" | tee -a "$report"
  else
    echo "$name FAIL" | tee -a "$report"
  fi
  tail -20 "build/pimd/logs/$name.log"
}
openroad_script="openroad -no_init -exit"
run_check scan_shift make scan-sim
run_check four_state make xsim
run_check gated_share $openroad_script scripts/gated_share.tcl
run_check clock_skew $openroad_script scripts/clock_skew.tcl
run_check utilization $openroad_script scripts/utilization.tcl
run_check stall_paths $openroad_script scripts/stall_report.tcl
run_check views make views-check

# Report the clock tree: cells by size and level, wire by net class, and its power on the workload's activity
# from the sign-off run above
echo "== clock tree"
$openroad_script scripts/clock_tree_report.tcl 2>&1 | grep "^clock_tree_report:\|^FIGURE" | tee build/pimd/reports/clock_tree.txt

# Count the final cells by the step that made them
echo "== cell classes"
$openroad_script scripts/cell_classes.tcl 2>&1 | grep "^cell_classes:" | tee build/pimd/reports/cell_classes.txt

# An own check that fails must stand in signoff/pending under its name
failures=0
while read -r name result; do
  if [ "$result" = FAIL ]; then
    if grep -qs "^$name[[:space:]]" signoff/pending; then
      echo "signoff: $name fails and is listed in signoff/pending"
    else
      echo "signoff: $name fails and is not listed"
      failures=$((failures + 1))
    fi
  fi
done < "$report"

for verdict in "${verdicts[@]}"; do
  echo "signoff: $verdict"
  case "$verdict" in
    "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
    *) failures=$((failures + 1)) ;;
  esac
done
if [ "$failures" -ne 0 ]; then
  echo "signoff: FAILED, $failures open items are not listed"
  exit 1
fi
echo "signoff: every miss is listed"
