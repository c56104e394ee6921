#!/bin/sh
# Scan shift simulation of the final netlist through all 24 chains
netlist=$1
work=${SCAN_WORK:-build/checks/sim_scan_shift}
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

# Chain walk
# Each chain is followed from its scan input, SI to QN, through buffers and
# delay cells. A line a chain gives its flops and its links from a
# falling-edge flop into a rising-edge one, which pass a bit in the same
# cycle.
awk -v chains=24 '
  function instance(  rest, item, pin, net) {
    rest = pins
    while (match(rest, /\.[A-Za-z0-9_]+\([^)]*\)/)) {
      item = substr(rest, RSTART + 1, RLENGTH - 2)
      rest = substr(rest, RSTART + RLENGTH)
      pin = item
      sub(/\(.*/, "", pin)
      net = item
      sub(/^[^(]*\(/, "", net)
      gsub(/ /, "", net)
      if (cell ~ /^SDF/ && pin == "SI")
        loads[net] = loads[net] " " name
      else if (cell ~ /^SDF/ && pin == "QN")
        output[name] = net
      else if (cell ~ /^(BUF|HB)/ && pin == "A")
        input = net
      else if (cell ~ /^(BUF|HB)/ && pin == "Y")
        driven = net
    }
    if (cell ~ /^SDF/)
      edge[name] = substr(cell, 1, 4)
    if (cell ~ /^(BUF|HB)/ && input != "" && driven != "")
      through[input] = through[input] " " driven
  }

  function scan_loads(net,  queue, head, tail, found, seen, count, list, i) {
    head = 1
    tail = 1
    queue[1] = net
    found = ""
    while (head <= tail) {
      net = queue[head++]
      if (net in seen)
        continue
      seen[net] = 1
      found = found loads[net]
      count = split(through[net], list, " ")
      for (i = 1; i <= count; i++)
        queue[++tail] = list[i]
    }
    return found
  }

  /^ *(module|input|output|inout|wire) / { next }
  /^ *[A-Za-z0-9_]+ +[^ ]+ +\(/ { cell = $1; name = $2; pins = ""; input = ""; driven = "" }
  cell != "" { pins = pins $0 }
  cell != "" && /\);/ { instance(); cell = "" }

  END {
    for (chain = 0; chain < chains; chain++) {
      net = "scan_in[" chain "]"
      flops = 0
      same_cycle = 0
      previous = ""
      while ((count = split(scan_loads(net), next_flops, " ")) == 1) {
        flop = next_flops[1]
        if (flop in chained) {
          print "chain " chain " runs into " flop " of chain " chained[flop] > "/dev/stderr"
          exit 1
        }
        chained[flop] = chain
        flops++
        if (previous != "" && edge[previous] == "SDFL" && edge[flop] == "SDFH")
          same_cycle++
        previous = flop
        net = output[flop]
      }
      if (count > 1) {
        print "chain " chain " branches after " flops " flops" > "/dev/stderr"
        exit 1
      }
      print chain, flops, same_cycle
    }
  }' "$netlist" > "$work/chains.txt" 2> "$work/chains.log" \
  || fail "cannot walk the chains of $netlist: $(head -n 1 "$work/chains.log")"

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
timeout 3600 vvp -n "$work/scan.vvp" +scan_flops="$scan_flops" +chains="$work/chains.txt" > "$work/sim.log" 2>&1 \
  || fail "vvp stopped, see $work/sim.log"

cat "$work/sim.log"
result=$(grep '^result: ' "$work/sim.log") || fail "the testbench did not finish"
case "$result" in
  "result: 0 errors,"*) echo "PASS sim_scan_shift" ;;
  *) fail "${result#result: }" ;;
esac
