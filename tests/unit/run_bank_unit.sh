#!/usr/bin/env bash
# Doppler bank, readout and BIST unit tests
#
# Usage: tests/unit/run_bank_unit.sh [test ...]
#   tests: doppler readout mbist (all by default)
#   RTL_DIR overrides the RTL folder, BUILD_DIR the output folder, LANES the lane count.

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
BUILD_DIR=${BUILD_DIR:-$ROOT/build/bank_unit}
MODELS=("$ROOT"/tests/models/*.v)
PARAMETERS=()
if [ -n "${LANES:-}" ]; then
  PARAMETERS=(-GLANES="$LANES")
fi
TESTS=("$@")
if [ ${#TESTS[@]} -eq 0 ]; then
  TESTS=(doppler readout mbist)
fi

RTL=(
  "$RTL_DIR/nrc_pkg.sv"
  "$RTL_DIR/nrc_clock_gate.sv"
  "$RTL_DIR/nrc_sram.sv"
  "$RTL_DIR/nrc_doppler.sv"
  "$RTL_DIR/nrc_readout.sv"
  "$RTL_DIR/nrc_mbist.sv"
)

failures=0

# Build one testbench, then run it with the given plusargs and look for its PASS line
build() {
  local name=$1
  local top=nrc_bank_unit_${name}_tb
  echo "[bank_unit] building $top"
  rm -rf "$BUILD_DIR/$name"
  mkdir -p "$BUILD_DIR/$name"
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      "${PARAMETERS[@]}" --top-module "$top" -Mdir "$BUILD_DIR/$name" -o "$top" \
      "${RTL[@]}" "${MODELS[@]}" "$ROOT/tests/unit/$top.sv" > "$BUILD_DIR/$name/build.log" 2>&1; then
    echo "[bank_unit] FAIL $name: build failed, see $BUILD_DIR/$name/build.log"
    failures=$((failures + 1))
    return 1
  fi
}

run() {
  local name=$1
  local label=$2
  shift 2
  local log="$BUILD_DIR/$name/$label.log"
  echo "[bank_unit] running $label $*"
  if ! timeout 20 "$BUILD_DIR/$name/nrc_bank_unit_${name}_tb" "$@" > "$log" 2>&1; then
    echo "[bank_unit] FAIL $label: simulation exited with an error, see $log"
    failures=$((failures + 1))
    return
  fi
  grep -v '^- ' "$log" | sed 's/^/    /'
  if grep -q "^PASS" "$log" && ! grep -q "ERROR" "$log"; then
    echo "[bank_unit] PASS $label"
  else
    echo "[bank_unit] FAIL $label"
    failures=$((failures + 1))
  fi
}

for test in "${TESTS[@]}"; do
  case $test in
    doppler)
      build doppler && run doppler doppler +seed=1 && run doppler doppler_seed7 +seed=7
      ;;
    readout)
      build readout && run readout readout +seed=3
      ;;
    mbist)
      if build mbist; then
        run mbist mbist_clean +expect_fail=0
        run mbist mbist_fault_ref +sram_fault_ref +expect_fail=1
        run mbist mbist_fault_bank +sram_fault_bank +expect_fail=6
      fi
      ;;
    *)
      echo "[bank_unit] FAIL unknown test $test"
      failures=$((failures + 1))
      ;;
  esac
done

if [ $failures -ne 0 ]; then
  echo "[bank_unit] $failures failure(s)"
  exit 1
fi
echo "[bank_unit] all passed"
