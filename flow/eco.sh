#!/usr/bin/env bash
# ECO stage: flow/eco.tcl in up to three rounds on the routed database.
#
# The first round reads the finish stage's database with the sign-off SPEF
# (or the finish stage's extraction). Its repairs are timed on that
# extraction, which has no wires yet for the clock nets that it changes: a
# moved SRAM clock gate loads the net above it, and the registers below that
# net come later than the first round saw. When the first round changed the
# database, the next round reads it with its fresh extraction and repairs
# what is still below the margins.
set -euo pipefail

spef_dir=$1
results=build/flow/results/asap7/cdec/base
objects=build/flow/objects/asap7/cdec/base
orfs=(make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" DESIGN_CONFIG=flow/config.mk
  "DONT_USE_CELLS=${DONT_USE_CELLS:?}" "CORNERS=slow typical fast" RUN_SCRIPT=flow/eco.tcl)

rm -f build/flow/eco.txt build/flow/eco_[123].txt
rm -f $results/7_eco_[123].odb $results/7_eco_[123].def $results/7_eco.odb $results/7_eco.def $results/7_eco.gds

round () {
  local number=$1 input=$2 output=$3
  shift 3
  "${orfs[@]}" ECO_INPUT=$input ECO_OUTPUT=$output CDEC_REPORT=build/flow/eco_$number.txt \
    RUN_LOG_NAME_STEM=7_eco_$number "$@" run > /dev/null
  if ! grep -q '^eco: ' build/flow/eco_$number.txt || [ ! -s $results/$output.odb ]; then
    echo "eco: round $number wrote no verdict or no $output.odb" >&2
    exit 1
  fi
  { echo "round $number"; sed 's/^/  /' build/flow/eco_$number.txt; } >> build/flow/eco.txt
}

round 1 6_final 7_eco_1 ECO_SPEF_DIR="$spef_dir"
last=7_eco_1
changed=""
grep -q 'database changed' build/flow/eco_1.txt && changed=7_eco_1
# A round that moves an SRAM clock gate times its hold repair before the
# gate's new wires exist, so the next round repairs on its extraction. Up to
# three rounds run, each while the one before changed the database.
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
