#!/usr/bin/env bash
# Builds a netlist with one fakeram_256x128 against a platform and expects the
# link to fail on the run-time copy and to pass on the installed kit.
set -uo pipefail

copy="${1:-build/flow/platform/asap7}"
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
work="${2:-build/flow/tech_check}"
mkdir -p "$work"

cat > "$work/probe.v" <<'VERILOG'
module probe (input clk, input ce, input we, input [7:0] addr, input [127:0] wd, output [127:0] rd);
  fakeram_256x128 u_ram (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wd), .rd_out(rd));
endmodule
VERILOG

link () {
  local platform=$1 log=$2
  cat > "$work/link.tcl" <<TCL
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/fakeram*.lef] { read_lef \$lef }
foreach lib [glob $platform/lib/NLDM/fakeram*.lib] { read_liberty \$lib }
read_verilog $work/probe.v
link_design probe
puts "linked [llength [get_cells *]] instance"
TCL
  yosys -q -p "read_liberty -lib $platform/lib/NLDM/fakeram*.lib; read_verilog $work/probe.v; hierarchy -check -top probe" >"$log" 2>&1 \
    && openroad -no_init -no_splash -exit "$work/link.tcl" >>"$log" 2>&1
}

# the installed kit still has the shape, so the probe must link there
if ! link "$kit" "$work/kit.log"; then
  echo "FAIL: the probe does not link against the installed kit (see $work/kit.log)"
  exit 1
fi

if link "$copy" "$work/copy.log"; then
  echo "FAIL: fakeram_256x128 still links against $copy"
  exit 1
fi
echo "PASS: fakeram_256x128 links against the kit and fails against $copy:"
grep -m1 -iE "error|not found|not part" "$work/copy.log"
