#!/usr/bin/env bash
# Scan shift simulation
#
# Usage: scripts/scan_shift_sim.sh NETLIST CHAIN_FILE [--top MODULE] [--build DIR] [--extra FILE]...
#          [--block-chains FILE]

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells="$flow_home/platforms/asap7/verilog/stdcell"
top=nrc_slice
build="$root/build/scan_shift/run"
extra=""
block_chains=()
positional=()

# Read the arguments
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2; shift 2 ;;
    --build) build=$(realpath -m "$2"); shift 2 ;;
    --extra) extra="$extra $(realpath "$2")"; shift 2 ;;
    --block-chains) block_chains=(--block-chains "$(realpath "$2")"); shift 2 ;;
    -*) echo "scan-shift: unknown option $1"; echo "SCAN-SHIFT FAIL"; exit 2 ;;
    *) positional+=("$1"); shift ;;
  esac
done

finish() {
  echo "scan-shift: $*"
  echo "SCAN-SHIFT FAIL"
  exit 1
}

[ ${#positional[@]} -eq 2 ] || finish "give the netlist and the chain file"
netlist=${positional[0]}
chains=${positional[1]}
[ -f "$netlist" ] || finish "missing netlist $netlist"
[ -f "$chains" ] || finish "missing chain file $chains"
mkdir -p "$build"
start=$(date +%s)

# Map every threshold flavour to the RVT cell models, which are the only ones the platform has
echo "scan-shift: netlist $netlist, chains $chains, top $top"

# Map the extra netlists, such as the slice's under the top, alike
cat "$netlist" $extra | sed -E 's/(_ASAP7_75t)_(SL|L)\b/\1_R/g' > "$build/mapped.v"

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
print(f"{len(cells)} flop types given a 1 ps output delay")
EOF_PY
scan_cells=$(grep -cE '^\s*SDF[HL]x[0-9]_ASAP7_75t_R_delayed\b' "$build/netlist.v")
echo "scan-shift: $scan_cells scan flip-flops in the netlist"

# Write the testbench from the chain file
python3 "$root/tests/scan/scan_shift_tb.py" --netlist "$build/netlist.v" --chains "$chains" \
  --top "$top" --output "$build/scan_shift_tb.sv" "${block_chains[@]}" || finish "could not write the testbench"
chained=$(grep -o 'chain [0-9]* from .*, [0-9]* flops' "$build/scan_shift_tb.sv" | awk '{sum += $(NF - 1)} END {print sum + 0}')
echo "scan-shift: $chained flip-flops on the chains"
if [ "$chained" -ne "$scan_cells" ]; then
  echo "  info the chain file lists $chained flops and the netlist holds $scan_cells scan flops"
fi

# Compile with the platform's cell models and the project's macro models
models=$(ls "$cells"/asap7sc7p5t_*.v "$cells/empty.v")
# shellcheck disable=SC2086
if ! iverilog -g2012 -o "$build/scan_shift.vvp" -s scan_shift_tb "$build/scan_shift_tb.sv" "$build/netlist.v" \
    $models "$build/flop_delay.v" "$root/tests/models/fakeram7_256x32.v" "$root/tests/models/fakeram_256x64.v" \
    > "$build/compile.log" 2>&1; then
  grep -i "error" "$build/compile.log" | head -10 | sed 's/^/    /'
  finish "the netlist does not compile in Icarus, see $build/compile.log"
fi

# Shift
echo "scan-shift: simulating"
vvp -n "$build/scan_shift.vvp" 2>&1 | tee "$build/sim.log" | grep -E "^scan-shift|FAIL|info"
echo "scan-shift: finished in $(( $(date +%s) - start )) s"
grep -q "^RESULT PASS" "$build/sim.log" || finish "a chain did not shift its pattern, see $build/sim.log"
echo "SCAN-SHIFT PASS"
