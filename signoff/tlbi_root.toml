# Root partition
include = "signoff/tlbi_root.limits.toml"
design = "designs/tlbi_root.json"

[files]
synth = "build/flow/root/results/asap7/tlbi_root/base/1_2_yosys.v"
odb = "build/flow/root/results/asap7/tlbi_root/base/6_final.odb"
gds = "build/flow/root/results/asap7/tlbi_root/base/6_final.gds"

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

# Reserved bits of a command, as the interface gives them
[[allow]]
what = "unread_input"
names = ["cmd_data[7]", "cmd_data[8]", "cmd_data[9]", "cmd_data[10]", "cmd_data[11]", "cmd_data[12]", "cmd_data[13]", "cmd_data[14]", "cmd_data[15]", "cmd_data[120]", "cmd_data[121]", "cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]"]
reason = "command bits 15:7 and 127:120 are reserved and ignored"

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
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
