#!/usr/bin/env bash
# Metal-only ECO: flow/metal_eco.tcl in up to three attempts, then the GDS
set -euo pipefail

start=${METAL_START:?}
edits=${METAL_EDITS:?}
out=${METAL_OUT:-build/metal}
[ -s "$start" ] || { echo "metal_eco: no database $start" >&2; exit 1; }
[ -r "$edits" ] || { echo "metal_eco: no edit list $edits" >&2; exit 1; }
began=$(date +%s)

rm -rf "$out"
mkdir -p "$out/logs"
out=$(realpath "$out")
orfs=(make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" DESIGN_CONFIG=flow/config.mk
  NUM_CORES=4 WORK_HOME="$out/work" RESULTS_DIR="$out" LOG_DIR="$out/logs" REPORTS_DIR="$out/logs"
  OBJECTS_DIR="$out/objects")

# Products are taken away on a failure, so that only the logs remain.
fail () {
  rm -f "$out"/cdec.* "$out/metal_eco.txt"
  echo "metal_eco: FAIL, $1 (logs in $out/logs)" >&2
  exit 1
}

# attempts
# A route that stops on a pin without access point, or leaves markers or
# open nets, lists the nets whose wires lie in the way. The next attempt
# starts again from the database and routes those nets too. Any other error
# is final.
ripup=$out/logs/metal_eco_ripup.txt
: > "$ripup"
for attempt in 1 2 3; do
  log=$out/logs/metal_eco_$attempt.log
  rm -f "$out/metal_eco.txt" "$out/metal_eco_blockers.txt"
  "${orfs[@]}" RUN_SCRIPT=flow/metal_eco.tcl RUN_LOG_NAME_STEM=metal_eco_$attempt \
    METAL_START="$(realpath "$start")" METAL_EDITS="$(realpath "$edits")" METAL_REPORT="$out/metal_eco.txt" \
    METAL_SPEF_DIR="${METAL_SPEF_DIR:-}" METAL_SPARE_DISTANCE="${METAL_SPARE_DISTANCE:-30}" \
    METAL_ROUTE_PASSES="${METAL_ROUTE_PASSES:-8}" METAL_RIPUP="$ripup" run > /dev/null 2>&1 || true
  if grep -q '^metal_eco: PASS' "$out/metal_eco.txt" 2> /dev/null; then
    break
  fi
  grep -h '^\[ERROR' "$log" >&2 || tail -n 5 "$log" >&2
  if ! grep -q 'FLW-0932' "$log" || [ ! -s "$out/metal_eco_blockers.txt" ]; then
    fail "attempt $attempt stopped"
  fi
  if [ $attempt = 3 ]; then
    fail "the route did not close in three attempts"
  fi
  cat "$out/metal_eco_blockers.txt" >> "$ripup"
  echo "metal_eco: attempt $attempt did not route, $(sort -u "$ripup" | wc -l) nets in the way go with the next" >&2
done
mv "$out/metal_eco_blockers.txt" "$out/logs/" 2> /dev/null || true

# GDS from the DEF, which must lie in RESULTS_DIR for the layer file's LEF paths
"${orfs[@]}" do-klayout_tech do-klayout > "$out/logs/klayout_tech.log" 2>&1 || fail "no KLayout technology"
"${orfs[@]}" -f flow/metal_eco.mk do-metal-gds || fail "the GDS was not streamed, see $out/logs/metal_eco_gds.log"
[ -s "$out/cdec.gds" ] || fail "no cdec.gds"

echo "attempts: $attempt, stage time: $(( $(date +%s) - began )) s with the GDS" >> "$out/metal_eco.txt"
