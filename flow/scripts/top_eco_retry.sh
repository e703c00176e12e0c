#!/bin/bash
# Run an ECO step's session and, where its detailed route stopped with DRT-1231 (a pin without
# an access point in a routing window; top_eco_route.tcl says more) or ended with violations
# (FLW-0984), route the step's database again in a session of its own with the wires taken off
# the nets at the pins that it stopped on and the nets named in its violation report, up to five
# times. Where the violations are on no net that was not taken already, the next route takes the
# wires off every signal net and keeps the global route's guides (NRC_ECO_UNROUTE_ALL=1), once.
# Any other failure, a stop on a pin already taken, or violations again after that route, fails.
# Each pin
# also joins LOG_DIR/eco_unroute_pins.txt, the stage's list, whose nets every later route of the
# stage takes off before it starts (eco_detailed_route in top_eco_lib.tcl); the stage clears the
# list when it starts afresh.
#
#   top_eco_retry.sh LOG OUTPUT COMMAND...
#
# LOG is the session's log (the flow's LOG_DIR/RUN_LOG_NAME_STEM.log), OUTPUT the step's
# database name (5_4_eco, 5_4_skew, ...), COMMAND the flow's make command line that runs the
# session; the route sessions run the same command line with RUN_SCRIPT and RUN_LOG_NAME_STEM
# replaced (the last setting of a variable on make's command line is the one that holds).
set -u
if [ $# -lt 3 ]; then
  echo "top_eco_retry.sh: usage: LOG OUTPUT COMMAND..." >&2
  exit 2
fi
log=$1
output=$2
shift 2
script_dir=$(cd "$(dirname "$0")" && pwd)
"$@"
status=$?
if [ $status -eq 0 ]; then
  exit 0
fi
base=$(basename "$log" .log)
pins=$(dirname "$log")/${output}_unroute_pins.txt
nets=$(dirname "$log")/${output}_unroute_nets.txt
: > "$pins"
: > "$nets"
all=0
for try in 1 2 3 4 5; do
  pin=$(grep -o 'DRT-1231\] Pin .* does not have access point' "$log" | tail -n 1 |
    sed -e 's/^DRT-1231\] Pin //' -e 's/ does not have access point$//')
  report=$(grep -o 'FLW-0984\] top_eco: [0-9]* detailed route violations ([^)]*), see [^ ]*' "$log" |
    tail -n 1 | sed -e 's/.*, see //')
  if [ -n "$pin" ]; then
    if grep -qxF -- "$pin" "$pins"; then
      echo "top_eco_retry.sh: the router stopped again on $pin, whose net was routed again already" >&2
      exit 1
    fi
    echo "$pin" >> "$pins"
    known=$(dirname "$log")/eco_unroute_pins.txt
    if ! grep -qxF -- "$pin" "$known" 2>/dev/null; then
      echo "$pin" >> "$known"
    fi
  elif [ -n "$report" ]; then
    if [ ! -s "$report" ]; then
      echo "top_eco_retry.sh: $log names the violation report $report, which is missing or empty" >&2
      exit 1
    fi
    added=0
    for net in $(grep -o 'net:[^ ]*' "$report" | sed -e 's/^net://' | sort -u); do
      if ! grep -qxF -- "$net" "$nets"; then
        echo "$net" >> "$nets"
        added=$((added + 1))
      fi
    done
    if [ $added -eq 0 ]; then
      if [ "$all" = 1 ]; then
        echo "top_eco_retry.sh: the violations in $report stay after a route of every net" >&2
        exit 1
      fi
      all=1
    fi
  else
    echo "top_eco_retry.sh: $log failed (status $status) without DRT-1231 or route violations" >&2
    exit 1
  fi
  echo "top_eco_retry.sh: route $try of $output again, wires off the nets of: $(tr '\n' ' ' < "$pins")and the nets: $(tr '\n' ' ' < "$nets")$([ "$all" = 1 ] && echo "and every signal net")"
  stem=${base}_route$try
  log=$(dirname "$log")/$stem.log
  "$@" RUN_SCRIPT="$script_dir/top_eco_route.tcl" RUN_LOG_NAME_STEM="$stem" \
    NRC_ECO_OUTPUT="$output" NRC_ECO_ROUTE_LABEL="${output}_route$try" NRC_ECO_UNROUTE_PINS="$pins" \
    NRC_ECO_UNROUTE_NETS="$nets" NRC_ECO_UNROUTE_ALL="$all"
  status=$?
  if [ $status -eq 0 ]; then
    exit 0
  fi
done
echo "top_eco_retry.sh: $output not routed after five routes again" >&2
exit 1
