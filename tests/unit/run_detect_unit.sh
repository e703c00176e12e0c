#!/usr/bin/env bash
# Detection path unit tests
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
work="${root}/build/top_rtl/unit"
tests="${TESTS:-adjacent gap overlap flat profile_end overrun throughput}"
seed="${SEED:-1}"
extra="${EXTRA_ARGS:-}"
mkdir -p "${work}"

# Build the testbench once
echo "building detect unit testbench in ${work}"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --unroll-count 4 --unroll-stmts 20 \
  --Mdir "${work}/obj" --top-module nrc_detect_unit_tb -o detect_unit \
  "${root}/rtl/nrc_pkg.sv" \
  "${root}/tests/models/ICGx1_ASAP7_75t_R.v" \
  "${root}/rtl/nrc_clock_gate.sv" \
  "${root}/rtl/nrc_link_slice.sv" \
  "${root}/rtl/nrc_merge.sv" \
  "${root}/rtl/nrc_magnitude.sv" \
  "${root}/rtl/nrc_cfar.sv" \
  "${root}/rtl/nrc_rle.sv" \
  "${root}/rtl/nrc_outlink.sv" \
  "${root}/tests/unit/nrc_detect_unit_tb.sv" > "${work}/build.log" 2>&1 \
  || { tail -40 "${work}/build.log"; echo "FAIL build"; exit 1; }

# Run every test and keep its log
failed=0
for test in ${tests}; do
  log="${work}/${test}.log"
  start=$(date +%s)
  if timeout 20 "${work}/obj/detect_unit" "+test=${test}" "+verilator+seed+${seed}" ${extra} > "${log}" 2>&1 \
     && grep -q "^TEST PASS ${test}" "${log}"; then
    echo "PASS ${test} ($(( $(date +%s) - start )) s)"
  else
    echo "FAIL ${test} ($(( $(date +%s) - start )) s), log ${log}"
    grep -m 5 "ERROR" "${log}" || tail -5 "${log}"
    failed=1
  fi
done

if [ "${failed}" -ne 0 ]; then
  echo "detect unit tests FAILED"
  exit 1
fi
echo "detect unit tests passed"
