#!/bin/sh
# Store probe check on a planted copy of the sources: must pass without a fault and fail on every fault
# usage, from the repository root: sh scripts/probe_faults.sh [-p PROBE_FILE] [SCRATCH [FAULT...]]

fail() {
  echo "FAIL probe_faults: $1" | tee -a "${summary:-/dev/null}"
  exit 1
}

probes=tb/cdec_store_probes.sv
while getopts p: option; do
  case $option in
    p) probes=$OPTARG ;;
    *) fail "usage: sh scripts/probe_faults.sh [-p PROBE_FILE] [SCRATCH [FAULT...]]" ;;
  esac
done
shift $((OPTIND - 1))
scratch=${1:-build/probe_faults}
[ $# -gt 0 ] && shift

[ -r scripts/sim_store_probes.sh ] || fail "no scripts/sim_store_probes.sh here, run from the repository root"
for tool in python3 sh make timeout; do
  command -v $tool > /dev/null || fail "no $tool on the PATH"
done

# Scratch folder
# Old runs are cleared from it, so a folder that is not empty must hold the
# summary of an earlier run.
if [ -d "$scratch" ] && [ -n "$(ls -A "$scratch")" ] && [ ! -f "$scratch/summary.txt" ]; then
  fail "$scratch holds files of something else"
fi
mkdir -p "$scratch" || fail "cannot create $scratch"
summary=$scratch/summary.txt
: > "$summary" || fail "cannot write $summary"
rm -rf "$scratch/work" "$scratch/logs" "$scratch/bin"

python3 scripts/probe_faults.py --probes "$probes" "$scratch" "$@" > "$scratch/faults.txt" || fail "cannot plant the faults"
[ -s "$scratch/faults.txt" ] || fail "no fault to run"

# PATH without verilator
bin=$(cd "$scratch" && pwd)/bin
mkdir -p "$bin"
ln -s "$(python3 -c 'import sys; print(sys.executable)')" "$bin/python3" || fail "cannot link python3 into $bin"
for tool in sh make timeout cat dirname basename grep sed ls mkdir wc head tail; do
  ln -s "$(command -v $tool)" "$bin/$tool" || fail "cannot link $tool into $bin"
done
shell=$(command -v sh)

# Runs
# A failure in the build counts as a miss, because a fault must be caught by
# the bench or the script's checks and not by a broken plant.
caught=0
faults=0
misses=""
while read -r fault design; do
  work=$scratch/work/$fault
  mkdir -p "$work"
  if [ "$fault" = no_verilator ]; then
    PATH=$bin "$shell" scripts/sim_store_probes.sh "$design" "$work" < /dev/null > "$work/check.log" 2>&1
  else
    sh scripts/sim_store_probes.sh "$design" "$work" < /dev/null > "$work/check.log" 2>&1
  fi
  status=$?
  rm -rf "$work/obj"

  last=$(tail -n 1 "$work/check.log")
  case "$status:$last" in
    "0:PASS sim_store_probes") result=PASS ;;
    0:*) result=BROKEN ;;
    *":FAIL sim_store_probes: verilator stopped"* | *":FAIL sim_store_probes: the C++ build stopped"* \
      | *":FAIL sim_store_probes: no fast class"* | *":FAIL sim_store_probes: no bench binary"*) result=BUILD ;;
    *":FAIL sim_store_probes: "*) result=FAIL ;;
    *) result=BROKEN ;;
  esac
  first=$(cat "$work"/run.*.log 2>/dev/null | grep -m 1 -E 'ERROR at|%Error')
  if [ "$result" = PASS ]; then
    first=$(grep -m 1 'store reads followed' "$work/check.log")
  elif [ -z "$first" ]; then
    first=$last
  fi
  printf '%-22s %-6s %s\n' "$fault" "$result" "$first" | tee -a "$summary"

  if [ "$fault" = none ]; then
    [ "$result" = PASS ] || fail "the copy without a fault gives $result, so no fault was run (see $work)"
  else
    faults=$((faults + 1))
    if [ "$result" = FAIL ]; then
      caught=$((caught + 1))
    else
      misses="$misses $fault"
    fi
  fi
done < "$scratch/faults.txt"

echo "$caught of $faults faults fail the probe check, the copy without a fault passes" | tee -a "$summary"
[ -z "$misses" ] || fail "these faults do not fail the check:$misses"
echo "PASS probe_faults" | tee -a "$summary"
