#!/bin/bash
# Equivalence proof of one mutant or one reference against the RTL
set -u -o pipefail

proof_file=$1
work=$2
name=$(basename "$proof_file" .sh)
limit=${PROOF_SECONDS:-1800}
root=$PWD

# Read the proof: unit, files, environment, method and the mutate function
unit=""
files=""
property=""
observe="@accesses"
method=sequential
reference=""
cut=""
source "$proof_file"
mutated=yes
if ! declare -F mutate > /dev/null; then
  mutated=no
  mutate() { :; }
fi

fail() {
  echo "proof $name: FAIL $*"
  exit 1
}

[ -n "$unit" ] && [ -n "$files" ] || fail "the proof file names no unit or files"
case $method in
  sequential) ;;
  combinational) [ -n "$reference" ] && [ -n "$cut" ] || fail "the proof file names no reference or cut" ;;
  induction) declare -F revert > /dev/null || fail "the proof file has no revert function" ;;
  *) fail "unknown method $method" ;;
esac
rm -rf "$work"
mkdir -p "$work/gold" "$work/gate"

# Copy the sources and mutate the second copy
for file in $files; do
  [ -f "$file" ] || fail "missing $file"
  mkdir -p "$work/gold/$(dirname "$file")" "$work/gate/$(dirname "$file")"
  cp "$file" "$work/gold/$file"
  cp "$file" "$work/gate/$file"
done
cp tests/proofs/cells.sv "$work/gold/cells.sv"
cp tests/proofs/cells.sv "$work/gate/cells.sv"
if [ "$method" != sequential ]; then
  if [ $mutated = yes ]; then
    ( cd "$work/gate" && mutate ) || fail "the mutation did not apply"
    if diff -r "$work/gold" "$work/gate" > "$work/mutation.diff"; then
      fail "the mutation changed nothing"
    fi
  fi
  if [ "$method" = combinational ]; then
    echo "proof $name: unit $unit cut at $cut, $observe against $reference"
  else
    ( cd "$work/gold" && revert ) || fail "the reference did not apply"
    echo "proof $name: unit $unit against its reverted copy"
  fi
  if [ $mutated = yes ]; then
    echo "proof $name: mutation:"
    grep '^[<>]' "$work/mutation.diff" | sed 's/^/  /'
  fi
elif [ -n "$property" ]; then
  ( cd "$work/gold" && mutate ) || fail "the mutation did not apply"
  echo "proof $name: unit $unit, $property stays low"
  diff -r "$work/gate" "$work/gold" | grep '^[<>]' | sed 's/^/  /'
else
  ( cd "$work/gate" && mutate ) || fail "the mutation did not apply"
  if diff -r "$work/gold" "$work/gate" > "$work/mutation.diff"; then
    fail "the mutation changed nothing"
  fi
  echo "proof $name: unit $unit, mutation:"
  grep '^[<>]' "$work/mutation.diff" | sed 's/^/  /'
fi

# List the sources of one copy
source_list() {
  (cd "$work/$1" && find . -name '*.sv' | sort | sed "s|^\.|$work/$1|" | tr '\n' ' ')
}

# Build each design with the macros cut open
design_script() {
  local side=$1
  cat <<END
read_slang --top $unit $(source_list $side)
hierarchy -top $unit
proc
flatten
opt_clean
select -set reads w:*.proof_read_data
select -set accesses w:*.proof_access
expose -input @reads
$([ -n "$observe" ] && echo "expose $observe")
chformal -remove
rename $unit $side
design -stash $side
END
}

# Prove the copies equal by induction, signal pair by signal pair. Turn the
# clocks and clock gates into logic first, so that each register is compared
# at the edges of its own gated clock.
if [ "$method" = induction ]; then
  {
    for side in gold gate; do
      cat <<END
read_slang --top $unit $(source_list $side)
hierarchy -top $unit
proc
flatten
opt_clean
select -set reads w:*.proof_read_data
expose -input @reads
chformal -remove
clk2fflogic
rename $unit $side
design -stash $side
END
    done
    cat <<END
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
tee -q -o $work/status.txt equiv_status
END
  } > "$work/equiv.ys"

  echo "proof $name: proving by induction, at most $limit s"
  timeout "$limit" yosys -q -l "$work/equiv.log" -s "$work/equiv.ys" > /dev/null 2>&1
  status=$?
  [ $status -eq 124 ] && fail "undecided after $limit s"
  [ $status -ne 0 ] && fail "yosys failed, see $work/equiv.log"
  counts=$(sed -n 's/^ *Of those cells \([0-9]*\) are proven and \([0-9]*\) are unproven\.$/\1 \2/p' "$work/status.txt")
  [ -n "$counts" ] || fail "no point count in $work/status.txt"
  read -r proven unproven <<< "$counts"
  total=$((proven + unproven))
  grep -E "^ *Unproven" "$work/status.txt" | head -5 | sed 's/^ */  /'
  if [ "$unproven" -eq 0 ] && [ "$proven" -gt 0 ]; then
    echo "proof $name: PASS $proven of $total points proved"
    exit 0
  fi
  fail "$unproven of $total points unproven"
fi

# Cut the unit at the named wires and compare the cone of the observed ones
# with the reference, in a miter without state
if [ "$method" = combinational ]; then
  {
    echo "read_slang --top $unit $(source_list gate)"
    cat <<END
hierarchy -top $unit
proc
flatten
opt_clean
chformal -remove
delete -port i:* o:*
END
    for wire in $cut $observe; do
      echo "select -assert-count 1 w:$wire"
    done
    echo "expose -cut$(printf ' w:%s' $cut)"
    echo "delete -port$(printf ' w:%s' $cut)"
    echo "rename -hide$(printf ' w:%s' $cut)"
    echo "cd $unit"
    for wire in $cut; do
      echo "rename $wire.i $wire"
    done
    echo "cd"
    echo "expose$(printf ' w:%s' $observe)"
    cat <<END
select -set cone o:* %ci*
delete @cone %n
opt_clean
select -assert-none t:\$*dff* t:\$*latch* t:\$mem* t:\$ff t:\$sr
select -assert-none c:* t:\$* %d
rename $unit gate
design -stash gate
read_slang --top $reference $(source_list gold)
hierarchy -top $reference
proc
flatten
opt_clean
rename $reference gold
design -stash gold
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
tee -q -o $work/ports.txt portlist miter
techmap
opt -fast
aigmap
opt_clean
write_aiger $work/miter.aig
END
  } > "$work/miter.ys"

  echo "proof $name: building the miter"
  yosys -q -l "$work/miter.log" -s "$work/miter.ys" > /dev/null 2>&1 || fail "yosys failed, see $work/miter.log"
  bits=$(awk '$1 == "input" {gsub(/[^0-9:]/, "", $2); split($2, range, ":"); total += range[1] - range[2] + 1} END {print total + 0}' "$work/ports.txt")

  echo "proof $name: $bits input bits, proving, at most $limit s"
  timeout "$limit" yosys-abc -c "read_aiger $work/miter.aig; strash; dprove -v -T $limit" > "$work/abc.log" 2>&1
  status=$?
  grep -vE "^ABC command line|^$" "$work/abc.log" | tail -3 | sed 's/^/  /'
  [ $status -eq 124 ] && fail "undecided after $limit s"
  [ $status -ne 0 ] && fail "the prover stopped with status $status"
  if grep -qE "^UNSATISFIABLE|Networks are equivalent|Property proved" "$work/abc.log"; then
    echo "proof $name: PASS $observe equals the reference for every input"
    exit 0
  fi
  grep -qE "^SATISFIABLE|not equivalent|was asserted" "$work/abc.log" && fail "$observe differs from the reference"
  fail "undecided"
fi

# Compare the two designs, or watch the one signal of a property
{
  design_script gold
  if [ -n "$property" ]; then
    cat <<END
design -copy-from gold -as miter gold
hierarchy -top miter
delete -output o:*
expose w:$property
END
  else
    design_script gate
    cat <<END
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
END
  fi
  cat <<END
tee -q -o $work/ports.txt portlist miter
write_rtlil $work/miter.il
END
} > "$work/miter.ys"

echo "proof $name: building the designs"
yosys -q -l "$work/miter.log" -s "$work/miter.ys" > /dev/null 2>&1 || fail "yosys failed, see $work/miter.log"

# Drive the clock from a register that toggles at every step, so that the
# prover sees one edge in two steps, and hold scan_en low as in functional mode
clock=$(awk '$1 == "input" && ($NF == "clk" || $NF == "in_clk") {print $NF}' "$work/ports.txt")
[ -n "$clock" ] || fail "the design has no clock input"
ports=$(awk -v clock="$clock" '($1 == "input" || $1 == "output") && $NF != clock && $NF !~ /^(in_)?scan_en$/' "$work/ports.txt")
scan=$(awk '$1 == "input" && $NF ~ /^(in_)?scan_en$/ {print $NF}' "$work/ports.txt")
{
  echo "module proof_top ("
  echo "$ports" | awk '{printf "  %s %s \\%s ,\n", $1, $2, $3}' | sed '$ s/ ,$//'
  echo ");"
  echo "  reg clock_phase = 1'b0;"
  echo "  always @(\$global_clock) clock_phase <= !clock_phase;"
  echo "  miter u_miter ("
  echo "    .\\$clock (clock_phase),"
  [ -n "$scan" ] && echo "    .\\$scan (1'b0),"
  echo "$ports" | awk '{printf "    .\\%s (\\%s ),\n", $3, $3}' | sed '$ s/,$//'
  echo "  );"
  echo "endmodule"
} > "$work/proof_top.sv"

{
  echo "read_rtlil $work/miter.il"
  cat <<END
read_verilog -sv -formal $work/proof_top.sv
proc
hierarchy -top proof_top
flatten
memory_map
opt_clean
clk2fflogic
opt_clean
setundef -undriven -init -zero
techmap
opt -fast
aigmap
opt_clean
stat
write_aiger -zinit $work/miter.aig
END
} > "$work/aiger.ys"

yosys -q -l "$work/aiger.log" -s "$work/aiger.ys" > /dev/null 2>&1 || fail "yosys failed, see $work/aiger.log"
grep -E "Number of (cells|wires):" "$work/aiger.log" | tail -2 | sed 's/^ */  /'

# Prove that the output stays low, with CEC, induction and PDR
echo "proof $name: proving, at most $limit s"
timeout "$limit" yosys-abc -c "read_aiger $work/miter.aig; strash; dprove -v -T $limit" > "$work/abc.log" 2>&1
status=$?
grep -vE "^ABC command line|^$" "$work/abc.log" | tail -5 | sed 's/^/  /'
[ $status -eq 124 ] && fail "undecided after $limit s"
[ $status -ne 0 ] && fail "the prover stopped with status $status"
if grep -qE "Networks are equivalent|Property proved|^UNSATISFIABLE" "$work/abc.log"; then
  if [ -n "$property" ]; then
    echo "proof $name: PASS $property never rises"
  else
    echo "proof $name: PASS the mutant is equivalent at the ports"
  fi
  exit 0
fi
if grep -qiE "not equivalent|was asserted" "$work/abc.log"; then
  [ -n "$property" ] && fail "$property rises"
  fail "the mutant changes a port"
fi
fail "undecided"
