#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

build=${BUILD:-build/pimd}
export SCAN_DB=${SCAN_DB:-$build/final.odb}
export SCAN_WORK=$build/owncheck/scan/$(basename "$SCAN_DB" .odb)
summary=${SCAN_SUMMARY:-}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
liberty=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
threads=${SCAN_THREADS:-4}

rm -rf "$SCAN_WORK"
mkdir -p "$SCAN_WORK"

finish() {
  echo "$1"
  if [ -n "$summary" ]; then
    mkdir -p "$(dirname "$summary")"
    echo "$1 on $SCAN_DB" > "$summary"
  fi
  [[ $1 == "scan_sim: PASS"* ]] && exit 0
  exit 1
}

# Find the tools, the database and the models
for tool in openroad yosys verilator timeout; do
  command -v $tool > /dev/null || finish "scan_sim: FAIL $tool is not on PATH"
done
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "$SCAN_DB" "$liberty" tb/pimd_scan_tb.sv scripts/scan_shift.tcl "${models[@]}"; do
  [ -f "$file" ] || finish "scan_sim: FAIL missing $file"
done

# Trace the chains in the database and write its netlist
echo "scan_sim: tracing the chains of $SCAN_DB"
if ! openroad -no_init -exit scripts/scan_shift.tcl > "$SCAN_WORK/trace.log" 2>&1; then
  grep -E 'scan_shift|ERROR' "$SCAN_WORK/trace.log" || tail -5 "$SCAN_WORK/trace.log"
  finish "scan_sim: FAIL chain trace"
fi
grep '^scan_shift:' "$SCAN_WORK/trace.log"
grep -q '^scan_shift: wrote' "$SCAN_WORK/trace.log" || finish "scan_sim: FAIL chain trace did not finish"

# Take one length for each of the eight chains
lengths=()
while read -r word chain length rest; do
  if [ "$word" != chain ] || [ "$chain" != ${#lengths[@]} ] || ! [[ $length =~ ^[0-9]+$ ]] || [ -n "$rest" ]; then
    finish "scan_sim: FAIL unparsed line in chains.txt: $word $chain $length $rest"
  fi
  [ "$length" -gt 0 ] || finish "scan_sim: FAIL chain $chain has length 0"
  lengths+=("+length$chain=$length")
done < "$SCAN_WORK/chains.txt"
[ ${#lengths[@]} -eq 8 ] || finish "scan_sim: FAIL ${#lengths[@]} chains traced instead of 8"

# Make the cell models from the Liberty. read_liberty leaves out the clock gates, whose function is a
# state table, so the testbench brings its own model of sg13g2_slgcp_1.
echo "scan_sim: writing cell models from $(basename "$liberty")"
if ! yosys -q -l "$SCAN_WORK/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $SCAN_WORK/cells.v" \
    > /dev/null 2>&1; then
  tail -5 "$SCAN_WORK/cells.log"
  finish "scan_sim: FAIL yosys read_liberty"
fi

# Build the netlist with the kit's SRAM models
echo "scan_sim: building with verilator, $threads threads"
if ! timeout 1800 verilator --binary --timing -j "$threads" --top-module pimd_scan_tb -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --Mdir "$SCAN_WORK/obj" \
    tb/pimd_scan_tb.sv "$SCAN_WORK/cells.v" "$SCAN_WORK/pimd_scan.v" "${models[@]}" \
    > "$SCAN_WORK/build.log" 2>&1; then
  grep -E '%Error' "$SCAN_WORK/build.log" | head -20 || tail -20 "$SCAN_WORK/build.log"
  finish "scan_sim: FAIL verilator build"
fi

# Shift and read every line
echo "scan_sim: shifting"
status=0
timeout 1800 "$SCAN_WORK/obj/Vpimd_scan_tb" "${lengths[@]}" > "$SCAN_WORK/run.log" 2>&1 || status=$?
cat "$SCAN_WORK/run.log"
unparsed=$(grep -v -e '^scan_sim: ' -e '^- .*\$finish' -e '^- S i m u l a t i o n' -e '^- Verilator:' \
  "$SCAN_WORK/run.log" || true)
[ $status -eq 124 ] && finish "scan_sim: FAIL simulation timed out"
[ $status -ne 0 ] && finish "scan_sim: FAIL simulation exited with $status"
[ -n "$unparsed" ] && finish "scan_sim: FAIL unparsed lines in the simulation output"
result=$(grep -E '^scan_sim: (PASS|FAIL) ' "$SCAN_WORK/run.log" | tail -1 || true)
[ -n "$result" ] || finish "scan_sim: FAIL no result line"
passed=$(grep -cE '^scan_sim: chain [0-7] length [0-9]+ pass' "$SCAN_WORK/run.log" || true)
if [[ $result == "scan_sim: PASS"* ]] && [ "$passed" -ne 8 ]; then
  finish "scan_sim: FAIL $passed chains reported as passing instead of 8"
fi
finish "$result, lengths $(cut -d' ' -f3 "$SCAN_WORK/chains.txt" | tr '\n' ' ' | sed 's/ $//')"
