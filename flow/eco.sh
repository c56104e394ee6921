#!/usr/bin/env bash
# ECO stage: flow/eco.tcl in up to three rounds on the routed database.
#
# The first round reads the finish stage's database with the sign-off SPEF
# (or the finish stage's extraction). That extraction has no wires for the
# clock nets that a round changes, so a round that moves clock pins routes
# the moves and repairs nothing. When a round changed the database, the next
# round reads it with its fresh extraction and repairs what is still below
# the margins.
set -euo pipefail

spef_dir=$1
results=build/flow/results/asap7/cdec/base
objects=build/flow/objects/asap7/cdec/base
orfs=(make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" DESIGN_CONFIG=flow/config.mk
  "DONT_USE_CELLS=${DONT_USE_CELLS:?}" "CORNERS=slow typical fast" RUN_SCRIPT=flow/eco.tcl)

rm -f build/flow/eco.txt build/flow/eco_[123].txt build/flow/eco_[123]_stopped.txt
rm -f $results/7_eco_[123].odb $results/7_eco_[123].def $results/7_eco.odb $results/7_eco.def $results/7_eco.gds
rm -f $objects/7_eco_[123]_reroute.txt $objects/7_eco_[123]_reroute_named.txt

attempt () {
  local number=$1 input=$2 output=$3 log=$4
  shift 4
  rm -f build/flow/eco_$number.txt
  "${orfs[@]}" ECO_INPUT=$input ECO_OUTPUT=$output CDEC_REPORT=build/flow/eco_$number.txt \
    RUN_LOG_NAME_STEM=$log "$@" run > /dev/null
}

# A round that fails or gives no verdict stops the stage. A round whose route
# stopped at pins of nets that it did not reroute runs once more with those
# nets rerouted too.
round () {
  local number=$1 input=$2 output=$3
  shift 3
  local report=build/flow/eco_$number.txt named=$objects/${output}_reroute.txt log=7_eco_$number status=0
  attempt $number $input $output $log "$@" || status=$?
  if grep -q '^FAIL' $report 2> /dev/null && [ -s $named ]; then
    mv $report build/flow/eco_${number}_stopped.txt
    { echo "round $number, first attempt"; sed 's/^/  /' build/flow/eco_${number}_stopped.txt; } >> build/flow/eco.txt
    cp $named $objects/${output}_reroute_named.txt
    log=7_eco_${number}_again
    status=0
    attempt $number $input $output $log ECO_REROUTE_FILE="$PWD/$objects/${output}_reroute_named.txt" "$@" || status=$?
  fi
  { echo "round $number"; sed 's/^/  /' $report 2> /dev/null; } >> build/flow/eco.txt
  if grep -q '^FAIL' $report 2> /dev/null; then
    sed -n "s/^FAIL/FAIL eco round $number:/p" $report >&2
    exit 1
  fi
  if [ $status -ne 0 ] || ! grep -q '^eco: ' $report 2> /dev/null || [ ! -s $results/$output.odb ]; then
    echo "FAIL eco round $number: no verdict or no $output.odb (exit status $status, log $log.log)" >&2
    exit 1
  fi
}

round 1 6_final 7_eco_1 ECO_SPEF_DIR="$spef_dir"
last=7_eco_1
changed=""
grep -q 'database changed' build/flow/eco_1.txt && changed=7_eco_1
# A round that moves clock pins (SRAM clock gates, register clock branches)
# repairs nothing, since the moved pins' nets have no wires yet, so the next
# round repairs on its extraction. Up to three rounds run, each while the one
# before changed the database.
for number in 2 3; do
  [ "$changed" = "$last" ] || break
  round $number $last 7_eco_$number ECO_SPEF_FILE="$PWD/$objects/${last}_after.spef"
  last=7_eco_$number
  grep -q 'database changed' build/flow/eco_$number.txt && changed=$last
done
cp $results/$last.odb $results/7_eco.odb

if [ -n "$changed" ]; then
  cp $results/$changed.def $results/7_eco.def
  "${orfs[@]:0:5}" -f flow/eco_gds.mk do-eco-gds
  [ -s $results/7_eco.gds ] || { echo "eco: no 7_eco.gds" >&2; exit 1; }
else
  cp $results/6_final.gds $results/7_eco.gds
fi
echo "eco: $(grep -h '^eco: ' build/flow/eco_[123].txt 2> /dev/null | paste -sd ';' -)" >> build/flow/eco.txt
