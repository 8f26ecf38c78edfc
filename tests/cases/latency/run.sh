#!/bin/bash
# The netlist latency check must pass a good bench log and fail on each bad netlist, log or run.
# The netlists are small stand-ins, and simulator.sh stands in for the simulator, so the cases
# take seconds and need no layout.
set -u
output=""
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
scratch=${LATENCY_CASES_OUT:-$root/build/latency/cases}
rm -rf "$scratch"
mkdir -p "$scratch/netlists"
passed=0
failed=0

# stand-in netlists, the top with a tap, a fill and a decap cell
cat > "$scratch/netlists/azulene_cce.v" <<'EOF'
module azulene_cce (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;
 wire pass;
 TAPCELL_ASAP7_75t_R TAP_0 ();
 FILLERxp5_ASAP7_75t_R FILLER_0_1 ();
 DECAPx2_ASAP7_75t_R FILLER_0_2 (
  );
 cce_sched u_sched (.clk(clk),
    .data_in(data_in),
    .data_out(pass));
 cce_slice u_slice0 (.clk(clk),
    .data_in(pass),
    .data_out(data_out));
endmodule
EOF
for level in cce_sched cce_slice; do
  cat > "$scratch/netlists/$level.v" <<EOF
module $level (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;
 DFFHQNx1_ASAP7_75t_R data_reg (.CLK(clk),
    .D(data_in),
    .QN(data_out));
endmodule
EOF
done
sed '$d' "$scratch/netlists/cce_slice.v" > "$scratch/netlists/cce_slice_cut.v"
: > "$scratch/cells.v"

# expect NAME CODE PATTERN LOG STATUS [VARIABLE=VALUE...]: the check exits with CODE (0, or 1 for
# any failure) and prints PATTERN, with the stand-in simulator printing LOG and ending with STATUS
expect() {
  local name=$1 code=$2 pattern=$3 log=$4 status=$5
  shift 5
  local result
  output=$(make --no-print-directory -C "$root" -f tools/latency.mk latency-netlist \
    LATENCY_TOP="$scratch/netlists/azulene_cce.v" LATENCY_SCHED="$scratch/netlists/cce_sched.v" \
    LATENCY_SLICE="$scratch/netlists/cce_slice.v" LATENCY_CELLS="$scratch/cells.v" \
    LATENCY_OUT="$scratch/$name" LATENCY_SIMULATOR="bash $here/simulator.sh $log $status" "$@" 2>&1)
  result=$?
  local good=1
  if { [ "$code" -eq 0 ] && [ "$result" -ne 0 ]; } || { [ "$code" -ne 0 ] && [ "$result" -eq 0 ]; }; then
    echo "case $name: exit $result, expected $([ "$code" -eq 0 ] && echo 0 || echo 'not 0')"
    good=0
  fi
  if ! grep -q -E -- "$pattern" <<<"$output"; then
    echo "case $name: no line '$pattern'"
    good=0
  fi
  if [ "$good" -eq 1 ]; then
    echo "case $name: exit $result as expected"
    passed=$((passed + 1))
  else
    echo "$output" | tail -20 | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# also NAME PATTERN: the last case's output holds PATTERN as well
also() {
  if ! grep -q -E -- "$2" <<<"$output"; then
    echo "case $1: no line '$2'"
    echo "$output" | tail -20 | sed 's/^/    /'
    passed=$((passed - 1))
    failed=$((failed + 1))
  fi
}

# bench logs, the good one as the latency run prints it
logs=$scratch/logs
mkdir -p "$logs"
cat > "$logs/good.log" <<'EOF'
run latency, seed 1, clk 0.943 ns
forward of ctx 0 chunk 2 owner 2 pos 1 dest e8213fb len 512: head in cycle 1852, out in cycle 1861
forward of ctx 0 chunk 3 owner 0 pos 0 dest e8213fb len 512: head in cycle 1928, out in cycle 1937
forward of ctx 0 chunk 6 owner 2 pos 1 dest e8213fb len 130: head in cycle 2004, out in cycle 2013
FIGURE forward_latency_cycles 9
full pool: 0 free slots with the host held off
BENCH PASS
EOF
sed 's/^FIGURE forward_latency_cycles 9$/FIGURE forward_latency_cycles 11/' "$logs/good.log" > "$logs/at_limit.log"
sed 's/^FIGURE forward_latency_cycles 9$/FIGURE forward_latency_cycles 12/' "$logs/good.log" > "$logs/over_limit.log"
sed '/^FIGURE forward_latency_cycles/d' "$logs/good.log" > "$logs/no_figure.log"
sed 's/^FIGURE forward_latency_cycles 9$/FIGURE forward_latency_cycles -1/' "$logs/good.log" > "$logs/no_forward.log"
sed 's/^BENCH PASS$/BENCH FAIL latency cycle 2013: ring_tx_valid fell after 4 flits of a chunk/' "$logs/good.log" \
  > "$logs/bench_fail.log"
sed '/^FIGURE forward_latency_cycles/q' "$logs/good.log" > "$logs/cut_short.log"
echo "error: module cce_sched is not defined" > "$logs/compile_error.log"

expect good 0 "^forward latency on the final netlists: 9 cycles \(limit 11\)$" "$logs/good.log" 0
also good "^azulene_cce: .*, 3 tap, fill and decap cells left out$"
expect at_limit 0 "^PASS forward latency 11 cycles, limit 11$" "$logs/at_limit.log" 0
expect over_limit 1 "^FAIL forward latency 12 cycles, over the specification's limit of 11$" "$logs/over_limit.log" 0
expect no_figure 1 "^FAIL the bench printed no FIGURE forward_latency_cycles$" "$logs/no_figure.log" 0
expect no_forward 1 "^FAIL no forward was measured" "$logs/no_forward.log" 0
expect bench_fail 1 "^FAIL the bench failed$" "$logs/bench_fail.log" 0
expect cut_short 1 "^FAIL the bench did not finish with BENCH PASS$" "$logs/cut_short.log" 0
expect compile_error 1 "^FAIL the simulator ended with 1$" "$logs/compile_error.log" 1
expect time_out 1 "^FAIL the simulation timed out$" hang 0 LATENCY_TIMEOUT=2
expect missing_netlist 1 "^ERROR .*/absent.v is missing or empty$" "$logs/good.log" 0 \
  LATENCY_SCHED="$scratch/netlists/absent.v"
expect incomplete_netlist 1 "^ERROR .*/cce_slice_cut.v is incomplete" "$logs/good.log" 0 \
  LATENCY_SLICE="$scratch/netlists/cce_slice_cut.v"
expect wrong_module 1 "^ERROR .*/cce_sched.v does not define module cce_slice$" "$logs/good.log" 0 \
  LATENCY_SLICE="$scratch/netlists/cce_sched.v"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
