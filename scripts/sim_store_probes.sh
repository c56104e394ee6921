#!/bin/sh
# Bench runs with probes on the CDF store and working-CDF macros: swap length and store read latency
design=${1:-design.json}
work=${2:-build/probes}

fail() {
  echo "FAIL sim_store_probes: $1"
  exit 1
}

for tool in python3 verilator make timeout; do
  command -v $tool > /dev/null || fail "no $tool on the PATH"
done

# Sources
# Every path is relative to the design file, and the bench runs from its
# folder, as in the sign-off. The probe file is not part of design.json,
# because the sign-off bench must not reach inside the design.
[ -r "$design" ] || fail "cannot read $design"
root=$(cd "$(dirname "$design")" && pwd) || fail "cannot enter the folder of $design"
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)
python3 -c '
import json, os, sys, tomllib
design = json.load(open(sys.argv[1]))
bench = design["bench"]
limit = [goal["max"] for goal in tomllib.load(open(sys.argv[2], "rb"))["goal"] if goal["figure"] == "bench_class_swap_cycles"]
includes = ["-I" + d for d in design.get("inc", []) + bench.get("inc", [])]
with open(os.path.join(sys.argv[3], "setup.sh"), "w") as out:
    out.write("top=%s\n" % bench["top"])
    out.write("files=\"%s\"\n" % " ".join(includes + design["files"]))
    out.write("bench_files=\"%s\"\n" % " ".join(bench["files"]))
    out.write("period_ns=%s\n" % design["clocks"][0]["period_ns"])
    out.write("swap_limit=%d\n" % limit[0])
with open(os.path.join(sys.argv[3], "plusargs.txt"), "w") as out:
    for entry in bench["plusargs"]:
        out.write(entry + "\n")
    if "+test=irregular_cdfs" not in bench["plusargs"]:
        out.write("+test=irregular_cdfs\n")
' "$design" "$root/signoff/cdec.limits.toml" "$work" || fail "cannot read the bench, clocks or swap limit from $design"
. "$work/setup.sh"
cd "$root" || fail "cannot enter $root"
probes=tb/cdec_store_probes.sv
models=$(ls models/*.v models/*.sv 2>/dev/null)
for file in $files $bench_files $probes $models; do
  case "$file" in
    -I*) ;;
    *) [ -r "$file" ] || fail "cannot read $file" ;;
  esac
done
[ -n "$models" ] || fail "no macro models in $root/models"

# Build
# Same Verilator options and C++ optimization as the sign-off bench build.
# The probe file goes ahead of the bench, which imports its package.
verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000 +define+CDEC_STORE_PROBES --top-module "$top" --prefix Vbench --Mdir "$work/obj" \
  -o bench $models $files $probes $bench_files > "$work/build.log" 2>&1 \
  || fail "verilator stopped at $(grep -m 1 -E '%Error|error' "$work/build.log")"

# The bench's initial process, its whole test sequence, becomes a single
# C++ file of about 17 MB, and -O1 takes over 15 minutes on it. That file
# is moved to the slow classes, which are built without optimization, as
# the sign-off build does with its long functions.
classes=$work/obj/Vbench_classes.mk
program=$(ls -S "$work"/obj/Vbench___024root__*.cpp | grep -v Slow | head -n 1)
program=$(basename "$program" .cpp)
grep -q "^[[:space:]]*$program \\\\\$" "$classes" || fail "no fast class '$program' in $classes"
sed -i "/^[[:space:]]*$program \\\\\$/d" "$classes" && echo "VM_CLASSES_SLOW += $program" >> "$classes" \
  || fail "cannot edit $classes"
make -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$work/build.log" 2>&1 \
  || fail "the C++ build stopped, see $work/build.log"
[ -x "$work/obj/bench" ] || fail "no bench binary in $work/obj"

# Runs
runs=0
reads=0
swaps=0
longest=0
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$work/run.$name.log"
  timeout 300 "$work/obj/bench" +verilator+seed+1 $plusargs +period_ns=$period_ns < /dev/null > "$log" 2>&1 \
    || fail "run $name stopped, see $log"
  grep -q -E 'BENCH FAIL|%Error' "$log" && fail "run $name: $(grep -m 1 -E 'BENCH FAIL|%Error' "$log")"
  last=$(grep -v '^- ' "$log" | tail -n 1)
  [ "$last" = "BENCH PASS" ] || fail "run $name ends in '$last', see $log"

  # run NAME: R store reads, W reload words and B write-backs checked at the macros, S class swaps, longest L cycles
  totals=$(sed -n 's/^run [^:]*: \([0-9]*\) store reads, \([0-9]*\) reload words and \([0-9]*\) write-backs checked at the macros, \([0-9]*\) class swaps, longest \([0-9]*\) cycles$/\1 \2 \3 \4 \5/p' "$log")
  [ "$(echo "$totals" | wc -w)" -eq 5 ] || fail "run $name gives no single line of macro totals, see $log"
  set -- $totals
  [ "$1" -gt 0 ] && [ "$2" -gt 0 ] && [ "$4" -gt 0 ] || fail "run $name: the probes saw $1 store reads, $2 reload words and $4 class swaps"
  [ "$5" -le "$swap_limit" ] || fail "run $name: class swap of $5 cycles, above $swap_limit"
  echo "run $name: $1 store reads, $4 class swaps, longest $5 cycles"
  runs=$((runs + 1))
  reads=$((reads + $1))
  swaps=$((swaps + $4))
  [ "$5" -gt "$longest" ] && longest=$5
done < "$work/plusargs.txt"
[ "$runs" -gt 0 ] || fail "no bench run"

echo "longest class swap $longest cycles of $swaps measured, limit $swap_limit"
echo "store reads followed for the one-cycle latency check: $reads in $runs runs"
echo "PASS sim_store_probes"
