#!/usr/bin/env bash
# Flat timing across the hierarchy
#
# Usage: scripts/flat_timing.sh [--top nrc_top|nrc_slice] [--top-netlist V] [--top-spef SPEF|DIR]
#          [--slice-netlist V] [--slice-spef SPEF|DIR] [--sdc-dir DIR] [--modes "func shift bist"]
#          [--corners "SS FF"] [--out DIR] [--jobs N] [--threads N] [--timeout SECONDS]
# The paths can also come from TOP_NETLIST, TOP_SPEF, SLICE_NETLIST and SLICE_SPEF.
# A SPEF given as a directory is searched for CORNER.spef, then TT.spef, then a single *.spef.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir="$flow_home/platforms/asap7/lib/NLDM"
top=nrc_top
top_netlist=${TOP_NETLIST:-}
top_spef=${TOP_SPEF:-}
slice_netlist=${SLICE_NETLIST:-$root/build/signoff/nrc_slice/layout/final.v}
slice_spef=${SLICE_SPEF:-$root/build/signoff/nrc_slice/parasitics}
sdc_dir="$root/constraints"
modes="func shift bist"
corners="SS FF"
out="$root/build/flat_timing"
jobs=1
threads=2
timeout=600

fail_usage() {
  echo "flat-timing: $*"
  echo "FLAT-TIMING FAIL"
  exit 2
}

# Read the arguments
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail_usage "option $1 needs a value"
  case "$1" in
    --top) top=$2 ;;
    --top-netlist) top_netlist=$2 ;;
    --top-spef) top_spef=$2 ;;
    --slice-netlist) slice_netlist=$2 ;;
    --slice-spef) slice_spef=$2 ;;
    --sdc-dir) sdc_dir=$2 ;;
    --modes) modes=$2 ;;
    --corners) corners=$2 ;;
    --out) out=$2 ;;
    --jobs) jobs=$2 ;;
    --threads) threads=$2 ;;
    --timeout) timeout=$2 ;;
    *) fail_usage "unknown option $1" ;;
  esac
  shift 2
done

# Pick the level's defaults
case "$top" in
  nrc_top)
    top_netlist=${top_netlist:-$root/build/signoff/nrc_top/layout/final.v}
    top_spef=${top_spef:-$root/build/signoff/nrc_top/parasitics}
    instances=""
    for index in 0 1 2 3 4 5 6 7; do
      instances="$instances g_slice[$index].u_slice"
    done
    ;;
  nrc_slice)
    # The slice alone is its own top, with no instances to annotate.
    top_netlist=${top_netlist:-$slice_netlist}
    top_spef=${top_spef:-$slice_spef}
    instances=""
    ;;
  *) fail_usage "--top must be nrc_top or nrc_slice, not $top" ;;
esac

# Resolve a SPEF for a corner from a file or a folder
spef_for() {
  local path=$1 corner=$2 found
  if [ -f "$path" ]; then
    echo "$path"
  elif [ -d "$path" ]; then
    if [ -f "$path/$corner.spef" ]; then
      echo "$path/$corner.spef"
    elif [ -f "$path/TT.spef" ]; then
      echo "$path/TT.spef"
    else
      found=$(ls "$path"/*.spef 2>/dev/null)
      [ "$(echo "$found" | grep -c .)" = 1 ] && echo "$found"
    fi
  fi
}

# Check the inputs before starting any session
problems=0
for file in $(printf "%s\n" "$top_netlist" "$slice_netlist" | sort -u); do
  if [ ! -s "$file" ]; then
    echo "flat-timing: netlist $file is missing or empty"
    problems=1
  fi
done
for mode in $modes; do
  if [ ! -s "$sdc_dir/$top.$mode.sdc" ]; then
    echo "flat-timing: constraints $sdc_dir/$top.$mode.sdc are missing"
    problems=1
  fi
done
for corner in $corners; do
  for pair in "top:$top_spef" "slice:$slice_spef"; do
    [ "$top" = nrc_slice ] && [ "${pair%%:*}" = slice ] && continue
    if [ -z "$(spef_for "${pair#*:}" "$corner")" ]; then
      echo "flat-timing: no $corner SPEF for the ${pair%%:*} at ${pair#*:}"
      problems=1
    fi
  done
  for library in AO_RVT_${corner}_nldm_211120.lib.gz INVBUF_RVT_${corner}_nldm_220122.lib.gz SEQ_RVT_${corner}_nldm_220123.lib; do
    if [ ! -f "$lib_dir/asap7sc7p5t_$library" ]; then
      echo "flat-timing: library $lib_dir/asap7sc7p5t_$library is missing"
      problems=1
    fi
  done
done
if [ "$problems" != 0 ]; then
  echo "FLAT-TIMING FAIL"
  exit 1
fi

mkdir -p "$out/liberty"
echo "flat-timing: $top, modes $modes, corners $corners, output in $out"

# Drop the condition on the clock gates' first CLK to GCLK fall arc. With a gate's SE held at 1
# by case analysis, sta otherwise stops the clock at the gate and leaves the gated registers
# unconstrained.
for corner in $corners; do
  for vt in LVT RVT SLVT; do
    library=asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    sed '/^ *when : "(ENA) + (!ENA \* SE)";$/d' "$lib_dir/$library" > "$out/liberty/$library"
    removed=$(( $(wc -l < "$lib_dir/$library") - $(wc -l < "$out/liberty/$library") ))
    if [ "$removed" -lt 1 ]; then
      echo "flat-timing: no clock gate condition found in $library, so the copy would not help"
      echo "FLAT-TIMING FAIL"
      exit 1
    fi
  done
done
echo "flat-timing: removed the clock gate fall arc condition from the SEQ libraries in $out/liberty"
echo "flat-timing: top netlist $top_netlist"
[ -n "$instances" ] && echo "flat-timing: slice netlist $slice_netlist on$instances"

# Run one sta session for a mode and corner
session() {
  local mode=$1 corner=$2 folder="$out/${mode}_$corner"
  local top_file slice_file
  top_file=$(spef_for "$top_spef" "$corner")
  slice_file=$(spef_for "$slice_spef" "$corner")
  mkdir -p "$folder"
  rm -f "$folder/session.log" "$folder/session.rc"
  echo "flat-timing: start $mode $corner (top SPEF $top_file)"
  FLAT_ROOT=$root FLAT_LIB_DIR=$lib_dir FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_TOP=$top \
  FLAT_SDC="$sdc_dir/$top.$mode.sdc" FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_file \
  FLAT_SLICE_NETLIST=$slice_netlist FLAT_SLICE_SPEF=$slice_file FLAT_INSTANCES="$instances" \
  FLAT_REPORTS=$folder FLAT_SEQUENTIAL_DIR="$out/liberty" \
    timeout --kill-after=10 "$timeout" sta -no_init -no_splash -exit -threads "$threads" \
      "$root/scripts/flat_timing.tcl" 2>&1 | tee "$folder/session.log" \
    | sed -un "s/^flat-timing: /flat-timing: $mode $corner /p"
  echo "${PIPESTATUS[0]}" > "$folder/session.rc"
  echo "flat-timing: end $mode $corner (exit $(cat "$folder/session.rc"))"
}

# Run the sessions, a few at a time
running=0
for mode in $modes; do
  for corner in $corners; do
    session "$mode" "$corner" &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait

# Read a number from a session log, or leave it empty
value() {
  sed -n "s/^FLAT_RESULT $1 //p" "$2" 2>/dev/null | tail -n 1
}

# Judge each session from its log
verdict=PASS
summary="$out/summary.csv"
echo "top,mode,corner,setup_wns_ns,setup_tns_ns,setup_failing,hold_wns_ns,hold_tns_ns,hold_failing,unconstrained,unannotated,status,reason" > "$summary"
echo
printf "%-6s %-3s %11s %11s %6s %11s %11s %6s %7s %7s  %s\n" mode cnr "setup WNS" "setup TNS" fail \
  "hold WNS" "hold TNS" fail uncons unannot result
for mode in $modes; do
  for corner in $corners; do
    log="$out/${mode}_$corner/session.log"
    rc=$(cat "$out/${mode}_$corner/session.rc" 2>/dev/null || echo none)
    reasons=""
    declare -A figure=()
    for key in setup_wns_ns setup_tns_ns setup_failing hold_wns_ns hold_tns_ns hold_failing unconstrained; do
      figure[$key]=$(value "$key" "$log")
      case "${figure[$key]}" in
        ''|none) reasons="$reasons; no $key in the log" ;;
      esac
    done

    # Sum the connected unannotated drivers and name the groups that have any
    unannotated=0
    groups=0
    while read -r key count; do
      groups=$((groups + 1))
      unannotated=$((unannotated + count))
      [ "$count" -gt 0 ] && reasons="$reasons; $count unannotated drivers in ${key#unannotated:}"
    done < <(sed -n 's/^FLAT_RESULT \(unannotated:[^ ]*\) \([0-9]*\)$/\1 \2/p' "$log")
    expected=$(( $(echo $instances | wc -w) + 1 ))
    [ "$groups" = "$expected" ] || reasons="$reasons; annotation counts for $groups of $expected groups"

    # Judge slack, failing endpoints and unconstrained endpoints
    for key in setup_wns_ns hold_wns_ns; do
      if [[ "${figure[$key]}" =~ ^-?[0-9.]+$ ]] && awk "BEGIN { exit !(${figure[$key]} < 0) }"; then
        reasons="$reasons; ${key%%_*} slack ${figure[$key]} ns"
      fi
    done
    for key in setup_failing hold_failing unconstrained; do
      if [[ "${figure[$key]}" =~ ^[0-9]+$ ]] && [ "${figure[$key]}" -gt 0 ]; then
        reasons="$reasons; $key ${figure[$key]}"
      fi
    done
    error=$(sed -n 's/^FLAT_ERROR //p' "$log" | head -n 1)
    [ -n "$error" ] && reasons="$reasons; $error"
    [ "$rc" = 124 ] && reasons="$reasons; timed out after $timeout s"
    [ "$rc" = 0 ] || reasons="$reasons; sta exit $rc"
    grep -q '^FLAT_DONE$' "$log" 2>/dev/null || reasons="$reasons; session did not finish"

    status=PASS
    if [ -n "$reasons" ]; then
      status=FAIL
      verdict=FAIL
    fi
    reasons=${reasons#; }
    printf "%-6s %-3s %11s %11s %6s %11s %11s %6s %7s %7s  %s\n" "$mode" "$corner" \
      "${figure[setup_wns_ns]:--}" "${figure[setup_tns_ns]:--}" "${figure[setup_failing]:--}" \
      "${figure[hold_wns_ns]:--}" "${figure[hold_tns_ns]:--}" "${figure[hold_failing]:--}" \
      "${figure[unconstrained]:--}" "$unannotated" "$status${reasons:+ ($reasons)}"
    echo "$top,$mode,$corner,${figure[setup_wns_ns]},${figure[setup_tns_ns]},${figure[setup_failing]},${figure[hold_wns_ns]},${figure[hold_tns_ns]},${figure[hold_failing]},${figure[unconstrained]},$unannotated,$status,\"${reasons//\"/\'}\"" >> "$summary"
    unset figure
  done
done

echo
echo "flat-timing: summary in $summary, paths in $out/MODE_CORNER/{setup,hold}.rpt"
echo "FLAT-TIMING $verdict"
[ "$verdict" = PASS ]
