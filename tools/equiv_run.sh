#!/bin/bash
# Equivalence of one placed level

set -u -o pipefail

level=$1
folder=$2
edit=${3:-}

# Work in the real folder, since eqcheck refuses a path through a link
mkdir -p "$folder"
folder=$(readlink -f "$folder")
rm -rf "$folder/in" "$folder/job.yaml" "$folder/eqcheck.out" "$folder/eqcheck.log" "$folder/report.json"
mkdir -p "$folder/in"
start=$(date +%s)

# Write the netlist of the placed database
echo "equiv: $level netlist from $EQUIV_ODB"
EQUIV_ODB=$EQUIV_ODB EQUIV_NETLIST=$folder/in/placed.v \
  taskset -c "$EQUIV_CPUS" "$PNR_EXE" -exit "$TOOLS_DIR/equiv_netlist.tcl" > "$folder/netlist.out" 2>&1 \
  || { tail -20 "$folder/netlist.out"; echo "equiv: FAIL $level netlist not written"; exit 5; }

# Alter the netlist for a known fault
if [ -n "$edit" ]; then
  echo "equiv: $level netlist altered by $edit"
  sed -f "$edit" "$folder/in/placed.v" > "$folder/in/altered.v"
  if cmp -s "$folder/in/placed.v" "$folder/in/altered.v"; then
    echo "equiv: FAIL $edit changed nothing"
    exit 5
  fi
  mv "$folder/in/altered.v" "$folder/in/placed.v"
fi

# Write the reference from the RTL, without the scan outputs
echo "equiv: $level reference from the RTL"
boxes=()
for box in $EQUIV_BLACKBOXES; do
  boxes+=(--blackbox "$box")
done
libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
done
removed=()
for port in $EQUIV_REMOVE_PORTS; do
  removed+=(--remove-port "$port")
done
taskset -c "$EQUIV_CPUS" "$SYNTH" ref --top "$level" "${boxes[@]}" "${libs[@]}" "${removed[@]}" \
  --threads "$EQUIV_THREADS" -o "$folder/in/ref.v" --findings "$folder/in/ref.findings" \
  $RTL_FILES > "$folder/ref.out" 2>&1 \
  || { tail -20 "$folder/ref.out"; echo "equiv: FAIL $level reference not written"; exit 5; }

# Write the job
job=(--top "$level" --folder "$folder" --netlist "$folder/in/placed.v" --stages "$EQUIV_STAGES"
  --golden-x "$EQUIV_GOLDEN_X" --threads "$EQUIV_THREADS" --budget "$EQUIV_BUDGET_S")
for port in $EQUIV_REMOVE_PORTS; do
  job+=(--remove-port "$port")
done
for lib in $EQUIV_LIBS; do
  job+=(--lib "$lib")
done
for clock in $EQUIV_CLOCKS; do
  job+=(--clock "$clock")
done
for constant in $EQUIV_CONSTANTS; do
  job+=(--constant "$constant")
done
python3 "$TOOLS_DIR/equiv_job.py" "${job[@]}" || { echo "equiv: FAIL $level job not written"; exit 5; }

# Prove the netlist equal to the reference
# The outer limit only catches a run that overshoots its own wall budget.
echo "equiv: $level proof on cores $EQUIV_CPUS, $EQUIV_THREADS threads, at most $EQUIV_BUDGET_S s"
cd "$folder"
timeout $((EQUIV_BUDGET_S + 120)) taskset -c "$EQUIV_CPUS" "$EQUIV" --config job.yaml > eqcheck.out 2>&1
status=$?
grep -h -E 'Found difference|diagnosis:|Verdict:' eqcheck.out | sed 's/^\(\[[^]]*\] \)*//' | head -12
verdict=$(grep -h 'Verdict:' eqcheck.out | tail -1)
seconds=$(( $(date +%s) - start ))

# Pass only on a full proof, with nothing dropped but the tap cells
taps=$(grep -c '^ TAPCELL_' in/netlist.v)
if [ $status -ne 0 ]; then
  [ -n "$verdict" ] || tail -20 eqcheck.out
  echo "equiv: FAIL $level exit $status after $seconds s"
  exit $status
fi
if [[ $verdict != *"Verdict: EQUIVALENT (exit 0)"* || $verdict != *"instances dropped: 0 in the golden, $taps in the candidate"* ]]; then
  echo "equiv: FAIL $level verdict not read as a full proof with $taps tap cells dropped"
  exit 5
fi
echo "equiv: PASS $level in $seconds s"
