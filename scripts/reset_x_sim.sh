#!/usr/bin/env bash
# Four-state reset simulation
#
# Usage: scripts/reset_x_sim.sh [--level slice|top|all] [--rtl-dir DIR]
#                               [--netlist slice=FILE] [--netlist top=FILE]
#                               [--build DIR] [--jobs N]

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
level=all
rtl_dir=""
slice_netlist=""
top_netlist=""
build="$root/build/reset_x"
jobs=2
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells="$flow_home/platforms/asap7/verilog/stdcell"
top_cases="both core_x fabric_x core fabric"

# Read the options
while [ $# -gt 0 ]; do
  case "$1" in
    --level) level=$2; shift 2 ;;
    --rtl-dir) rtl_dir=$(cd "$2" && pwd) || exit 2; shift 2 ;;
    --netlist)
      case "$2" in
        slice=*) slice_netlist=$(realpath -m "${2#slice=}") ;;
        top=*) top_netlist=$(realpath -m "${2#top=}") ;;
        *) echo "reset-x: --netlist takes slice=FILE or top=FILE"; exit 2 ;;
      esac
      shift 2 ;;
    --build) build=$(realpath -m "$2"); shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) echo "reset-x: unknown option $1"; exit 2 ;;
  esac
done

case "$level" in
  slice) levels="nrc_slice" ;;
  top) levels="nrc_top" ;;
  all) levels="nrc_slice nrc_top" ;;
  *) echo "reset-x: unknown level $level"; exit 2 ;;
esac

# Stop at once on a missing netlist rather than after the other level's run
for netlist in $slice_netlist $top_netlist; do
  if [ ! -f "$netlist" ]; then
    echo "reset-x: FAIL missing netlist $netlist"
    echo "RESET-X FAIL"
    exit 1
  fi
done

mkdir -p "$build"
failed=0
start=$(date +%s)

fail() {
  echo "reset-x: FAIL $*"
  failed=1
}

# List the RTL of a level from its design description
rtl_files() {
  local description=$1
  python3 - "$description" "$root" "$rtl_dir" <<'EOF'
import json, sys
description, root, rtl_dir = sys.argv[1:4]
for name in json.load(open(description))["files"]:
    if rtl_dir and name.startswith("rtl/"):
        print(rtl_dir + "/" + name[4:])
    else:
        print(root + "/" + name)
EOF
}

# Map every threshold flavour to the RVT cell models, which are the only ones the platform has
map_netlist() {
  local source=$1
  local target=$2
  sed -E 's/(_ASAP7_75t)_(SL|L)\b/\1_R/g' "$source" > "$target"
}

# Collect the sources of one level
sources_of() {
  local design=$1
  local list="$build/$design.files"
  : > "$list"
  if [ -n "$slice_netlist" ] || [ -n "$top_netlist" ]; then
    echo "$root/rtl/nrc_pkg.sv" >> "$list"
    if [ "$design" = nrc_top ]; then
      [ -n "$top_netlist" ] || { fail "nrc_top netlist mode needs --netlist top=FILE"; return 1; }
      [ -f "$top_netlist" ] || { fail "missing netlist $top_netlist"; return 1; }
      map_netlist "$top_netlist" "$build/nrc_top.netlist.v"
      echo "$build/nrc_top.netlist.v" >> "$list"
      if ! grep -q '^module nrc_slice\b' "$top_netlist"; then
        [ -n "$slice_netlist" ] || { fail "the top netlist has no nrc_slice, give --netlist slice=FILE"; return 1; }
      fi
    fi
    if [ -n "$slice_netlist" ]; then
      [ -f "$slice_netlist" ] || { fail "missing netlist $slice_netlist"; return 1; }
      map_netlist "$slice_netlist" "$build/nrc_slice.netlist.v"
      echo "$build/nrc_slice.netlist.v" >> "$list"
    elif [ "$design" = nrc_slice ]; then
      fail "nrc_slice netlist mode needs --netlist slice=FILE"
      return 1
    fi
    for model in "$cells"/asap7sc7p5t_*.v "$cells/empty.v" "$root/tests/models/fakeram7_256x32.v" "$root/tests/models/fakeram_256x64.v"; do
      echo "$model" >> "$list"
    done
  else
    if [ "$design" = nrc_slice ]; then
      rtl_files "$root/designs/nrc_slice.json" >> "$list"
    else
      rtl_files "$root/design.json" >> "$list"
    fi
    for model in "$root"/tests/models/*.v; do
      echo "$model" >> "$list"
    done
  fi
  echo "$root/tests/reset_x/${design}_reset_tb.sv" >> "$list"
  while read -r file; do
    [ -f "$file" ] || { fail "missing file $file"; return 1; }
  done < "$list"
}

# Judge one run from its log
judge() {
  local log=$1
  local name=$2
  local release
  local late
  local early
  if ! grep -q "^RESULT PASS" "$log"; then
    fail "$name: no RESULT PASS line, see $log"
    return
  fi

  # Assertions in the unknown state before the first reset are expected, later ones are not
  release=$(grep -m1 -o '^\[[0-9]* ps\] [^:]*: released' "$log" | sed -E 's/^\[([0-9]*) ps\].*/\1/')
  early=0
  late=0
  while read -r stamp; do
    if [ -n "$release" ] && [ "$stamp" -le "$release" ]; then
      early=$((early + 1))
    else
      late=$((late + 1))
    fi
  done < <(grep -A1 '^ERROR:' "$log" | grep -o 'Time: [0-9]*' | awk '{print $2}')
  if [ "$early" -gt 0 ]; then
    echo "    info $name: $early assertion messages before the first reset ended (unknown start state)"
  fi
  if [ "$late" -gt 0 ]; then
    grep -m3 '^ERROR:' "$log" | sed 's/^/    /'
    fail "$name: $late assertion messages after the first reset"
    return
  fi
  echo "reset-x: $name passed ($(grep -o '^[0-9]* checks' "$log"))"
}

for design in $levels; do
  echo "reset-x: compiling $design ($([ -n "$slice_netlist$top_netlist" ] && echo netlist || echo RTL))"
  sources_of "$design" || continue
  image="$build/$design.vvp"
  rm -f "$image"

  # Compile, keeping Icarus's notes in the log
  if ! iverilog -g2012 -o "$image" -s "${design}_reset_tb" -c "$build/$design.files" > "$build/$design.compile.log" 2>&1; then
    grep -v "sorry: constant selects" "$build/$design.compile.log" | grep -i "error\|sorry\|syntax" | head -20 | sed 's/^/    /'
    fail "$design does not compile in Icarus, see $build/$design.compile.log"
    continue
  fi
  notes=$(grep -c "sorry\|warning" "$build/$design.compile.log")
  echo "reset-x: $design compiled with $notes Icarus notes (sensitivity and synthesis warnings)"

  # Run every case, two at a time at most
  if [ "$design" = nrc_slice ]; then
    cases="sequence"
  else
    cases=$top_cases
  fi
  pids=""
  for name in $cases; do
    log="$build/$design.$name.log"
    echo "reset-x: running $design $name"
    vvp -n "$image" "+case=$name" > "$log" 2>&1 &
    pids="$pids $!"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      sleep 1
    done
  done
  wait
  for name in $cases; do
    log="$build/$design.$name.log"
    grep -E '^\[|^  (ok|FAIL|info)' "$log" | grep -v '^  ok   .* cycle' | sed "s/^/    /" | grep -E "FAIL|released|info .*unknown bits|info .*unknown data" | head -40
    judge "$log" "$design $name"
  done
done

echo "reset-x: finished in $(( $(date +%s) - start )) s"
if [ "$failed" -eq 0 ]; then
  echo "RESET-X PASS"
  exit 0
fi
echo "RESET-X FAIL"
exit 1
