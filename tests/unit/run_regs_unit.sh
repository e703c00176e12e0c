#!/usr/bin/env bash
# Register file and ingress unit tests
#
# Usage: tests/unit/run_regs_unit.sh [--break]
# With --break, each test is also run once on a deliberately broken copy of the RTL and must fail.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${NRC_UNIT_BUILD:-$root/build/regs_unit}
mkdir -p "$work"

primitives=(rtl/nrc_pkg.sv rtl/nrc_sync.sv rtl/nrc_reset_sync.sv rtl/nrc_clock_gate.sv tests/models/ICGx1_ASAP7_75t_R.v)

declare -A unit_rtl=(
  [nrc_regs_unit_ahb]=rtl/nrc_ahb_regs.sv
  [nrc_regs_unit_ingress]=rtl/nrc_ingress.sv
)

# Build one bench from a given RTL file and run it; print its log
run_bench() {
  local bench=$1
  local rtl_file=$2
  local dir=$3
  shift 3
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/100fs \
      -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --x-assign unique --x-initial unique -Mdir "$dir" --top-module "$bench" \
      "${primitives[@]/#/$root/}" "$rtl_file" "$root/tests/unit/$bench.sv" >"$dir/build.log" 2>&1; then
    echo "UNIT FAIL $bench (build, see $dir/build.log)"
    return 1
  fi
  (cd "$root" && timeout 60 "$dir/V$bench" +verilator+seed+7 +verilator+rand+reset+2 "$@") >"$dir/run.log" 2>&1
  cat "$dir/run.log"
  grep -q "^UNIT PASS $bench" "$dir/run.log" && ! grep -q "FAIL" "$dir/run.log"
}

status=0

# Normal runs
for bench in nrc_regs_unit_ahb nrc_regs_unit_ingress; do
  echo "== $bench"
  start=$(date +%s)
  if run_bench "$bench" "$root/${unit_rtl[$bench]}" "$work/$bench"; then
    echo "== $bench passed in $(( $(date +%s) - start )) s"
  else
    echo "== $bench FAILED"
    status=1
  fi
done

if [ "${1:-}" != "--break" ]; then
  exit $status
fi

# Broken copies: bench, test group that must fail, file, sed expression
breaks=(
  "nrc_regs_unit_ahb|reset_values|rtl/nrc_ahb_regs.sv|s/SCALE_RESET = 8'd64/SCALE_RESET = 8'd65/"
  "nrc_regs_unit_ahb|read_write|rtl/nrc_ahb_regs.sv|s/min_level_q <= ahb_hwdata;/min_level_q <= ahb_hwdata ^ 32'd1;/"
  "nrc_regs_unit_ahb|errors|rtl/nrc_ahb_regs.sv|s/(ahb_hwdata <= 32'(nrc_pkg::DELAY_MAX))/(ahb_hwdata[9:0] <= 10'(nrc_pkg::DELAY_MAX))/"
  "nrc_regs_unit_ahb|back_to_back|rtl/nrc_ahb_regs.sv|s/read_q <= ~ahb_hwrite;/read_q <= ~ahb_hwrite; hreadyout_q <= ahb_hwrite;/"
  "nrc_regs_unit_ahb|hready|rtl/nrc_ahb_regs.sv|s/assign take = ahb_hsel \& ahb_hready \& ahb_htrans\[1\];/assign take = ahb_hsel \& ahb_htrans[1];/"
  "nrc_regs_unit_ahb|mirror_latency|rtl/nrc_ahb_regs.sv|s/mirror_q <= image_q;/mirror_q <= {image_q[120:1], 1'b0};/"
  "nrc_regs_unit_ahb|status|rtl/nrc_ahb_regs.sv|s/\&status_mbist_done, status_frame_open/|status_mbist_done, status_frame_open/"
  "nrc_regs_unit_ahb|core_reset|rtl/nrc_ahb_regs.sv|s/mirror_q <= CONFIG_RESET;/mirror_q <= image_q;/"
  "nrc_regs_unit_ahb|fabric_reset|rtl/nrc_ahb_regs.sv|0,/read_q <= 1'b0;/s//read_q <= ahb_hsel \& ahb_hready \& ahb_htrans[1] \& ~ahb_hwrite;/"
  "nrc_regs_unit_ahb|both_resets|rtl/nrc_ahb_regs.sv|s/delay_q <= delay_reset();/delay_q <= '0;/"
  "nrc_regs_unit_ingress|holdback|rtl/nrc_ingress.sv|s/COUNT_WIDTH'(nrc_pkg::HOLDBACK)/COUNT_WIDTH'(nrc_pkg::HOLDBACK - 1)/"
  "nrc_regs_unit_ingress|back_to_back|rtl/nrc_ingress.sv|s/COUNT_WIDTH'(nrc_pkg::FRAME_SAMPLES - 1)/COUNT_WIDTH'(nrc_pkg::FRAME_SAMPLES)/"
  "nrc_regs_unit_ingress|delay_change|rtl/nrc_ingress.sv|s/assign delay_changed = (mirror_delay_q != slice_delay);/assign delay_changed = 1'b0;/"
  "nrc_regs_unit_ingress|scale_change|rtl/nrc_ingress.sv|s/assign delay_changed = (mirror_delay_q != slice_delay);/assign delay_changed = (mirror_delay_q != slice_delay) | (mirror_scale_q != frame_scale_q);/"
  "nrc_regs_unit_ingress|disable|rtl/nrc_ingress.sv|s/if (~run) begin/if (1'b0) begin/"
  "nrc_regs_unit_ingress|slots|rtl/nrc_ingress.sv|s/frame_q <= frame_number_q;/frame_q <= frame_number_q + 16'd1;/"
  "nrc_regs_unit_ingress|reset|rtl/nrc_ingress.sv|s/frame_number_q <= '0;/frame_number_q <= 16'd1;/"
)

for entry in "${breaks[@]}"; do
  IFS='|' read -r bench group file expression <<<"$entry"
  broken="$work/broken/$group.$(basename "$file")"
  mkdir -p "$work/broken"
  sed "$expression" "$root/$file" >"$broken"
  if cmp -s "$root/$file" "$broken"; then
    echo "BREAK ERROR $bench $group: the edit changed nothing"
    status=1
    continue
  fi
  log=$(run_bench "$bench" "$broken" "$work/broken_$bench.$group")
  if grep -q "^FAIL $group" <<<"$log"; then
    echo "BREAK OK $bench $group fails on: $expression"
  else
    echo "BREAK ERROR $bench $group did not fail on: $expression"
    grep -E "^(PASS|FAIL|UNIT)" <<<"$log" | sed 's/^/    /'
    status=1
  fi
done

exit $status
