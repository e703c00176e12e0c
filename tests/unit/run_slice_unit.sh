#!/usr/bin/env bash
# Slice datapath unit tests
#
# Every test runs once clean, where it must pass, and once with a fault injected into its
# check, where it must fail. Set SLICE_UNIT_BUILD to move the build folder.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SLICE_UNIT_BUILD:-$root/build/slice_rtl/unit}
mkdir -p "$build"
cd "$root"

slice_rtl=(
  rtl/nrc_pkg.sv
  rtl/nrc_clock_gate.sv
  rtl/nrc_sram.sv
  rtl/nrc_refdelay.sv
  rtl/nrc_rx_fanout.sv
  rtl/nrc_lane.sv
  rtl/nrc_hold_chain.sv
  rtl/nrc_doppler.sv
  rtl/nrc_readout.sv
  rtl/nrc_mbist.sv
  rtl/nrc_slice.sv
  tests/models/fakeram7_256x32.v
  tests/models/fakeram_256x64.v
  tests/models/ICGx1_ASAP7_75t_R.v
)

hold_rtl=(
  rtl/nrc_pkg.sv
  rtl/nrc_clock_gate.sv
  rtl/nrc_hold_chain.sv
  tests/models/ICGx1_ASAP7_75t_R.v
)

failures=0

# Build one testbench
build_bench() {
  local name=$1
  local top=$2
  shift 2
  echo "build $name"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
      --top-module "$top" -Mdir "$build/obj_$name" -o sim "$@" > "$build/$name.build.log" 2>&1; then
    echo "FAIL build $name (see $build/$name.build.log)"
    failures=$((failures + 1))
    return 1
  fi
}

# Run one case and compare its verdict with the expected one
run_case() {
  local name=$1
  local expect=$2
  shift 2
  local log="$build/$name.$expect.log"
  echo "run $name $* (expect $expect)"
  timeout 60 "$build/obj_$name/sim" "$@" > "$log" 2>&1
  local status=$?
  grep -E "FIGURE|checked$" "$log" | tail -3 | sed 's/^/  /'
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "^PASS" "$log" && ! grep -qi "assert" "$log"; then
      echo "  ok"
    else
      echo "  FAIL (see $log)"
      failures=$((failures + 1))
    fi
  else
    if grep -q "^PASS" "$log" && [ $status -eq 0 ]; then
      echo "  FAIL: the injected fault was not detected (see $log)"
      failures=$((failures + 1))
    else
      echo "  ok, fault detected"
    fi
  fi
}

if build_bench slice nrc_slice_unit_tb "${slice_rtl[@]}" tests/unit/nrc_slice_unit_tb.sv; then
  run_case slice pass +test=pass
  run_case slice fail +test=pass +inject=2
  run_case slice pass +test=lanes
  run_case slice fail +test=lanes +inject=1
fi

if build_bench slice24 nrc_slice_unit_tb -GLANES=24 "${slice_rtl[@]}" tests/unit/nrc_slice_unit_tb.sv; then
  run_case slice24 pass +test=lanes
fi

for lanes in 12 16 24; do
  if build_bench hold$lanes nrc_slice_unit_hold_tb -GLANES=$lanes "${hold_rtl[@]}" tests/unit/nrc_slice_unit_hold.sv; then
    run_case hold$lanes pass
    run_case hold$lanes fail +inject=1
  fi
done

if [ $failures -eq 0 ]; then
  echo "slice unit tests: PASS"
  exit 0
fi
echo "slice unit tests: FAIL ($failures)"
exit 1
