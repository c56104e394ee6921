#!/usr/bin/env bash
# Hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode
set -euo pipefail

views=${1:-build/views}
final=${CDEC_FINAL:-7_eco}
database=${CDEC_FINAL_ODB:-build/flow/results/asap7/cdec/base/$final.odb}
gds=${database%.odb}.gds
[ -s "$database" ] || { echo "views: no database $database" >&2; exit 1; }
database=$(realpath "$database")

rm -rf "$views"
mkdir -p "$views/logs"
views=$(realpath "$views")

# The timing model takes the functional constraints without the outside
# driver, which write_timing_model would otherwise count into every arc, and
# with scan_en free, so that the scan ports get their arcs too.
grep -v -e '^set_driving_cell' -e '^set_case_analysis' constraints/cdec_func.sdc > "$views/logs/cdec_model.sdc"

# Each corner gets a session of its own. With several corners loaded, every
# view would get the slow corner's clock-to-output. The sessions keep their
# logs under the views, away from the flow's own.
orfs=(make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" DESIGN_CONFIG=flow/config.mk
  WORK_HOME="$views/logs" LOG_DIR="$views/logs" ${NUM_CORES:+NUM_CORES=$NUM_CORES})
for corner in slow typical fast; do
  "${orfs[@]}" CORNERS=$corner CDEC_FINAL_ODB="$database" CDEC_VIEWS="$views" CDEC_CORNER=$corner \
    RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_$corner run > /dev/null ||
    { grep -h '^\[ERROR' "$views/logs/views_$corner.log" >&2; exit 1; }
  for file in "$views/cdec_$corner.lib" "$views/cdec_$corner.spef"; do
    [ -s "$file" ] || { echo "views: $file was not written, see $views/logs" >&2; exit 1; }
  done
done
for file in cdec.lef cdec.v; do
  [ -s "$views/$file" ] || { echo "views: $views/$file was not written, see $views/logs" >&2; exit 1; }
done

# M7 track usage and memory list
scripts/check_m7.tcl "$database" "$views/cdec_m7_tracks.rst" > "$views/logs/check_m7.txt" ||
  { tail -n 3 "$views/logs/check_m7.txt" >&2; exit 1; }
scripts/memory_list.tcl "$database" "$views/cdec_memories.rst" > "$views/logs/memory_list.txt" ||
  { tail -n 3 "$views/logs/memory_list.txt" >&2; exit 1; }

[ -s "$gds" ] || { echo "views: no GDS $gds beside the database" >&2; exit 1; }
cp "$gds" "$views/cdec.gds"

# SDC per mode
# Each mode's file is written with the three corners loaded, on the views'
# own extraction, so that it depends on the database alone. The sessions run
# two at a time.
session () {
  "${orfs[@]}" CDEC_FINAL_ODB="$database" RUN_SCRIPT=flow/handoff_sdc.tcl "$@" run > /dev/null
}
for mode in func shift; do
  session RUN_LOG_NAME_STEM=sdc_$mode CORNERS="slow typical fast" \
    CDEC_SPEF="slow $views/cdec_slow.spef typical $views/cdec_typical.spef fast $views/cdec_fast.spef" \
    CDEC_MODE=$mode CDEC_SDC_SOURCE="$PWD/constraints/cdec_$mode.sdc" CDEC_SDC_WRITE="$views/cdec_$mode.sdc" &
done
wait
for mode in func shift; do
  [ -s "$views/cdec_$mode.sdc" ] || { echo "views: $views/cdec_$mode.sdc was not written, see $views/logs" >&2; exit 1; }
  grep -h 'FLW-0971' "$views/logs/sdc_$mode.log" || true
done

# check of the SDC
# Sign-off resolves the source SDC in a session of each corner. Its port
# slacks there must match those of the hand-off file. The sign-off run's SPEF
# is read when that run was on this database.
signoff=build/signoff_results/signoff
declare -A spef=([slow]=$views/cdec_slow.spef [fast]=$views/cdec_fast.spef)
if cmp -s "$signoff/layout/final.odb" "$database"; then
  spef=([slow]=$(realpath $signoff/parasitics/SS.spef) [fast]=$(realpath $signoff/parasitics/FF.spef))
fi
echo "slow ${spef[slow]} fast ${spef[fast]}" > "$views/logs/sdc_parasitics.txt"
for mode in func shift; do
  for corner in slow fast; do
    session RUN_LOG_NAME_STEM=sdc_${mode}_source_$corner CORNERS=$corner CDEC_SPEF="$corner ${spef[$corner]}" \
      CDEC_MODE=$mode CDEC_SDC_READ="$PWD/constraints/cdec_$mode.sdc" CDEC_SDC_SLACKS="$views/logs/sdc_${mode}_source_$corner.txt" &
  done
  wait
done
for mode in func shift; do
  session RUN_LOG_NAME_STEM=sdc_${mode}_handoff CORNERS="slow fast" CDEC_SPEF="$(cat "$views/logs/sdc_parasitics.txt")" \
    CDEC_MODE=$mode CDEC_SDC_READ="$views/cdec_$mode.sdc" CDEC_SDC_SLACKS="$views/logs/sdc_${mode}_handoff.txt" \
    CDEC_SDC_AGAINST="$views/logs/sdc_${mode}_source_slow.txt $views/logs/sdc_${mode}_source_fast.txt" \
    CDEC_SDC_REPORT="$views/logs/sdc_${mode}_check.txt" &
done
wait
echo "handoff_sdc: parasitics from ${spef[slow]} and ${spef[fast]}"
failed=0
for mode in func shift; do
  report=$views/logs/sdc_${mode}_check.txt
  if ! grep -q "^handoff_sdc $mode: PASS" "$report" 2> /dev/null; then
    failed=1
    grep -h '^\[ERROR' "$views/logs/sdc_$mode"*.log >&2 || true
    grep -s '^FAIL' "$report" | head -n 10 >&2 || true
  fi
  grep -s "^handoff_sdc" "$report" || echo "handoff_sdc $mode: FAIL, no report, see $views/logs"
done

ls -l "$views"
[ $failed -eq 0 ]
