#!/usr/bin/env bash
# Hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode and corner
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
# logs under the views, away from the flow's own. The fast session reads the
# other two models for the port figures, so it runs after them.
orfs=(make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" DESIGN_CONFIG=flow/config.mk
  WORK_HOME="$views/logs" LOG_DIR="$views/logs" ${NUM_CORES:+NUM_CORES=$NUM_CORES})
corner_views () {
  "${orfs[@]}" CORNERS=$1 CDEC_FINAL_ODB="$database" CDEC_VIEWS="$views" CDEC_CORNER=$1 \
    RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_$1 run > /dev/null
}
corner_views slow &
corner_views typical &
wait

# M7 track usage and memory list, beside the fast session
scripts/check_m7.tcl "$database" "$views/cdec_m7_tracks.rst" > "$views/logs/check_m7.txt" &
tracks=$!
scripts/memory_list.tcl "$database" "$views/cdec_memories.rst" > "$views/logs/memory_list.txt" &
memories=$!
corner_views fast
wait $tracks || { tail -n 3 "$views/logs/check_m7.txt" >&2; exit 1; }
wait $memories || { tail -n 3 "$views/logs/memory_list.txt" >&2; exit 1; }

for corner in slow typical fast; do
  for file in "$views/cdec_$corner.lib" "$views/cdec_$corner.spef"; do
    [ -s "$file" ] || { grep -h '^\[ERROR' "$views/logs/views_$corner.log" >&2
      echo "views: $file was not written, see $views/logs" >&2; exit 1; }
  done
done
for file in cdec.lef cdec.v; do
  [ -s "$views/$file" ] || { echo "views: $views/$file was not written, see $views/logs" >&2; exit 1; }
done

[ -s "$gds" ] || { echo "views: no GDS $gds beside the database" >&2; exit 1; }
cp "$gds" "$views/cdec.gds"

# SDC per mode and corner
# Sign-off reads each corner in a session of its own, and the mean clock
# arrival that the port budgets count from lies at a different register at
# each, so every mode gets one file per corner. Each is written in a session
# of its corner on the views' own extraction, so that it depends on the
# database alone. The same session times the ports with the source SDC, as
# sign-off reads it. The sessions take one thread each and run six at a time.
session () {
  "${orfs[@]}" NUM_CORES=1 CDEC_FINAL_ODB="$database" RUN_SCRIPT=flow/handoff_sdc.tcl "$@" run > /dev/null
}
declare -A short=([slow]=ss [typical]=tt [fast]=ff)
for mode in func shift; do
  for corner in slow typical fast; do
    name=${mode}_${short[$corner]}
    session RUN_LOG_NAME_STEM=sdc_$name CORNERS=$corner CDEC_SPEF="$corner $views/cdec_$corner.spef" \
      CDEC_MODE=$mode CDEC_SDC_SOURCE="$PWD/constraints/cdec_$mode.sdc" CDEC_SDC_WRITE="$views/cdec_$name.sdc" \
      CDEC_SDC_SLACKS="$views/logs/sdc_${name}_source.txt" &
  done
done
wait
for mode in func shift; do
  for corner in slow typical fast; do
    name=${mode}_${short[$corner]}
    [ -s "$views/cdec_$name.sdc" ] || { grep -h '^\[ERROR' "$views/logs/sdc_$name.log" >&2
      echo "views: $views/cdec_$name.sdc was not written, see $views/logs" >&2; exit 1; }
    grep -h 'FLW-0971' "$views/logs/sdc_$name.log" || true
  done
done

# check of the SDC
# Each hand-off file is read in a fresh session of its corner, without the
# sign-off command's Tcl file, and its port slacks must match those of the
# source SDC. When the sign-off run was on this database, its extraction must
# equal the views' apart from the date, so that both sides see the parasitics
# that sign-off timed.
failed=0
signoff=build/signoff_results/signoff
parasitics="the views' own, the sign-off run was on another database"
if cmp -s "$signoff/layout/final.odb" "$database"; then
  parasitics="the views' own, equal to the sign-off run's"
  for corner in slow typical fast; do
    other=$signoff/parasitics/${short[$corner]^^}.spef
    if ! cmp -s <(grep -v '^\*DATE' "$views/cdec_$corner.spef") <(grep -v '^\*DATE' "$other" 2> /dev/null); then
      echo "handoff_sdc: FAIL, cdec_$corner.spef differs from $other"
      parasitics="the views' own, not equal to the sign-off run's"
      failed=1
    fi
  done
fi
for mode in func shift; do
  for corner in slow typical fast; do
    name=${mode}_${short[$corner]}
    session RUN_LOG_NAME_STEM=sdc_${name}_handoff CORNERS=$corner CDEC_SPEF="$corner $views/cdec_$corner.spef" \
      CDEC_MODE=$mode CDEC_SDC_READ="$views/cdec_$name.sdc" CDEC_SDC_SLACKS="$views/logs/sdc_${name}_handoff.txt" \
      CDEC_SDC_AGAINST="$views/logs/sdc_${name}_source.txt" CDEC_SDC_REPORT="$views/logs/sdc_${name}_check.txt" &
  done
done
wait
echo "handoff_sdc: parasitics $parasitics"
for mode in func shift; do
  for corner in slow typical fast; do
    name=${mode}_${short[$corner]}
    report=$views/logs/sdc_${name}_check.txt
    if ! grep -q "^handoff_sdc $mode ${short[$corner]^^}: PASS" "$report" 2> /dev/null; then
      failed=1
      grep -h '^\[ERROR' "$views/logs/sdc_$name"*.log >&2 || true
      grep -s '^FAIL' "$report" | head -n 10 >&2 || true
    fi
    grep -s "^handoff_sdc" "$report" || echo "handoff_sdc $mode ${short[$corner]^^}: FAIL, no report, see $views/logs"
  done
done

ls -l "$views"
[ $failed -eq 0 ]
