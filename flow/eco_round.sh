#!/bin/bash
# One routed ECO round of flow/eco_timing.tcl, started again from its
# unchanged input when its detailed route stopped on a pin without an access
# point. Such a round names the pin's cell in ACCESS_FILE, one line per stop,
# and ends with FLW-0970; each new start routes the signal nets of every cell
# named there again. It starts again three times at most; any other failure,
# or a fourth stop, ends the round with the command's status.
# usage: eco_round.sh ACCESS_FILE COMMAND [ARGUMENT ...]
set -u
access=$1
shift
rm -f "$access"
for attempt in 1 2 3 4; do
  "$@" && exit 0
  status=$?
  named=0
  if [ -f "$access" ]; then
    named=$(wc -l < "$access")
  fi
  if [ "$named" -ne "$attempt" ] || [ "$attempt" -eq 4 ]; then
    echo "eco_round: start $attempt failed (status $status, $named cells named in $access)"
    exit "$status"
  fi
  echo "eco_round: start $attempt stopped on a pin without an access point, starting again"
done
