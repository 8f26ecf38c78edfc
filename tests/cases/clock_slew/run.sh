#!/bin/bash
# The clock slew check must fail on each of these reports.
cd "$(dirname "$0")"
status=0
for case in over_limit missing_line; do
  if python3 ../../../scripts/check_clock_slew.py $case/6_final_timing_typical.rpt; then
    echo "clock slew check passed the bad case $case"; status=1
  else
    echo "clock slew check failed the bad case $case, as it should"
  fi
done
if python3 ../../../scripts/check_clock_slew.py no_such_folder/6_final_timing_typical.rpt; then
  echo "clock slew check passed a missing report"; status=1
else
  echo "clock slew check failed a missing report, as it should"
fi
exit $status
