#!/bin/sh
# Runs an ECO's detailed-route stage until it ends without DRT-1231.
#
#   route_attempts.sh ATTEMPTS ACCESS_CELLS LOG command ...
#
# The router can stop with DRT-1231 (a pin without an access point) on a cell
# that an ECO left alone while its nets keep their old wires. After such a
# stop, the cell that the router's message names is appended to the file
# ACCESS_CELLS and the stage runs again; the stage script destroys the wires
# of every net on the listed cells before it routes. The list is emptied
# before the first attempt. Attempt N writes LOG with _N before its suffix,
# and the last attempt's log is copied to LOG. Any other failure, an access
# error on a cell already listed, or ATTEMPTS stops end the stage with an
# error.
set -u
attempts=$1
access=$2
log=$3
shift 3
rm -f "$access"
: > "$access"
attempt=1
while :; do
  attempt_log="${log%.log}_$attempt.log"
  "$@" > "$attempt_log" 2>&1
  status=$?
  cp "$attempt_log" "$log"
  if [ $status -eq 0 ]; then
    echo "route attempt $attempt of $attempts passed"
    exit 0
  fi
  cell=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\)\/[^/]* does not have access point$/\1/p' "$attempt_log" | head -1)
  if [ -z "$cell" ]; then
    echo "route attempt $attempt stopped with status $status and no access error, see $attempt_log" >&2
    exit 1
  fi
  if grep -qxF "$cell" "$access"; then
    echo "route attempt $attempt: access error again on $cell, whose nets' wires were destroyed" >&2
    exit 1
  fi
  if [ $attempt -ge $attempts ]; then
    echo "route attempt $attempt: access error on $cell, and no attempt left" >&2
    exit 1
  fi
  echo "route attempt $attempt: access error on $cell, listed for attempt $((attempt + 1))"
  printf '%s\n' "$cell" >> "$access"
  attempt=$((attempt + 1))
done
