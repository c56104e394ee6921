#!/usr/bin/env bash
# Sign-off run and own checks of the metal revision
set -uo pipefail
metal=build/eco/metal
final=$metal/cdec.odb
out=build/eco/checks
rm -rf "$out"
mkdir -p "$out"
failed=0

check () {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "$out/$name.txt" 2>&1; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  local last=$(grep -E '^(PASS|FAIL|SIGNOFF|\[ERROR)|^[a-z_]+: (PASS|FAIL)' "$out/$name.txt" | tail -n 1)
  printf '%-20s %s %4d s  %s\n' "$name" "$verdict" $(( $(date +%s) - start )) "$last" | tee -a "$out/summary.txt"
}

# signoff
# The bench, gatesim, coverage, mutants, power, ir and goals are left out,
# because they rest on the bench, which checks the released function.
judged=lock,design,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
check signoff signoff run eco/cdec_eco.toml -j 4 --only "$judged" --out build/eco/signoff
spef=build/eco/signoff/parasitics/SS.spef
netlist=build/eco/signoff/layout/final.v

# spares that the stage used, from its report
grep -o ': spare_g[0-9]*_[a-z0-9]*,' "$metal/metal_eco.txt" | tr -d ':, ' > "$out/used_spares.txt"
grep '_sdf[hl]$' "$out/used_spares.txt" > "$out/used_flops.txt"

# own checks
check check_cells scripts/check_cells.tcl "$final"
check check_vt scripts/check_vt.tcl "$final"
check check_clocks scripts/check_clocks.tcl "$final" "$spef"
check check_m7 scripts/check_m7.tcl "$final"
check hold_cells scripts/hold_cells.tcl "$final" 2000
check check_spares scripts/check_spares.tcl "$final" build/flow/spares_plan.txt "$out/used_spares.txt"
check spare_distance scripts/spare_distance.tcl "$final" "${SPARE_BOUND_UM:-}"
check check_floorplan make --no-print-directory check-floorplan CHECK_FLOORPLAN_ODB="$final"
check sim_scan_shift env SCAN_SPARES="$out/used_flops.txt" scripts/sim_scan_shift.sh "$netlist"

# The sign-off rtl check can't judge the revision (its tool row in
# signoff/pending), so the patched RTL and the revision's netlist run the
# bench's ring tests side by side.
check eco_lockstep sh eco/lockstep.sh build/eco/rtl build/eco/metal/cdec.v build/eco/lockstep

# stage faults
check metal_eco_fault_kind make --no-print-directory metal-eco-fault-kind
check metal_eco_fault_move make --no-print-directory metal-eco-fault-move

echo "$failed of $(wc -l < "$out/summary.txt") checks failed" | tee -a "$out/summary.txt"
[ "$failed" -eq 0 ]
