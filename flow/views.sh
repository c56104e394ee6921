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

cp constraints/cdec_func.sdc "$views/cdec_func.sdc"
cp constraints/cdec_shift.sdc "$views/cdec_shift.sdc"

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
ls -l "$views"
