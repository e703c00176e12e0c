#!/usr/bin/env bash
# Memory BIST on the final netlists
#
# Usage: scripts/bist_netlist_sim.sh [--top FILE] [--slice FILE] [--build DIR] [--jobs N]
#                                    [--timeout SECONDS] [--full] [--without-faults]

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells="$flow_home/platforms/asap7/verilog/stdcell"
top_netlist="$root/build/nrc_top/results/6_final.v"
slice_netlist="$root/build/nrc_slice/results/6_final.v"
build="$root/build/bist_netlist"
jobs=2
limit=1500
inject=1
full=0

finish() {
  echo "BIST-NETLIST FAIL $*"
  exit 1
}

# Read the arguments
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top_netlist=$(realpath -ms "$2"); shift 2 ;;
    --slice) slice_netlist=$(realpath -ms "$2"); shift 2 ;;
    --build) build=$(realpath -ms "$2"); shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    --without-faults) inject=0; shift ;;
    --full) full=1; shift ;;
    *) finish "unknown argument $1" ;;
  esac
done

[ -f "$top_netlist" ] || finish "missing top netlist $top_netlist"
[ -f "$slice_netlist" ] || finish "missing slice netlist $slice_netlist"
grep -q '^module nrc_top\b' "$top_netlist" || finish "no module nrc_top in $top_netlist"
grep -q '^module nrc_slice\b' "$slice_netlist" || finish "no module nrc_slice in $slice_netlist"
if grep -q '^module nrc_slice\b' "$top_netlist"; then
  finish "$top_netlist holds its own nrc_slice, so the slice netlist would be ignored"
fi
slices=$(grep -cE '^\s*nrc_slice\s+\\g_slice\[[0-7]\]\.u_slice\s' "$top_netlist")
[ "$slices" -eq 8 ] || finish "expected 8 slice instances g_slice[0..7].u_slice in the top netlist, found $slices"

# Check the macro instances whose faults the testbench switches on
for macro in 'u_refdelay/u_sram/g_256x32.u_macro' 'u_doppler/u_bank0/g_256x64.u_macro' \
    'u_doppler/u_bank1/g_256x64.u_macro'; do
  grep -qF "\\$macro " "$slice_netlist" || finish "no macro instance $macro in $slice_netlist"
done

mkdir -p "$build"
rm -f "$build"/*.log "$build"/*.verdict
start=$(date +%s)
echo "bist-netlist: top $top_netlist"
echo "bist-netlist: slice $slice_netlist"

# Map every threshold flavour to the RVT cell models, which are the only ones the platform has
cat "$top_netlist" "$slice_netlist" | sed -E 's/(_ASAP7_75t)_(SL|L)\b/\1_R/g' > "$build/mapped.v"

# Delay every flop output by 1 ps. In zero-delay simulation a flop behind a clock gate sees its
# edge a few delta cycles late and would take its neighbour's new value, skipping a stage.
python3 - "$build/mapped.v" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$build/netlist.v" "$build/flop_delay.v" <<'EOF_PY' || finish "could not wrap the flops"
import re
import sys
netlist, models, target, wrappers = sys.argv[1:5]
text = open(netlist).read()
cells = sorted(set(re.findall(r"\b((?:DFFHQN|DFFLQN|SDFH|SDFL)x\d_ASAP7_75t_R)\b", text)))
library = open(models).read()
out = ["`timescale 1ps/1ps", ""]
for cell in cells:
    header = re.search(r"module " + cell + r" \(([^)]*)\);(.*?)endmodule", library, re.S)
    pins = [pin.strip() for pin in header.group(1).split(",")]
    output = re.search(r"output (\w+);", header.group(2)).group(1)
    out.append(f"module {cell}_delayed ({', '.join(pins)});")
    out.append(f"  output {output};")
    out.append(f"  input {', '.join(pin for pin in pins if pin != output)};")
    out.append(f"  wire cell_{output};")
    out.append(f"  {cell} flop ({', '.join(f'.{pin}(cell_{pin})' if pin == output else f'.{pin}({pin})' for pin in pins)});")
    out.append(f"  assign #1 {output} = cell_{output};")
    out.append("endmodule")
    out.append("")
    text = re.sub(r"\b" + cell + r"\b", cell + "_delayed", text)
open(target, "w").write(text)
open(wrappers, "w").write("\n".join(out))
print(f"bist-netlist: {len(cells)} flop types given a 1 ps output delay")
EOF_PY

# Compile with the platform's cell models and the project's macro models
echo "bist-netlist: compiling"
models=$(ls "$cells"/asap7sc7p5t_*.v "$cells/empty.v")
# shellcheck disable=SC2086
if ! timeout "$limit" iverilog -g2012 -o "$build/bist.vvp" -s nrc_top_bist_tb "$root/tests/bist_netlist/nrc_top_bist_tb.sv" \
    "$build/netlist.v" $models "$build/flop_delay.v" "$root/tests/models/fakeram7_256x32.v" \
    "$root/tests/models/fakeram_256x64.v" > "$build/compile.log" 2>&1; then
  grep -i "error" "$build/compile.log" | head -10 | sed 's/^/    /'
  finish "the netlists do not compile in Icarus, see $build/compile.log"
fi
echo "bist-netlist: compiled in $(( $(date +%s) - start )) s"

# List the cases as name, fault plusargs and expected MBIST_FAIL (bit 3s+m for slice s, macro m).
# fault_mask switches on the model fault of single macros: the reference SRAM of slices 0, 3 and 5,
# bank 0 of slices 1, 3 and 6, and bank 1 of slices 2, 3 and 7. Slice 4 stays clean.
cases=(
  "good||000000"
  "single_macros|+fault_mask=888f11|888f11"
)

# Fault every instance of a macro type through the model plusargs too, if asked
if [ "$full" -eq 1 ]; then
  cases+=("ref_model|+sram_fault_ref|249249" "bank_model|+sram_fault_bank|db6db6")
fi
if [ "$inject" -eq 0 ]; then
  echo "bist-netlist: running the fault cases without their faults, so each of them must fail"
fi

# Run one case and leave its verdict in a file
run_case() {
  local name=$1
  local faults=$2
  local expect=$3
  local log="$build/$name.log"
  local began
  local status
  local reason
  local fail_word
  began=$(date +%s)
  # shellcheck disable=SC2086
  timeout "$limit" vvp -n "$build/bist.vvp" +expect_fail=$expect $faults > "$log" 2>&1
  status=$?
  fail_word=$(sed -nE 's/^bist-netlist: MBIST_DONE [0-9a-fA-F]+ MBIST_FAIL ([0-9a-fA-F]+)$/\1/p' "$log" | tail -1)
  if [ "$status" -eq 124 ]; then
    reason="timed out after $limit s"
  elif grep -q '^RESULT FAIL' "$log"; then
    reason=$(grep -m1 '^RESULT FAIL' "$log" | sed 's/^RESULT FAIL //')
  elif ! grep -q '^RESULT PASS' "$log"; then
    reason="no result line (exit status $status)"
  elif [ -z "$fail_word" ]; then
    reason="no MBIST_FAIL line"
  elif [ "$((16#$fail_word))" -ne "$((16#$expect))" ]; then
    reason="MBIST_FAIL $fail_word, expected $expect"
  else
    reason=""
  fi
  if [ -z "$reason" ]; then
    echo "pass" > "$build/$name.verdict"
    echo "bist-netlist: $name passed in $(( $(date +%s) - began )) s, MBIST_FAIL $fail_word as expected"
  else
    echo "fail $reason" > "$build/$name.verdict"
    echo "bist-netlist: $name FAILED in $(( $(date +%s) - began )) s: $reason, see $log"
  fi
}

# Show the cycle count that each running case has reached
show_progress() {
  local entry
  local name
  local line
  for entry in "${cases[@]}"; do
    name=${entry%%|*}
    if [ -f "$build/$name.log" ] && [ ! -f "$build/$name.verdict" ]; then
      line=$(grep -E '^bist-netlist: .*( cycles|reset released)' "$build/$name.log" | tail -1 | sed 's/^bist-netlist: //')
      echo "bist-netlist: $name ${line:-loading}"
    fi
  done
}

# Wait while at least the given number of cases run, with their progress once a minute
wait_below() {
  local count=$1
  while [ "$(jobs -rp | wc -l)" -ge "$count" ]; do
    sleep 5
    polls=$((polls + 1))
    [ $((polls % 12)) -ne 0 ] || show_progress
  done
}

# Run the cases, at most jobs at a time
polls=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name faults expect <<< "$entry"
  [ "$inject" -eq 1 ] || faults=""
  wait_below "$jobs"
  echo "bist-netlist: starting $name ${faults:-without faults}"
  run_case "$name" "$faults" "$expect" &
done
wait_below 1
wait

# Judge
failed=""
for entry in "${cases[@]}"; do
  IFS='|' read -r name faults expect <<< "$entry"
  if [ ! -f "$build/$name.verdict" ]; then
    failed="$failed $name (no verdict)"
  elif ! grep -q '^pass$' "$build/$name.verdict"; then
    failed="$failed $name ($(sed 's/^fail //' "$build/$name.verdict"))"
  fi
done
echo "bist-netlist: finished in $(( $(date +%s) - start )) s"
[ -z "$failed" ] || finish "failing cases:$failed"
echo "BIST-NETLIST PASS"
