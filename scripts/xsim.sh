#!/usr/bin/env bash
# Unknown values after reset
set -euo pipefail

build=${BUILD:-build/pimd}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
summary=${XSIM_SUMMARY:-}
case_name=rtl
sed_script=
target=

# Take an optional sed script and the RTL file that it edits
if [ $# -eq 2 ]; then
  sed_script=$1
  target=$2
  case_name=$(basename "$sed_script" .sed)
elif [ $# -ne 0 ]; then
  echo "usage: $0 [SED_SCRIPT RTL_FILE]" >&2
  exit 2
fi

work=$build/owncheck/xsim/$case_name
rm -rf "$work"
mkdir -p "$work"

finish() {
  echo "$1 ($case_name)"
  if [ -n "$summary" ]; then
    mkdir -p "$(dirname "$summary")"
    echo "$1 ($case_name, iverilog with the kit's SRAM and clock-gate models)" > "$summary"
  fi
  [[ $1 == "xsim: PASS"* ]] && exit 0
  exit 1
}

fail() {
  finish "xsim: FAIL $*"
}

# Find the tools and the kit models
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
libraries=()
for file in design.json tb/pimd_xsim_tb.sv "${models[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
for file in "${models[@]}"; do
  libraries+=(-l "$file")
done

# List the RTL and put the edited copy in place of its original
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#sources[@]} -gt 0 ] || fail "design.json lists no files"
for index in "${!sources[@]}"; do
  [ -f "${sources[$index]}" ] || fail "missing ${sources[$index]}"
  if [ -n "$target" ] && [ "${sources[$index]}" = "$target" ]; then
    copy=$work/$(basename "$target")
    sed -f "$sed_script" "$target" > "$copy"
    cmp -s "$target" "$copy" && fail "$sed_script changes nothing in $target"
    echo "xsim: $target edited by $sed_script"
    diff "$target" "$copy" | sed 's/^/xsim:   /' || true
    sources[$index]=$copy
  fi
done
if [ -n "$target" ] && [ -z "${copy:-}" ]; then
  fail "$target is not in design.json"
fi

# Compile the RTL with the kit's SRAM models and the kit's clock-gate cell. Icarus cannot parse the
# concurrent assertions (assert property) in the averager and the reporter, so they are left out.
echo "xsim: compiling ${#sources[@]} RTL files with iverilog"
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s pimd_xsim_tb -o "$work/xsim.vvp" \
    tb/pimd_xsim_tb.sv "${sources[@]}" "${libraries[@]}" > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  fail "iverilog failed"
fi

# Accept only the notices that the kit's specify blocks and the RTL's part selects give
unexpected=$(grep -v -e 'sorry: ifnone with an edge-sensitive path' \
  -e 'sorry: constant selects in always_\* processes' "$work/compile.log" || true)
if [ -n "$unexpected" ]; then
  echo "$unexpected"
  fail "iverilog printed unexpected messages"
fi

# Run and read every line
echo "xsim: running"
status=0
timeout 600 vvp -n "$work/xsim.vvp" > "$work/run.log" 2>&1 || status=$?
cat "$work/run.log"
unparsed=$(grep -v -e '^xsim: ' -e '\$finish called at' -e '\$fatal called at' "$work/run.log" || true)
result=$(grep -E '^xsim: (PASS|FAIL) ' "$work/run.log" | tail -1 || true)
[ $status -eq 124 ] && result="xsim: FAIL simulation timed out"
[ -z "$result" ] && result="xsim: FAIL no result line"
if [ -n "$unparsed" ]; then
  result="xsim: FAIL unparsed lines in the simulation output"
  echo "$unparsed"
fi
if [ $status -ne 0 ] && [[ $result == "xsim: PASS"* ]]; then
  result="xsim: FAIL vvp exited with $status"
fi

finish "$result"
