#!/bin/bash
# Proves a placed netlist equal to its RTL with eqcheck, in the folder given as the first word
set -euo pipefail

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# resolved folder with every input one level below, in in/.
folder=$(readlink -f "$1")
cd "$folder"
mkdir -p in/lib

# libraries
# Neither gatesyn ref nor eqcheck reads gzip, so the Liberty files are unpacked.
for lib in $LIB_FILES; do
  case $lib in
    *.gz) gzip -dc "$lib" > "in/lib/$(basename "$lib" .gz)" ;;
    *) cp "$lib" in/lib/ ;;
  esac
done
lib_options=()
liberty=()
for lib in in/lib/*.lib; do
  lib_options+=(--lib "$lib")
  liberty+=("'$lib'")
done

# reference
remove_options=()
for port in $EQUIV_SCAN_OUTPUTS; do
  remove_options+=(--remove-port "$port")
done
if ! gatesyn ref --top "$DESIGN_NAME" "${lib_options[@]}" "${remove_options[@]}" --threads "$EQUIV_THREADS" \
  -o in/ref.v --findings in/ref.findings $EQUIV_RTL > ref.log 2>&1; then
  tail -5 ref.log
  echo "equivalence of $DESIGN_NAME failed: no reference"
  exit 1
fi
echo "reference findings by kind:" $(cut -d' ' -f1 in/ref.findings | sort | uniq -c | awk '{print $2, $1}')

# job
# Registers are left free, as in the example job of gatesyn ref. Paired by name, the check gave
# no answer on this netlist (unmatched registers behind e_out[384]).
clocks=$(printf "'%s', " $EQUIV_CLOCKS)
constants=$(printf "%s: 0, " $EQUIV_HOLD_LOW)
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['$EQUIV_CANDIDATE', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [$(IFS=,; echo "${liberty[*]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
constants: {${constants%, }}
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: $EQUIV_BUDGET
threads: $EQUIV_THREADS
JOB

# proof
# The wall budget ends the search with exit 2. The time-out behind it is a minute longer, for a
# run that never reaches its budget check.
status=0
timeout $((EQUIV_BUDGET + 60)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h -m 1 "Found difference for" eqcheck.out | sed 's/^.*\] //' || true
verdict=$(grep -h "Verdict:" eqcheck.out | tail -1 | sed 's/^.*\] //') || true
echo "${verdict:-no verdict from eqcheck (exit $status)}"
if [ "$status" -ne 0 ]; then
  echo "equivalence of $DESIGN_NAME failed: eqcheck exit $status"
  exit 1
fi
