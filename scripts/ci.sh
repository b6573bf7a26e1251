#!/usr/bin/env bash
# Checks run on every landing
set -euo pipefail
export TMPDIR=/tmp
export TERM=${TERM:-xterm}
[ "$TERM" = dumb ] && export TERM=xterm

mkdir -p build/ci
failures=0

# Check the reference model
echo "== model tests"
python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# Start the function checks beside the flow
echo "== sign-off function checks, in the background"
signoff run signoff/pimd.toml --only lock,design,bench,coverage,mutants -j 6 \
  --out build/signoff/ci-function > build/ci/function.log 2>&1 &
function_job=$!

# Check the 150 MHz grade's generated files and its configuration
echo "== 150 MHz grade files and configuration"
make grade-files-check
if ! signoff run signoff/pimd_150.toml --only lock,design --out build/signoff/ci-grade-150; then
  failures=$((failures + 1))
fi

# Run the flow through placement
echo "== flow through placement"
make place

# Hold the placed design to the floorplan and scan targets
echo "== floorplan check"
make check-floorplan
make check-floorplan-test

# Simulate the RTL in four states, and the chains of the placed netlist, each with its bad inputs
echo "== four-state simulation"
make xsim xsim-test
echo "== scan shift simulation on the placed database"
make scan-sim scan-sim-test SCAN_DB=build/pimd/place.odb

# Judge constraints on the placed database
echo "== sign-off early checks"
for config in pimd pimd_150; do
  if ! signoff run signoff/$config.toml --early build/pimd/place.odb --out build/signoff/ci-early-$config; then
    failures=$((failures + 1))
  fi
done

# Collect the function checks
echo "== sign-off function checks"
if ! wait "$function_job"; then
  failures=$((failures + 1))
fi
cat build/ci/function.log

if [ "$failures" -ne 0 ]; then
  echo "ci: $failures sign-off runs failed"
  exit 1
fi
echo "ci: all checks passed"
