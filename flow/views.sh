#!/usr/bin/env bash
# Hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode
set -euo pipefail
views=${1:-build/views}
results=build/flow/results/asap7/cdec/base
final=${CDEC_FINAL:-7_eco}
export CDEC_FINAL=$final
orfs=(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk)
rm -rf "$views"
mkdir -p "$views"

cp "$results/$final.gds" "$views/cdec.gds"
cp constraints/cdec_func.sdc "$views/cdec_func.sdc"
cp constraints/cdec_shift.sdc "$views/cdec_shift.sdc"
grep -v '^set_driving_cell' constraints/cdec_func.sdc > "$views/cdec_views.sdc"

# Each corner gets a session of its own. With several corners loaded, every
# view would get the slow corner's clock-to-output.
for corner in slow typical fast; do
  "${orfs[@]}" CORNERS=$corner CDEC_VIEWS="$views" CDEC_CORNER=$corner \
    RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_$corner run > /dev/null
  for file in "$views/cdec_$corner.lib" "$views/cdec_$corner.spef"; do
    [ -s "$file" ] || { echo "views: $file was not written" >&2; exit 1; }
  done
done
for file in cdec.lef cdec.v; do
  [ -s "$views/$file" ] || { echo "views: $views/$file was not written" >&2; exit 1; }
done
rm "$views/cdec_views.sdc"
ls -l "$views"
