#!/bin/sh
# Flat check of a hierarchy in the static timer, one session a corner and mode
# usage: scripts/flat_check.sh skew_flat|flat_timing OUT_DIR
# The design comes from FLAT_TOP, FLAT_NETLISTS, FLAT_SPEF, FLAT_BLOCK_SPEFS
# (module and SPEF pairs, CORNER in a SPEF's name standing for SS or FF),
# FLAT_MACROS and FLAT_SDC.

check=$1
out=$2
scripts=$(dirname "$0")
mkdir -p "$out"
if [ "$check" = skew_flat ]; then
  modes=func
  label="SKEW FLAT"
else
  modes=${FLAT_MODES:-func shift}
  label="FLAT TIMING"
fi

for name in FLAT_TOP FLAT_NETLISTS FLAT_SPEF FLAT_SDC FLAT_MACROS; do
  if [ -z "$(eval echo \$$name)" ]; then
    echo "$label FAIL: $name is not set"
    exit 1
  fi
done
spefs="$FLAT_SPEF $(echo $FLAT_BLOCK_SPEFS | tr ' ' '\n' | sed -n '2~2p')"
for file in $FLAT_NETLISTS $FLAT_SDC $(echo $spefs | sed 's/CORNER/SS/g') $(echo $spefs | sed 's/CORNER/FF/g'); do
  if [ ! -f "$file" ]; then
    echo "$label FAIL: $file not found"
    exit 1
  fi
done

status=0
for corner in slow fast; do
  for mode in $modes; do
    log="$out/${mode}_$corner.log"
    summary="$out/${mode}_$corner.txt"
    rm -f "$summary"
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_OUT=$out sta -no_splash -threads 4 -exit "$scripts/$check.tcl" > "$log" 2>&1
    result=$?
    if [ $result -eq 0 ] && [ -f "$summary" ]; then
      cat "$summary"
    else
      [ -f "$summary" ] && cat "$summary" || tail -5 "$log"
      status=1
    fi
  done
done

if [ $status -eq 0 ]; then
  echo "$label PASS"
else
  echo "$label FAIL, see $out"
fi
exit $status
