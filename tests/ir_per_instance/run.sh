#!/usr/bin/env bash
# Per-instance IR script tests

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# Run the script on one top case and compare its exit code and message
check() {
  local name=$1 expected=$2 pattern=$3 top_ir=$4 top_def=$5
  echo "ir-test: $name: expect exit $expected and '$pattern'"
  python3 "$root/scripts/ir_per_instance.py" --top-ir "$top_ir" --slice-ir "$here/slice" \
    --top-def "$top_def" --slice-def "$here/slice/slice.def" --bumps "$here/bumps.csv" \
    --out "$work/$name.csv" > "$work/$name.log" 2>&1
  local code=$?
  sed 's/^/    /' "$work/$name.log"
  if [ "$code" != "$expected" ]; then
    echo "ir-test: $name: FAIL, exit $code"
    failures=$((failures + 1))
  elif ! grep -q -- "$pattern" "$work/$name.log"; then
    echo "ir-test: $name: FAIL, no '$pattern' in the output"
    failures=$((failures + 1))
  else
    echo "ir-test: $name: ok"
  fi
}

# Every instance within 3 %, the worst at 1.804 %
check pass 0 "worst g_slice\[6\].u_slice VSS 1.804 %" "$here/pass" "$here/top.def"

# One VSS pin at 13.1 mV takes g_slice[6] to 3.179 %
check over_limit 1 "g_slice\[6\].u_slice VSS drops 3.179 %" "$here/over_limit" "$here/top.def"

# The top's VSS run has no rows for g_slice[5]
check missing_slice 2 "g_slice\[5\].u_slice VSS has no rows" "$here/missing_slice" "$here/top.def"

# A DEF without the slice instances
check missing_component 2 "no component g_slice\[0\].u_slice" "$here/pass" "$here/slice/slice.def"

# Check the row count of the pass case's table
rows=$(($(wc -l < "$work/pass.csv") - 1))
echo "ir-test: table of the pass case: expect 16 rows"
if [ "$rows" != 16 ]; then
  echo "ir-test: table: FAIL, $rows rows"
  failures=$((failures + 1))
else
  echo "ir-test: table: ok"
fi

if [ "$failures" != 0 ]; then
  echo "IR-TEST FAIL ($failures)"
  exit 1
fi
echo "IR-TEST PASS"
