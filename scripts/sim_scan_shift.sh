#!/bin/sh
# Scan shift simulation of the final netlist through all 24 chains
netlist=$1
work=build/checks/sim_scan_shift
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
  echo "FAIL sim_scan_shift: $1"
  exit 1
}

[ -n "$netlist" ] && [ -r "$netlist" ] || fail "cannot read netlist '$netlist'"
[ -d "$cells" ] || fail "no cell models in $cells"
mkdir -p "$work" || fail "cannot create $work"

# Flop counts
# Spare flops (spare_g*) are left out, except those that a metal-only ECO
# put on a chain, which SCAN_SPARES lists one name a line.
used_spares=${SCAN_SPARES:-/dev/null}
[ -r "$used_spares" ] || fail "cannot read the list of used spares '$used_spares'"
awk '/^ *SDF[HL]x[0-9]+_ASAP7_75t_(L|R|SL) / { print $1, $2 }' "$netlist" > "$work/scan_flops.txt" \
  || fail "cannot list the scan flops of $netlist"
awk 'FILENAME == ARGV[1] { used[$1] = 1; next } $2 !~ /^spare_g[0-9]+_/ || ($2 in used)' "$used_spares" "$work/scan_flops.txt" \
  > "$work/chain_flops.txt" || fail "cannot filter the spare flops"
scan_flops=$(wc -l < "$work/chain_flops.txt")
falling_flops=$(grep -c '^SDFL' "$work/chain_flops.txt")
other_flops=$(grep -cE '^ *(ASYNC_)?DFF[A-Z]*x[0-9]+_ASAP7_75t_(L|R|SL) ' "$netlist")
echo "scan flops $scan_flops, $falling_flops of them on the falling edge, other flops $other_flops"
[ "$scan_flops" -gt 0 ] || fail "no scan flops in $netlist"

# Cell models
# The kit ships RVT models only. The LVT and SLVT cells have the same
# function, so their models are copies with the suffix changed. A cell that
# models/ also defines is left out of the copies, because models/ wins.
own_models=$(ls models/*.v models/*.sv 2>/dev/null)
own_modules=$(sed -n 's/^ *module  *\([A-Za-z0-9_]*\).*/\1/p' $own_models /dev/null | tr '\n' ' ')
models=$own_models
for flavor in R L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" $cells/asap7sc7p5t_*_RVT_*.v $cells/empty.v \
    | awk -v own=" $own_modules " '
        /^module / { name = $2; sub(/[ (;].*/, "", name); skip = index(own, " " name " ") > 0 }
        !skip { print }
        /^endmodule/ { skip = 0 }' \
    > "$work/cells_$flavor.v" || fail "cannot write $work/cells_$flavor.v"
  models="$models $work/cells_$flavor.v"
done

# Build and run
iverilog -g2012 -o "$work/scan.vvp" -s cdec_scan_tb $models "$netlist" tb/cdec_scan_tb.sv \
  > "$work/compile.log" 2>&1 \
  || fail "iverilog stopped at $(grep -m 1 -E 'error|assert' "$work/compile.log")"
timeout 3600 vvp -n "$work/scan.vvp" +scan_flops="$scan_flops" +falling_flops="$falling_flops" > "$work/sim.log" 2>&1 \
  || fail "vvp stopped, see $work/sim.log"

cat "$work/sim.log"
result=$(grep '^result: ' "$work/sim.log") || fail "the testbench did not finish"
case "$result" in
  "result: 0 errors,"*) echo "PASS sim_scan_shift" ;;
  *) fail "${result#result: }" ;;
esac
