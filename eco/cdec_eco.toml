# Soure-CDEC metal-only ECO qualification: the patched RTL copy against the
# metal revision of the release database
include = "signoff/cdec.limits.toml"
name = "cdec-eco"
design = "eco/design.json"
patience = 3

# Judged with --only in eco/qualify.sh: lock, design, size, equiv, rtl,
# structure, crossings, frozen, the layout and deck checks but power and ir,
# and every timing check. The bench checks the released function and fails
# on the changed one, so bench, gatesim, coverage and mutants are left out,
# as are power and ir, whose activity comes from the bench, and goals, which
# holds two of the bench's figures. record, rebuilt, levels and faults
# concern the release and its views.

[vars]
release = "build/flow/results/asap7/cdec/base/7_eco"
metal = "build/eco/metal/cdec"

[files]
synth = "build/eco/flow/results/asap7/cdec/base/1_2_yosys.v"
odb = "$metal.odb"
gds = "$metal.gds"

# The metal revision against the release database: a metal-only change
# keeps every cell and its place, fill included.
[frozen]
start = "$release.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports"]

[[mode]]
name = "func"
sdc = ["constraints/cdec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdec_shift.sdc"]

# Port budgets beyond the specification's functional ones: the scan ports,
# every port in shift, and the outside driver and load of every port.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# SRAMs, typical views only; the kit's models of the last two are unusable
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan: the flow swaps every flop for SDFH, or SDFL on the falling edge, after the floorplan, stitches 24 chains after global placement and orders the clk chains again on the clock tree"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin passes a two-stage synchronizer in its own domain, which drives that domain's synchronous resets"

# Command bits 30 to 24 are named by no command, so the block ignores them.
[[allow]]
what = "unread_input"
names = ["cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]", "cmd_data[28]", "cmd_data[29]", "cmd_data[30]"]
reason = "command bits that no opcode names are zero and ignored, as the interface specification's Commands section says"

# register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_req"]
reason = "request level of the four-phase handshake into clk through cdec_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.main_ack"]
reason = "acknowledge level of the four-phase handshake into ring_clk through cdec_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_main_reset.u_sync.q"]
reason = "the main domain's reset into ring_clk through cdec_sync, so that the node answers with errors"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_req_write", "u_ring_node.ring_req_addr", "u_ring_node.ring_req_wdata"]
reason = "request fields held stable from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_registers.main_rdata", "u_registers.main_err"]
reason = "response held stable from before the acknowledge rises until the request falls"

# The top's bumps sit on a 50 um pitch for each supply, staggered by 25 um, on
# this block's M9 straps.
[power]
sources.VDD = [["M9", 18.58, 16.15], ["M9", 68.58, 16.15], ["M9", 118.58, 16.15], ["M9", 168.58, 16.15], ["M9", 18.58, 66.15], ["M9", 68.58, 66.15], ["M9", 118.58, 66.15], ["M9", 168.58, 66.15], ["M9", 18.58, 116.15], ["M9", 68.58, 116.15], ["M9", 118.58, 116.15], ["M9", 168.58, 116.15]]
sources.VSS = [["M9", 31.08, 41.15], ["M9", 81.08, 41.15], ["M9", 131.08, 41.15], ["M9", 181.08, 41.15], ["M9", 31.08, 91.15], ["M9", 81.08, 91.15], ["M9", 131.08, 91.15], ["M9", 181.08, 91.15]]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_64x64 = 0.8
macro_mw.fakeram7_128x64 = 0.8
macro_mw.fakeram7_256x32 = 0.8
