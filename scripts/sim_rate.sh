#!/bin/sh
# Cycles per symbol over every symbol of a case, against the clock's symbol rate
design=${1:-design.json}
case_folder=${2:-tests/cases/workload}
work=${3:-build/checks/sim_rate}

fail() {
  echo "FAIL sim_rate: $1"
  exit 1
}

for tool in python3 verilator make timeout awk; do
  command -v $tool > /dev/null || fail "no $tool on the PATH"
done

# Sources and target
# The target is the specification's two cycles a symbol, the bound that the
# limits give the base-range figure.
[ -r "$design" ] || fail "cannot read $design"
root=$(cd "$(dirname "$design")" && pwd) || fail "cannot enter the folder of $design"
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)
python3 -c '
import json, sys, tomllib
design = json.load(open(sys.argv[1]))
limit = [goal["max"] for goal in tomllib.load(open(sys.argv[2], "rb"))["goal"] if goal["figure"] == "bench_cycles_per_symbol"]
with open(sys.argv[3], "w") as out:
    out.write("files=\"%s\"\n" % " ".join(["-I" + d for d in design.get("inc", [])] + design["files"]))
    out.write("target=%s\n" % limit[0])
' "$design" "$root/signoff/cdec.limits.toml" "$work/setup.sh" || fail "cannot read the sources or the symbol rate target"
. "$work/setup.sh"

# Case
# A file shorter than info.hex says would leave the bench reading stale
# words, so every stream is counted here first.
[ -d "$case_folder" ] || fail "no case folder $case_folder"
case_folder=$(cd "$case_folder" && pwd)
for file in info cmd tile cdf_in coef res cdf_out; do
  [ -r "$case_folder/$file.hex" ] || fail "cannot read $case_folder/$file.hex"
done
python3 -c '
import os, sys
folder = sys.argv[1]
def lines(name):
    with open(os.path.join(folder, name)) as handle:
        return [line for line in handle.read().split("\n") if line.strip()]
info = [int(value, 16) for value in lines("info.hex")]
if len(info) != 11:
    sys.exit("info.hex has %d numbers, expected 11" % len(info))
for name, count in (("cmd.hex", info[0]), ("tile.hex", info[1]), ("cdf_in.hex", info[2]), ("coef.hex", info[3]),
                    ("res.hex", info[6]), ("cdf_out.hex", info[4])):
    found = len(lines(name))
    if found != max(count, 1):
        sys.exit("%s has %d lines, info.hex gives %d" % (name, found, count))
if info[0] == 0 or info[3] == 0 or info[9] == 0:
    sys.exit("info.hex gives no commands, coefficient beats or symbols")
' "$case_folder" 2> "$work/case.log" || fail "case $case_folder: $(tail -n 1 "$work/case.log")"

cd "$root" || fail "cannot enter $root"
models=$(ls models/*.v models/*.sv 2>/dev/null)
[ -n "$models" ] || fail "no macro models in $root/models"
for file in $files tb/cdec_rate_tb.sv; do
  case "$file" in
    -I*) ;;
    *) [ -r "$file" ] || fail "cannot read $file" ;;
  esac
done

# Build
rm -rf "$work/obj" "$work/sim.log"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --build-jobs 4 -O1 \
  --top-module cdec_rate_tb --prefix Vrate --Mdir "$work/obj" -o rate $models $files tb/cdec_rate_tb.sv \
  > "$work/build.log" 2>&1 \
  || fail "verilator stopped at $(grep -m 1 -E '%Error|error' "$work/build.log")"
[ -x "$work/obj/rate" ] || fail "no bench binary in $work/obj"

# Run
timeout ${RATE_TIMEOUT:-600} "$work/obj/rate" +verilator+seed+1 +case="$case_folder" < /dev/null > "$work/sim.log" 2>&1 \
  || fail "the bench stopped (exit $?), see $work/sim.log"
grep -E '^(rate|counts|error):' "$work/sim.log"
result=$(grep '^result: ' "$work/sim.log") || fail "the bench did not finish, see $work/sim.log"
[ "$result" = "result: 0 errors" ] || fail "bench ${result#result: }, see $work/sim.log"

# Figures
# counts: window W loads L symbols S br_cycles B br_symbols N
counts=$(sed -n 's/^counts: window \([0-9]*\) loads \([0-9]*\) symbols \([0-9]*\) br_cycles \([0-9]*\) br_symbols \([0-9]*\)$/\1 \2 \3 \4 \5/p' "$work/sim.log")
[ "$(echo "$counts" | wc -w)" -eq 5 ] || fail "no single line of counts in $work/sim.log"
set -- $counts
[ "$3" -gt 0 ] && [ "$5" -gt 0 ] && [ "$1" -gt "$2" ] || fail "counts give no rate: window $1, loads $2, symbols $3, base-range symbols $5"
every=$(awk -v cycles=$(($1 - $2)) -v symbols=$3 'BEGIN { printf "%.3f", cycles / symbols }')
window=$(awk -v cycles=$4 -v symbols=$5 'BEGIN { printf "%.3f", cycles / symbols }')
echo "every symbol: $(($1 - $2)) cycles ($1 from the first command to the last result, less $2 image beats) for $3 symbols (PERF_SYMBOLS)"
echo "FIGURE all_symbols_cycles_per_symbol $every (target $target)"
echo "FIGURE cycles_per_symbol $window (PERF_BR_CYCLES $4 / PERF_BR_SYMBOLS $5, base-range window)"
if awk -v figure=$every -v target=$target 'BEGIN { exit !(figure <= target) }'; then
  echo "PASS sim_rate: $every cycles a symbol over every symbol, target $target"
else
  fail "$every cycles a symbol over every symbol, above the target $target"
fi
