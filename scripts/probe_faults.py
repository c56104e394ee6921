#!/usr/bin/env python3
"""Plant the store probe check's faults in SCRATCH/tree, each selected by its plusarg.

Usage, from the repository root: python3 scripts/probe_faults.py [--probes FILE] SCRATCH [FAULT...]
Prints each fault with the design file of its check run.
"""
import argparse
import json
import os
import shutil
import stat
import sys

FAULTS = [
    "fault_store_late",
    "fault_file_late",
    "fault_wb_data",
    "fault_wb_noread",
    "fault_wb_addr",
    "fault_reload_addr",
    "fault_reload_late",
    "fault_reload_skip",
    "fault_reload_wait",
    "fault_swap_count",
    "fault_half_read",
    "fault_half_addr",
    "fault_stage_write",
    "fault_load_both",
    "fault_probe_names",
    "fault_probe_edge",
    "fault_rate",
    "fault_store_late2",
    "fault_no_totals",
    "no_probe_file",
    "no_verilator",
    "fault_gate_write",
    "fault_gate_cycle",
    "fault_gate_read",
    "fault_gate_extra",
    "fault_gate_extra_file",
]

parser = argparse.ArgumentParser()
parser.add_argument("--probes", default="tb/cdec_store_probes.sv", help="probe file to copy into the tree")
parser.add_argument("scratch")
parser.add_argument("faults", nargs="*", help="default: every fault")
args = parser.parse_args()

unknown = [name for name in args.faults if name not in FAULTS]
if unknown:
    sys.exit("probe_faults: no plant for %s" % " ".join(unknown))
selected = args.faults or FAULTS

tree = os.path.join(args.scratch, "tree")
bare = os.path.join(args.scratch, "noprobe")


def read_only(path):
    os.chmod(path, stat.S_IRUSR | stat.S_IRGRP | stat.S_IROTH)


# Fresh tree
for folder in [tree, bare]:
    if os.path.lexists(folder):
        if not os.path.exists(os.path.join(folder, "design.json")):
            sys.exit("probe_faults: %s is not a tree of this script, not removed" % folder)
        shutil.rmtree(folder)

for folder in ["rtl", "models"]:
    shutil.copytree(folder, os.path.join(tree, folder))
os.makedirs(os.path.join(tree, "tb"))
os.makedirs(os.path.join(tree, "signoff"))
shutil.copy("design.json", tree)
shutil.copy("signoff/cdec.limits.toml", os.path.join(tree, "signoff"))
shutil.copy(args.probes, os.path.join(tree, "tb", "cdec_store_probes.sv"))

# The bench and its cases are copied read-only. The one bench fault goes
# into a second copy under another name.
shutil.copy("tb/cdec_tb.sv", os.path.join(tree, "tb"))
read_only(os.path.join(tree, "tb", "cdec_tb.sv"))
shutil.copytree("tests/cases", os.path.join(tree, "tests", "cases"))
for folder, _, files in os.walk(os.path.join(tree, "tests")):
    for name in files:
        read_only(os.path.join(folder, name))
shutil.copy("tb/cdec_tb.sv", os.path.join(tree, "tb", "cdec_tb_no_totals.sv"))


def plant(path, old, new):
    full = os.path.join(tree, path)
    with open(full) as source:
        text = source.read()
    found = text.count(old)
    if found != 1:
        sys.exit("probe_faults: %s has %d copies of %r, expected 1" % (path, found, old))
    with open(full, "w") as target:
        target.write(text.replace(old, new))


# Macro models late by one or two cycles of the design's clk
plant("models/fakeram_256x64.sv", "  output logic [63:0] rd_out\n);\n", """  output logic [63:0] rd_out
);

  logic [63:0] rd_normal;
  logic [63:0] rd_late;
  logic [63:0] rd_late2;
  bit fault_late = 1'b0;
  bit fault_late2 = 1'b0;
  initial begin
    fault_late = $test$plusargs("fault_store_late");
    fault_late2 = $test$plusargs("fault_store_late2");
  end
  always @(posedge cdec.clk) begin
    rd_late <= rd_normal;
    rd_late2 <= rd_late;
  end
  assign rd_out = fault_late ? rd_late : (fault_late2 ? rd_late2 : rd_normal);
""")
plant("models/fakeram_256x64.sv", "      rd_out <= memory[addr_in];", "      rd_normal <= memory[addr_in];")

plant("models/fakeregfile_64x64.sv", "  input  logic [63:0] wmask_in\n);\n", """  input  logic [63:0] wmask_in
);

  logic [63:0] rdata_normal;
  logic [63:0] rdata_late;
  bit fault_late = 1'b0;
  initial fault_late = $test$plusargs("fault_file_late");
  always @(posedge cdec.clk) rdata_late <= rdata_normal;
  assign rdata_out = fault_late ? rdata_late : rdata_normal;
""")
plant("models/fakeregfile_64x64.sv", "      rdata_out <= memory[raddr_in];", "      rdata_normal <= memory[raddr_in];")

# Write-back, reload and swap counter
manager = "rtl/cdec_cdf_manager.sv"
plant(manager, "      bank_wdata[b] = {file_rdata[1], file_rdata[0]};",
      "      bank_wdata[b] = {file_rdata[1], file_rdata[0]} ^ 128'($test$plusargs(\"fault_wb_data\"));")
plant(manager, "    file_read[1] = writeback_active || read_high;",
      "    file_read[1] = (writeback_active && !$test$plusargs(\"fault_wb_noread\")) || read_high;")
plant(manager, "      writeback_addr <= own_base(class_size);",
      "      writeback_addr <= own_base(class_size) + 8'($test$plusargs(\"fault_wb_addr\"));")
plant(manager, "      reload_addr <= own_base(swap_class);",
      "      reload_addr <= own_base(swap_class) + 8'($test$plusargs(\"fault_reload_addr\"));")
plant(manager,
      "        reload_addr <= (reload_index == 6'(OWN_WORDS - 1)) ? range_base(reload_shared) : reload_addr + 8'd1;",
      "        reload_addr <= (reload_index == 6'(OWN_WORDS - 1)) ? range_base(reload_shared) : reload_addr + 8'd1"
      " + 8'($test$plusargs(\"fault_reload_skip\") && reload_index == 6'd5);")
plant(manager, "  assign reload_request = reload_active;", """  logic reload_land_late;
  logic [5:0] reload_landing_late;
  logic [6:0] wait_count;
  always_ff @(posedge clk) wait_count <= swap_start ? 7'd100 : ((wait_count != 7'd0) ? wait_count - 7'd1 : 7'd0);
  assign reload_request = reload_active && !($test$plusargs("fault_reload_wait") && (wait_count != 7'd0));""")
plant(manager, "      reload_write <= reload_land;\n",
      "      reload_land_late <= reload_land;\n"
      "      reload_write <= $test$plusargs(\"fault_reload_late\") ? reload_land_late : reload_land;\n")
plant(manager, "    reload_written <= reload_landing;",
      "    reload_landing_late <= reload_landing;\n"
      "    reload_written <= $test$plusargs(\"fault_reload_late\") ? reload_landing_late : reload_landing;")
plant(manager, "    .enable      (reload_land),",
      "    .enable      ($test$plusargs(\"fault_reload_late\") ? reload_land_late : reload_land),")
plant(manager, "  assign swap_cycles = swap_counter + 8'd1;",
      "  assign swap_cycles = swap_counter + 8'd1 + 8'($test$plusargs(\"fault_swap_count\"));")
plant(manager, "  assign stage_reads = (stage_state == STAGE_READ);",
      "  assign stage_reads = (stage_state == ($test$plusargs(\"fault_stage_write\") ? STAGE_IDLE : STAGE_READ));")

# Store bank halves
store = "rtl/cdec_cdf_store.sv"
plant(store, "      assign enable = bank_req[b] && (!bank_we[b] || bank_wmask[b][h]);",
      "      assign enable = bank_req[b] && (!((($test$plusargs(\"fault_load_both\") && b == 1 && h == 1)) ? 1'b0 : bank_we[b])"
      " || bank_wmask[b][h])\n"
      "                      && !($test$plusargs(\"fault_half_read\") && b == 0 && h == 1 && !bank_we[b]);")
plant(store, "        .addr  (bank_addr[b]),",
      "        .addr  (bank_addr[b] ^ 8'($test$plusargs(\"fault_half_addr\") && h == 1 && bank_we[b])),")

plant("rtl/cdec_symbol_decoder.sv",
      "  assign rate_step_next = 2'(count > 6'd15) + 2'(count > 6'd31) + 2'(nsym > 4'd3);",
      "  assign rate_step_next = 2'(count > 6'd15) + 2'($test$plusargs(\"fault_rate\") ? count == 6'd32 : count > 6'd31)"
      " + 2'(nsym > 4'd3);")

# Macro clock gates
# A wrapper fault hits one instance only, so each wrapper matches its own
# path against the generate names of that instance.
PATH_MATCH = """
  string fault_path;
  function automatic bit path_has(string part);
    for (int i = 0; i + part.len() <= fault_path.len(); i++)
      if (fault_path.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction
"""

wrapper = "rtl/cdec_sram_256x64.sv"
plant(wrapper, "  logic macro_clock;\n", "  logic macro_clock;\n  logic gated_clock;\n" + PATH_MATCH + """
  bit fault_write = 1'b0;
  bit fault_cycle = 1'b0;
  bit fault_extra = 1'b0;
  logic [2:0] fault_count = '0;
  initial begin
    fault_path = $sformatf("%m");
    fault_write = $test$plusargs("fault_gate_write") && path_has("bank[1].half[0]");
    fault_cycle = $test$plusargs("fault_gate_cycle") && path_has("bank[0].half[1]");
    fault_extra = $test$plusargs("fault_gate_extra") && path_has("bank[2].half[0]");
  end
  always @(posedge clk) fault_count <= fault_count + 3'd1;
  assign macro_clock = gated_clock | (fault_extra && !clk && ce && we);
""")
plant(wrapper, "    .enable      (ce),\n",
      "    .enable      (ce && !(fault_write && we && addr[0]) && !(fault_cycle && fault_count == 3'd7)),\n")
plant(wrapper, "    .gclk        (macro_clock)", "    .gclk        (gated_clock)")

regfile = "rtl/cdec_sram_regfile_64x64.sv"
plant(regfile, "  logic write_clock;\n", "  logic write_clock;\n  logic write_gated;\n" + PATH_MATCH + """
  bit fault_read = 1'b0;
  bit fault_extra = 1'b0;
  initial begin
    fault_path = $sformatf("%m");
    fault_read = $test$plusargs("fault_gate_read") && path_has("file[1]");
    fault_extra = $test$plusargs("fault_gate_extra_file") && path_has("file[1]");
  end
  assign write_clock = write_gated | (fault_extra && !clk && wen);
""")
plant(regfile, "    .enable      (ren),\n", "    .enable      (ren && !(fault_read && raddr == 6'd38)),\n")
plant(regfile, "    .gclk        (write_clock)", "    .gclk        (write_gated)")

# Probe file
# The anchor of the skipped edge is the same in the probe files before and
# after the gating, so either can be given with --probes.
probes = "tb/cdec_store_probes.sv"
plant(probes, '"bank[");', '$test$plusargs("fault_probe_names") ? "bnk[" : "bank[");')
plant(probes, "    if (bank >= 0) begin\n",
      "    if (bank >= 0 && !($test$plusargs(\"fault_probe_edge\") && bank == 2 && half == 1"
      " && cdec_tb_macros::store_edges[2][1] == 5000)) begin\n")

plant("tb/cdec_tb_no_totals.sv", "    $display(\"run %s: %0d store reads,",
      "    if (!$test$plusargs(\"fault_no_totals\"))\n    $display(\"run %s: %0d store reads,")

# Every plusarg fault must be read somewhere in the tree
planted = ""
for folder in ["rtl", "models", "tb"]:
    for name in os.listdir(os.path.join(tree, folder)):
        with open(os.path.join(tree, folder, name)) as source:
            planted += source.read()
for name in FAULTS:
    if name.startswith("fault_") and '$test$plusargs("%s")' % name not in planted:
        sys.exit("probe_faults: no plant reads +%s" % name)

# Tree without the probe file
os.makedirs(os.path.join(bare, "tb"))
for name in ["rtl", "models", "signoff", "tests"]:
    os.symlink(os.path.join("..", "tree", name), os.path.join(bare, name))
os.symlink(os.path.join("..", "..", "tree", "tb", "cdec_tb.sv"), os.path.join(bare, "tb", "cdec_tb.sv"))
shutil.copy(os.path.join(tree, "design.json"), bare)

# Design files
# Every run of design.json and a run of irregular_cdfs, each with the
# fault's plusarg.
with open("design.json") as source:
    design = json.load(source)
runs = design["bench"]["plusargs"] + ["+test=irregular_cdfs"]


def design_file(folder, fault, plusarg, bench):
    variant = json.loads(json.dumps(design))
    variant["bench"]["plusargs"] = [run + plusarg for run in runs]
    variant["bench"]["files"] = [bench if name == "tb/cdec_tb.sv" else name for name in design["bench"]["files"]]
    path = os.path.join(folder, "design.%s.json" % fault)
    with open(path, "w") as target:
        json.dump(variant, target, indent=2)
    return path


print("none", design_file(tree, "none", "", "tb/cdec_tb.sv"))
for name in selected:
    if name == "no_probe_file":
        print(name, design_file(bare, name, "", "tb/cdec_tb.sv"))
    elif name == "no_verilator":
        print(name, design_file(tree, name, "", "tb/cdec_tb.sv"))
    elif name == "fault_no_totals":
        print(name, design_file(tree, name, " +" + name, "tb/cdec_tb_no_totals.sv"))
    else:
        print(name, design_file(tree, name, " +" + name, "tb/cdec_tb.sv"))
