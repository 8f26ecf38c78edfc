#!/bin/bash
# The SLVT share check must fail on bad_slvt.def (3 of 8 logic cells SLVT), pass at exactly 25%,
# and refuse a DEF that it cannot read.
set -u
here=$(cd "$(dirname "$0")" && pwd)
check="python3 $here/../../../scripts/check_vt_share.py"
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

# expect CASE CODE DEF PATTERN...: the check exits with CODE and prints every pattern
expect() {
  local name=$1 code=$2 def=$3
  shift 3
  local output status
  output=$($check "$def" 2>&1)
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
    echo "case $name: exit $status as expected"
    passed=$((passed + 1))
  else
    echo "$output" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# over the limit
expect over_limit 1 "$here/bad_slvt.def" \
  "SLVT         3   37.5%" \
  "left out: 2 taps, 1 fill and decap cells, 1 macros (fakeram_256x128 1)" \
  "FAIL SLVT share 37.5% of 8 cells, limit 25%"

# one SLVT cell fewer is exactly at the limit
sed 's/_105_ OR2x2_ASAP7_75t_SL/_105_ OR2x2_ASAP7_75t_R/' "$here/bad_slvt.def" > "$scratch/at_limit.def"
expect at_limit 0 "$scratch/at_limit.def" "PASS SLVT share 25.0% of 8 cells"

# a statement the parser does not know
sed 's/^    - _103_ .*/    + REGION core ;/' "$here/bad_slvt.def" > "$scratch/unparsed.def"
expect unparsed 2 "$scratch/unparsed.def" "ERROR .*unparsed line: + REGION core"

# a threshold that is not in the kit
sed 's/_104_ BUFx2_ASAP7_75t_SL/_104_ BUFx2_ASAP7_75t_HVT/' "$here/bad_slvt.def" > "$scratch/threshold.def"
expect unknown_threshold 2 "$scratch/threshold.def" "ERROR .*unknown threshold in master BUFx2_ASAP7_75t_HVT"

# a count that does not match the header
sed 's/^COMPONENTS 12 ;/COMPONENTS 13 ;/' "$here/bad_slvt.def" > "$scratch/count.def"
expect wrong_count 2 "$scratch/count.def" "ERROR .*COMPONENTS declares 13 components, 12 read"

# the section left out
sed '/^COMPONENTS/,/^END COMPONENTS/d' "$here/bad_slvt.def" > "$scratch/no_components.def"
expect missing_section 2 "$scratch/no_components.def" "ERROR .*missing COMPONENTS section"

# no file at all
expect missing_file 2 "$scratch/absent.def" "ERROR .*absent.def"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
