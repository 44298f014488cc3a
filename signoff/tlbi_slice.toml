# Slice partition
include = "signoff/tlbi_slice.limits.toml"
design = "designs/tlbi_slice.json"

[files]
synth = "build/flow/slice/results/asap7/tlbi_slice/base/1_2_yosys.v"
odb = "build/flow/slice/results/asap7/tlbi_slice/eco3/6_final.odb"
gds = "build/flow/slice/results/asap7/tlbi_slice/eco3/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tlbi_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlbi_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# The testbench runs the whole subsystem, so the other partition's memories need their models too
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# Reserved bits of the lookup port, as the interface gives them
[[allow]]
what = "constant_output"
names = ["lookup_resp_data[60]", "lookup_resp_data[61]", "lookup_resp_data[62]", "lookup_resp_data[63]"]
reason = "bits 63:60 of a lookup response are zero"

[[allow]]
what = "unread_input"
names = ["lookup_req_data[84]", "lookup_req_data[85]", "lookup_req_data[86]", "lookup_req_data[87]", "lookup_req_data[88]", "lookup_req_data[89]", "lookup_req_data[90]", "lookup_req_data[91]", "lookup_req_data[92]", "lookup_req_data[93]", "lookup_req_data[94]", "lookup_req_data[95]"]
reason = "bits 95:84 of a lookup request are reserved and ignored"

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
name = ["lookup_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [-0.03, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [-0.03, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
