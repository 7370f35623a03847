#!/bin/bash
# Release 1.3's RTL against release 1.2's

set -u -o pipefail

level=$1
folder=$2
edit=${3:-}

# Work in the real folder, since eqcheck refuses a path through a link
mkdir -p "$folder"
folder=$(readlink -f "$folder")
rm -rf "$folder/in" "$folder/rtl" "$folder/job.yaml" "$folder"/*.out "$folder/eqcheck.log" "$folder/report.json"
mkdir -p "$folder/in"
start=$(date +%s)

# List the sources of both releases, with real paths
sources() {
  python3 -c 'import json, os, sys; print(" ".join(os.path.realpath(f) for f in json.load(open(sys.argv[1]))["files"]))' "$1"
}
golden_files=$(sources "$EQUIV_GOLDEN_DESIGN") || { echo "equiv: FAIL no sources in $EQUIV_GOLDEN_DESIGN"; exit 5; }
candidate_files=$(sources "$EQUIV_CANDIDATE_DESIGN") || { echo "equiv: FAIL no sources in $EQUIV_CANDIDATE_DESIGN"; exit 5; }

# Alter the SRAM wrappers of a copy of release 1.3's RTL for a known fault
if [ -n "$edit" ]; then
  rtl=$(readlink -f "$EQUIV_CANDIDATE_RTL")
  cp -r "$rtl" "$folder/rtl"
  for file in "$folder"/rtl/sram_*.sv; do
    sed -i -f "$edit" "$file" || { echo "equiv: FAIL $edit not applied to $file"; exit 5; }
  done
  if diff -r "$rtl" "$folder/rtl" > "$folder/edit.out"; then
    echo "equiv: FAIL $edit changed nothing"
    exit 5
  fi
  echo "equiv: $level release 1.3 altered by $edit in $(grep -c '^>' "$folder/edit.out") lines"
  altered_files=${candidate_files//$rtl\//$folder/rtl/}
  if [ "$altered_files" = "$candidate_files" ]; then
    echo "equiv: FAIL no source of $level lies in $rtl"
    exit 5
  fi
  candidate_files=$altered_files
fi

# Write both releases as generic gates
# $1 name, $2 sources
write_gates() {
  echo "equiv: $level $1 as generic gates"
  EQUIV_TOP=$level EQUIV_SOURCES="$EQUIV_MODELS $2" EQUIV_GATES=$folder/in/$1.gates.v \
    taskset -c "$EQUIV_CPUS" "$SYNTH" "$TOOLS_DIR/equiv_gates.tcl" > "$folder/$1.out" 2>&1 \
    && grep -h '^equiv: ' "$folder/$1.out" && test -s "$folder/in/$1.gates.v" \
    || { tail -20 "$folder/$1.out"; echo "equiv: FAIL $level $1 not written"; exit 5; }
}
write_gates golden "$golden_files"
write_gates candidate "$candidate_files"

# Declare the black boxes, from a reference of release 1.2
golden_inputs="'in/golden.gates.v'"
candidate_inputs="'in/candidate.gates.v'"
if [ -n "$EQUIV_BLACKBOXES" ]; then
  boxes=()
  for box in $EQUIV_BLACKBOXES; do
    boxes+=(--blackbox "$box")
  done
  for lib in $EQUIV_GATE_LIBS; do
    boxes+=(--lib "$lib")
  done
  taskset -c "$EQUIV_CPUS" "$SYNTH" ref --top "$level" "${boxes[@]}" --threads "$EQUIV_THREADS" \
    -o "$folder/in/ref.v" $EQUIV_MODELS $golden_files > "$folder/ref.out" 2>&1 && test -s "$folder/in/ref.v.boxes" \
    || { tail -20 "$folder/ref.out"; echo "equiv: FAIL $level black boxes not declared"; exit 5; }
  golden_inputs+=", 'in/ref.v.boxes'"
  candidate_inputs+=", 'in/ref.v.boxes'"
fi

# Write the job
# Registers pair one to one, and each clock gate stands for the enable of the registers behind it.
libs=$(printf "'%s', " $EQUIV_GATE_LIBS)
cat > "$folder/job.yaml" <<EOF
input_paths:
  - [$golden_inputs]
  - [$candidate_inputs]
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${libs%, }]
registers: paired
clock_gates: as_enables
golden_x: free
fine_cells: both
clock: ['clk']
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_BUDGET_S
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Prove release 1.3 equal to release 1.2
# The outer limit only catches a run that overshoots its own wall budget.
echo "equiv: $level proof on cores $EQUIV_CPUS, $EQUIV_THREADS threads, at most $EQUIV_BUDGET_S s"
cd "$folder"
timeout $((EQUIV_BUDGET_S + 120)) taskset -c "$EQUIV_CPUS" "$EQUIV" --config job.yaml > eqcheck.out 2>&1
status=$?
{ grep -h 'Found difference' eqcheck.out | head -4; grep -h -E 'diagnosis: points|Verdict:' eqcheck.out; } \
  | sed 's/^\(\[[^]]*\] \)*//'
verdict=$(grep -h 'Verdict:' eqcheck.out | tail -1)
seconds=$(( $(date +%s) - start ))
if [ $status -ne 0 ]; then
  [ -n "$verdict" ] || tail -20 eqcheck.out
  echo "equiv: FAIL $level exit $status after $seconds s"
  exit $status
fi

# Pass only on a register-by-register proof in which the new clock gates are the only unpaired stores
if [[ $verdict != *"Verdict: EQUIVALENT (exit 0)"* || $verdict != *"register by register"* \
  || $verdict != *"clock_gates: as_enables"* ]]; then
  echo "equiv: FAIL $level verdict not read as a register-by-register proof with the clock gates as enables"
  exit 5
fi
gates=$(( $(grep -c '^ *ICG[A-Za-z0-9_]* ' in/candidate.gates.v) - $(grep -c '^ *ICG[A-Za-z0-9_]* ' in/golden.gates.v) ))
python3 - "$gates" "$EQUIV_NEW_GATES" <<'EOF' || exit 5
import json, sys
gates, expected = int(sys.argv[1]), int(sys.argv[2])
report = json.load(open('report.json'))
counted = report['counted']
golden, candidate = counted['stores']
comparison = report['comparison']
print(f'equiv: {golden} stores in release 1.2, {candidate} in release 1.3, {gates} clock gates added; '
      f'{comparison["compare_points_compared"]} points and {counted["outputs_compared"]} outputs compared')
if gates != expected or candidate - golden != gates:
    sys.exit(f'equiv: FAIL {expected} clock gates expected as the only stores without a partner')
if counted['instances_dropped'] != [0, 0] or comparison['compare_points_compared'] != comparison['compare_points_comparable']:
    sys.exit('equiv: FAIL instances dropped or points left uncompared')
EOF
echo "equiv: PASS $level in $seconds s"
