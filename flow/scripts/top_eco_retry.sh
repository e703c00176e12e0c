#!/bin/bash
# Run an ECO step's session and, where its detailed route stopped with DRT-1231 (a pin without
# an access point in a routing window; top_eco_route.tcl says more) or ended with violations
# (FLW-0984), route the step's database again in a session of its own, up to seven times:
# - after a stop on a pin, with the wires taken off the nets at the pins that it stopped on;
# - after a route that ended with 20 violations or fewer, twice at most, from that route's own
#   database (RESULTS_DIR/5_4_eco-failed.odb) with keep-off strips beside the slices' edges where
#   the violations lie against a slice's obstruction and the wires off the nets that its report
#   names (NRC_ECO_KEEPOFF, eco_keepoff_strips in top_eco_lib.tcl);
# - after other violations, from the database before the route with the wires also taken off
#   the nets named in the violation report; where those name no net that was not taken already,
#   with the wires taken off every signal net and the global route's guides kept
#   (NRC_ECO_UNROUTE_ALL=1), and where they stay again, with every net routed globally again as
#   well (NRC_ECO_UNROUTE_ALL=2).
# Any other failure, a stop on a pin already taken, or violations again after that last route,
# fails. Each pin also joins LOG_DIR/eco_unroute_pins.txt, the stage's list, whose nets every
# later route of the stage takes off before it starts (eco_detailed_route in top_eco_lib.tcl);
# the stage clears the list when it starts afresh.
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
for argument in "$@"; do
  case $argument in
    RESULTS_DIR=*) rm -f "${argument#RESULTS_DIR=}/5_4_eco-failed.odb" ;;
  esac
done
"$@"
status=$?
if [ $status -eq 0 ]; then
  exit 0
fi
results=""
for argument in "$@"; do
  case $argument in
    RESULTS_DIR=*) results=${argument#RESULTS_DIR=} ;;
  esac
done
failed_db=${results:+$results/5_4_eco-failed.odb}
base=$(basename "$log" .log)
pins=$(dirname "$log")/${output}_unroute_pins.txt
nets=$(dirname "$log")/${output}_unroute_nets.txt
: > "$pins"
: > "$nets"
all=0
keepoffs=0
for try in 1 2 3 4 5 6 7; do
  keepoff=""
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
    count=$(grep -c '^violation type:' "$report")
    if [ "$count" -le 20 ] && [ $keepoffs -lt 2 ] && [ -n "$failed_db" ] && [ -s "$failed_db" ]; then
      keepoff=$report
      keepoffs=$((keepoffs + 1))
    fi
    added=0
    for net in $(grep -o 'net:[^ ]*' "$report" | sed -e 's/^net://' | sort -u); do
      if ! grep -qxF -- "$net" "$nets"; then
        echo "$net" >> "$nets"
        added=$((added + 1))
      fi
    done
    if [ -z "$keepoff" ] && [ $added -eq 0 ]; then
      if [ "$all" = 2 ]; then
        echo "top_eco_retry.sh: the violations in $report stay after a global and detailed route of every net" >&2
        exit 1
      fi
      all=$((all + 1))
    fi
  else
    echo "top_eco_retry.sh: $log failed (status $status) without DRT-1231 or route violations" >&2
    exit 1
  fi
  stem=${base}_route$try
  log=$(dirname "$log")/$stem.log
  if [ -n "$keepoff" ]; then
    echo "top_eco_retry.sh: route $try of $output again from its last route, with keep-off strips for the violations of $keepoff"
    "$@" RUN_SCRIPT="$script_dir/top_eco_route.tcl" RUN_LOG_NAME_STEM="$stem" \
      NRC_ECO_OUTPUT="$output" NRC_ECO_ROUTE_LABEL="${output}_route$try" NRC_ECO_UNROUTE_PINS="$pins" \
      NRC_ECO_UNROUTE_NETS= NRC_ECO_UNROUTE_ALL=0 NRC_ECO_KEEPOFF="$keepoff" \
      NRC_ECO_ROUTE_INPUT=5_4_eco-failed.odb
  else
    echo "top_eco_retry.sh: route $try of $output again, wires off the nets of: $(tr '\n' ' ' < "$pins")and the nets: $(tr '\n' ' ' < "$nets")$([ "$all" -ge 1 ] && echo "and every signal net")$([ "$all" = 2 ] && echo ", global route again")"
    "$@" RUN_SCRIPT="$script_dir/top_eco_route.tcl" RUN_LOG_NAME_STEM="$stem" \
      NRC_ECO_OUTPUT="$output" NRC_ECO_ROUTE_LABEL="${output}_route$try" NRC_ECO_UNROUTE_PINS="$pins" \
      NRC_ECO_UNROUTE_NETS="$nets" NRC_ECO_UNROUTE_ALL="$all" NRC_ECO_KEEPOFF= NRC_ECO_ROUTE_INPUT=
  fi
  status=$?
  if [ $status -eq 0 ]; then
    exit 0
  fi
done
echo "top_eco_retry.sh: $output not routed after seven routes again" >&2
exit 1
