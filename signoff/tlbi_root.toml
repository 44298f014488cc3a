# Root partition
include = "signoff/tlbi_root.limits.toml"
design = "designs/tlbi_root.json"

[files]
synth = "build/flow/root/results/asap7/tlbi_root/base/1_2_yosys.v"
odb = "build/flow/root/results/asap7/tlbi_root/drc/6_final.odb"
gds = "build/flow/root/results/asap7/tlbi_root/drc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tlbi_root_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlbi_root_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# The testbench runs the whole subsystem, so the other partition's memories need their models too
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after floorplan, and the chains are stitched after placement"

# Port budgets, derived in the specification's partition budgets
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [-0.03, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [-0.03, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The root alone at its own ports, with the bench playing the four slices
[[extra_bench]]
top = "tlbi_root_tb"
files = ["tb/tlbi_root_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=commands",
  "+test=full",
  "+test=syncs",
  "+test=reset",
  "+test=random +seed=1",
  "+test=random +seed=2",
  "+test=random +seed=3",
]
