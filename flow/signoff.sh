#!/usr/bin/env bash
# Sign-off run and the project's own checks on the final database. Each
# result goes to build/signoff_results/NAME.txt, and summary.txt gives one
# line a check.
set -uo pipefail
out=build/signoff_results
results=build/flow/results/asap7/cdec/base
final=$results/7_eco.odb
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
  local last=$(grep -E '^(PASS|FAIL|SIGNOFF)' "$out/$name.txt" | tail -n 1)
  printf '%-16s %s %4d s  %s\n' "$name" "$verdict" $(( $(date +%s) - start )) "$last" | tee -a "$out/summary.txt"
}

# signoff, both modes, every check
check signoff signoff run signoff/cdec.toml -j 6 --out "$out/signoff"
spef=$(ls "$out"/signoff/parasitics/SS*.spef 2>/dev/null | head -n 1)
netlist=$(ls "$out"/signoff/layout/final.v build/views/cdec.v 2>/dev/null | head -n 1)

# own checks
check check_cells scripts/check_cells.tcl "$final"
check check_vt scripts/check_vt.tcl "$final"
check check_clocks scripts/check_clocks.tcl "$final" "${spef:-missing.spef}"
# The same check must fail on targets it can't meet: 10 ps of register skew.
check check_clocks_fault sh -c "! scripts/check_clocks.tcl '$final' '${spef:-missing.spef}' constraints/cdec_func.sdc \
  'clk_register_skew_ss 10' > '$out/check_clocks_fault.log' 2>&1 && grep -q '^FAIL clk register skew at SS' '$out/check_clocks_fault.log' && echo 'PASS check_clocks fails on a 10 ps skew target'"
# The ECO's rule for register clock branches: none past its limits on the
# final database, and a late and an early branch made on a copy are found.
check branches_fault flow/branches_fault.tcl "$final" "${spef:-missing.spef}"
check check_m7 scripts/check_m7.tcl "$final"
check hold_cells scripts/hold_cells.tcl "$final" 2000
check memory_list scripts/memory_list.tcl "$final" "$out/memory_list.rst"
check check_floorplan make --no-print-directory check-floorplan CHECK_FLOORPLAN_ODB="$final"
check check_floorplan_fault make --no-print-directory check-floorplan-fault CHECK_FLOORPLAN_ODB="$final"
check sim_reset_x scripts/sim_reset_x.sh design.json
check sim_store_probes scripts/sim_store_probes.sh design.json
# cycles per symbol over every symbol of the workload (signoff/pending)
check sim_rate scripts/sim_rate.sh design.json
check sim_scan_shift scripts/sim_scan_shift.sh "${netlist:-missing.v}"
check sim_scan_shift_fault make --no-print-directory sim-scan-shift-fault
check scan_limit_fault make --no-print-directory scan-limit-fault
check first_stage_fault make --no-print-directory first-stage-fault
check check_spares make --no-print-directory check-spares-eco
check spare_distance make --no-print-directory spare-distance
check spares_faults make --no-print-directory spares-faults

# metal-only ECO qualification on the release database, with its own
# sign-off configuration and checks (eco/README.rst)
check eco_qualify make --no-print-directory eco-qualify

echo "$failed of $(wc -l < "$out/summary.txt") checks failed" | tee -a "$out/summary.txt"
[ "$failed" -eq 0 ]
