#!/usr/bin/env bash
# Reset simulation on a slice without the res_frame reset
#
# The copy of the RTL is written under build/, and the reset simulation must fail on it.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/reset_x/fault"

# Copy the RTL and drop the reset of the result frame bit
rm -rf "$work"
mkdir -p "$work"
cp -r "$root/rtl" "$work/rtl"
python3 - "$work/rtl/nrc_readout.sv" <<'EOF'
import sys
path = sys.argv[1]
text = open(path).read()
reset = """    if (rst) begin
      res_frame <= 1'b0;
    end else if (fifo_read) begin
      res_frame <= rd_bank;"""
if text.count(reset) != 1:
    sys.exit("fault: the res_frame reset is not where it was expected in nrc_readout.sv")
text = text.replace(reset, """    if (fifo_read) begin
      res_frame <= rd_bank;""")
open(path, "w").write(text)
print("fault: res_frame in nrc_readout has no reset in " + path)
EOF
[ $? -eq 0 ] || { echo "fault: could not make the faulty copy"; exit 1; }

# Run the check, which must fail
"$root/scripts/reset_x_sim.sh" --level slice --rtl-dir "$work/rtl" --build "$work" | tee "$work/check.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] && grep -q "unknown res_frame" "$work"/nrc_slice.*.log; then
  echo "fault: reset simulation failed on the missing res_frame reset, as it must"
  exit 0
fi
echo "fault: reset simulation did not catch the missing res_frame reset"
exit 1
