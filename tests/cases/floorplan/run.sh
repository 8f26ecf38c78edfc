#!/bin/bash
# The floorplan check must fail on each fault planted in bad_slice.def, and on a DEF it cannot read.
set -u
here=$(cd "$(dirname "$0")" && pwd)
check="python3 $here/../../../scripts/check_floorplan.py cce_slice"
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

# expect CASE CODE PATTERN...: the check exits with CODE and prints every pattern
expect() {
  local name=$1 code=$2 def=$3
  shift 3
  local output status
  output=$($check "$def" --config "$here/config.mk" 2>&1)
  status=$?
  local good=1
  if [ "$status" -ne "$code" ]; then
    echo "case $name: exit $status, expected $code"
    good=0
  fi
  for pattern in "$@"; do
    if ! grep -q -- "$pattern" <<<"$output"; then
      echo "case $name: no line '$pattern'"
      good=0
    fi
  done
  if [ "$good" -eq 1 ]; then
    echo "case $name: failed as expected"
    passed=$((passed + 1))
  else
    echo "$output" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# planted faults
expect planted 1 "$here/bad_slice.def" \
  "FAIL pins/sides: 1 pins on the wrong edge \['e_in\[0\] on the north edge" \
  "FAIL utilization/placed" \
  "FAIL macros/orientation: west to east \['N', 'N', 'FN', 'N'\]" \
  "FAIL keep_outs: 1 cells .*near_bank at u_bank0" \
  "FAIL scan/chains: 1 of 2 chains" \
  "PASS scan/flops" \
  "PASS macros/count"

# a statement the parser does not know
sed 's/^COMPONENTS 7 ;/GUIDES 1 ;\n&/' "$here/bad_slice.def" > "$scratch/unparsed.def"
expect unparsed 2 "$scratch/unparsed.def" "ERROR cce_slice: .*unparsed line: GUIDES"

# a section left out
sed '/^NETS/,/^END NETS/d' "$here/bad_slice.def" > "$scratch/no_nets.def"
expect missing_section 2 "$scratch/no_nets.def" "ERROR cce_slice: .*missing NETS"

# no file at all
expect missing_file 2 "$scratch/absent.def" "ERROR cce_slice"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
