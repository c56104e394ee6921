#!/bin/sh
# Lockstep simulation of the patched RTL and a metal revision netlist
rtl_dir=$1
netlist=$2
work=$3

fail() {
  echo "FAIL eco_lockstep: $1"
  exit 1
}

[ $# -eq 3 ] || fail "usage: eco/lockstep.sh RTL_DIR NETLIST WORK"
for tool in iverilog vvp timeout python3 sed awk; do
  command -v $tool > /dev/null || fail "no $tool on the PATH"
done
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$cells" ] || fail "no cell models in $cells"
[ -d "$rtl_dir" ] || fail "no RTL folder '$rtl_dir'"
[ -n "$netlist" ] && [ -r "$netlist" ] || fail "cannot read netlist '$netlist'"
for file in eco/design.json eco/lockstep.sv tb/cdec_tb.sv; do
  [ -r "$file" ] || fail "cannot read $file"
done
mkdir -p "$work/rtl" || fail "cannot create $work"
rm -f "$work"/rtl/* "$work"/*.log "$work"/lockstep.vvp

# Bench copy
# Two constructs of the bench are rewritten for Icarus, which refuses the
# conditional operator on a string literal and a string (ratio, which only
# formats figures for the log), and stops at run time on a case statement
# over a string (the test dispatch). The copy returns from an if in the first
# and compares test_name in every item of the second.
sed 's/return denominator == 0 ? "0.000" : /if (denominator == 0) return "0.000"; return /' tb/cdec_tb.sv \
  | awk '
      /^ *case \(test_name\)$/ { sub(/\(test_name\)/, "(1)"); dispatch = 1 }
      dispatch && /^ *"[a-z_]*":/ { sub(/"/, "test_name == \"") }
      /^ *endcase$/ { dispatch = 0 }
      { print }' \
  > "$work/cdec_tb.sv" || fail "cannot write $work/cdec_tb.sv"

# Renamed tops
# The RTL file order is that of the design file, taken from the given folder.
names=$(python3 -c '
import json, os
print(" ".join(os.path.basename(f) for f in json.load(open("eco/design.json"))["files"]))
') || fail "cannot read the file list of eco/design.json"
rtl_files=
for name in $names; do
  [ -r "$rtl_dir/$name" ] || fail "cannot read $rtl_dir/$name"
  cp "$rtl_dir/$name" "$work/rtl/$name" || fail "cannot copy $rtl_dir/$name"
  rtl_files="$rtl_files $work/rtl/$name"
done
top_line='^module cdec\([ (]\|$\)'
sed -i "s/$top_line/module cdec_reference\1/" "$work/rtl/cdec.sv" || fail "cannot rename the RTL top"
[ "$(grep -c '^module cdec_reference\b' "$work/rtl/cdec.sv")" -eq 1 ] || fail "no single module cdec in $rtl_dir/cdec.sv"
sed "s/$top_line/module cdec_metal\1/" "$netlist" > "$work/cdec_metal.v" || fail "cannot write $work/cdec_metal.v"
[ "$(grep -c '^module cdec_metal\b' "$work/cdec_metal.v")" -eq 1 ] || fail "no single module cdec in $netlist"

# Cell models
# The kit ships RVT models only. The LVT and SLVT cells have the same
# function, so their models are copies with the suffix changed. A cell that
# models/ also defines is left out of the copies, because models/ wins.
#
# Every flop of the netlist starts at 0 (its QN at 1). Registers without a
# reset, such as u_cdf_manager.stage_bank_plane, would otherwise carry X
# through the gates into cdf_in_ready, where the RTL's if statements resolve
# the same X to a value. The RTL keeps its X, and its unknown bits are not
# compared.
own_models=$(ls models/*.v models/*.sv 2>/dev/null)
[ -n "$own_models" ] || fail "no models in models/"
own_modules=$(sed -n 's/^ *module  *\([A-Za-z0-9_]*\).*/\1/p' $own_models | tr '\n' ' ')
models=$own_models
for flavor in R L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" $cells/asap7sc7p5t_*_RVT_*.v $cells/empty.v \
    | awk -v own=" $own_modules " '
        /^module / { name = $2; sub(/[ (;].*/, "", name); skip = index(own, " " name " ") > 0 }
        /^primitive altos_dff \(/ { flop = 1 }
        flop && /^[ \t]*table/ { print "\tinitial q = 1;"; flop = 0; started++ }
        !skip { print }
        /^endmodule/ { skip = 0 }
        END { exit (started == 0) }' \
    > "$work/cells_$flavor.v" || fail "cannot write $work/cells_$flavor.v with a flop start state"
  models="$models $work/cells_$flavor.v"
done

# Build
iverilog -g2012 -o "$work/lockstep.vvp" -s cdec_tb $rtl_files $models "$work/cdec_metal.v" eco/lockstep.sv "$work/cdec_tb.sv" \
  > "$work/compile.log" 2>&1 \
  || fail "iverilog stopped at $(grep -m 1 -E 'error|assert' "$work/compile.log")"

# Runs
# Only the registers run makes refused accesses in the ACCESS state, with
# unmapped addresses and writes to read-only registers, and it reads ERROR
# after them. The errors run sets and clears the other ERROR bits. The
# bench's own verdict is not judged, because it checks the released
# function and reports the new bit 4.
tests="registers errors"

# The two runs compare 98,678 clk cycles in all, and the floor is set a
# little below that to catch a run cut short.
minimum_cycles=90000
mismatches=0
rises=0
cycles=0
for test in $tests; do
  log="$work/run.$test.log"
  start=$(date +%s)
  timeout 3600 vvp -n "$work/lockstep.vvp" +test=$test < /dev/null > "$log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "run $test timed out after 3600 s, see $log"
  [ $status -eq 0 ] || fail "run $test stopped with status $status, see $log"
  grep -q '^VVP ERROR' "$log" && fail "run $test: $(grep -m 1 '^VVP ERROR' "$log")"
  grep -q "^run $test: [0-9]* errors, " "$log" || fail "run $test did not reach the end of its sequence, see $log"
  grep -q '^watchdog: ' "$log" && fail "run $test ended on the bench's watchdog, see $log"

  # lockstep: N mismatches, M rises of ERROR[4], C clk cycles compared
  totals=$(sed -n 's/^lockstep: \([0-9]*\) mismatches, \([0-9]*\) rises of ERROR\[4\], \([0-9]*\) clk cycles compared$/\1 \2 \3/p' "$log")
  [ "$(echo "$totals" | wc -w)" -eq 3 ] || fail "run $test gives no single lockstep line, see $log"
  set -- $totals
  echo "run $test: $1 mismatches, $2 rises of ERROR[4], $3 clk cycles compared in $(( $(date +%s) - start )) s"
  grep '^lockstep: mismatch' "$log"
  mismatches=$((mismatches + $1))
  rises=$((rises + $2))
  cycles=$((cycles + $3))
done

echo "lockstep: $mismatches mismatches, $rises rises of ERROR[4], $cycles clk cycles compared"
[ "$mismatches" -eq 0 ] || fail "$mismatches output mismatches between the RTL and $netlist"
[ "$rises" -ge 1 ] || fail "ERROR[4] never rose, so the change was not exercised"
[ "$cycles" -ge "$minimum_cycles" ] || fail "only $cycles clk cycles compared, fewer than $minimum_cycles"
echo "PASS eco_lockstep"
