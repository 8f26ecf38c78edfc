#!/bin/bash
# Stand-in for the simulator: checks the sources it is given and prints a bench log.
# simulator.sh LOG STATUS ARGUMENTS..., or simulator.sh hang ARGUMENTS...
log=$1
shift
if [ "$log" = hang ]; then
  exec sleep 60
fi
status=$1
shift

# every source must exist, and the netlists must come without tap, fill and decap cells
for argument in "$@"; do
  case $argument in
    *.v|*.sv)
      if [ ! -f "$argument" ]; then
        echo "error: cannot read $argument"
        exit 1
      fi
      if grep -q -E '^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7' "$argument"; then
        echo "error: physical cells left in $argument"
        exit 1
      fi
      ;;
  esac
done

cat "$log"
exit "$status"
