#!/usr/bin/env bash
# Scan shift simulation on a netlist with one scan input cut
#
# Usage: tests/faults/scan_chain_fault.sh NETLIST CHAIN_FILE [--top MODULE]
# The cut copy is written under build/, and the scan shift simulation must fail on it.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/scan_shift/fault"
[ $# -ge 2 ] || { echo "fault: give the netlist and the chain file"; exit 1; }
netlist=$1
chains=$2
shift 2

# Tie the scan input of the middle stitched flop to 0
mkdir -p "$work"
python3 - "$netlist" "$work/cut.v" <<'EOF'
import re
import sys
source, target = sys.argv[1:3]
text = open(source).read()
cells = list(re.finditer(r"\bSDF[HL]x\d_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.S))
stitched = []
for cell in cells:
    pin = re.search(r"\.SI\(\s*([^()]*?)\s*\)", cell.group(2))
    if pin and pin.group(1) and not re.fullmatch(r"1'b[01]", pin.group(1)):
        stitched.append((cell, pin))
if not stitched:
    sys.exit("fault: no stitched scan flop in " + source)
cell, pin = stitched[len(stitched) // 2]
start = cell.start(2) + pin.start()
end = cell.start(2) + pin.end()
text = text[:start] + ".SI(1'b0)" + text[end:]
open(target, "w").write(text)
print(f"fault: cut the scan input of {cell.group(1)} (was {pin.group(1)}), {len(stitched)} stitched flops")
EOF
[ $? -eq 0 ] || { echo "fault: could not make the cut netlist"; exit 1; }

# Run the check, which must fail
"$root/scripts/scan_shift_sim.sh" "$work/cut.v" "$chains" --build "$work/run" "$@" | tee "$work/check.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] && grep -q "FAIL chain" "$work/check.log"; then
  echo "fault: scan shift simulation failed on the cut chain, as it must"
  exit 0
fi
echo "fault: scan shift simulation did not catch the cut chain"
exit 1
