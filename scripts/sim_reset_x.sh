#!/bin/sh
# Four-state reset simulation of the RTL: control outputs known after reset, low in it
design=${1:-design.json}
work=build/checks/sim_reset_x

fail() {
  echo "FAIL sim_reset_x: $1"
  exit 1
}

# Sources
# RTL paths are relative to the design file, and the macro models come from
# models/ beside it.
[ -r "$design" ] || fail "cannot read $design"
root=$(dirname "$design")
files=$(python3 -c '
import json, os, sys
design = json.load(open(sys.argv[1]))
print(" ".join(["-I" + os.path.join(sys.argv[2], d) for d in design.get("inc", [])]))
print(" ".join([os.path.join(sys.argv[2], f) for f in design["files"]]))
' "$design" "$root") || fail "cannot parse $design"
for file in $(echo "$files" | tail -n 1); do
  [ -r "$file" ] || fail "cannot read $file"
done
models=$(ls "$root"/models/*.v "$root"/models/*.sv 2>/dev/null)

# Build and run
mkdir -p "$work" || fail "cannot create $work"
iverilog -g2012 -o "$work/xprop.vvp" -s cdec_xprop_tb $files $models tb/cdec_xprop_tb.sv \
  > "$work/compile.log" 2>&1 \
  || fail "iverilog stopped at $(grep -m 1 -E 'error|assert' "$work/compile.log")"
timeout 300 vvp -n "$work/xprop.vvp" > "$work/sim.log" 2>&1 || fail "vvp stopped, see $work/sim.log"

cat "$work/sim.log"
result=$(grep '^result: ' "$work/sim.log") || fail "the testbench did not finish"
case "$result" in
  "result: 0 errors in 0 samples") fail "nothing was sampled" ;;
  "result: 0 errors in "*) echo "PASS sim_reset_x" ;;
  *) fail "${result#result: }" ;;
esac
