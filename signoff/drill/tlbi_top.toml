# Subsystem top: metal-only drill
include = "signoff/tlbi_top.limits.toml"
name = "tlbi_top-drill"
design = "design.json"

# The top's GDS holds the five partitions' layouts, about 135,000 cells with its own, so every tool runs long
patience = 3

# The drill's inverter pair changes no logic, so the variant is compared with the top's own synthesized netlist
[files]
synth = "build/flow/top/results/asap7/tlbi_top/base/1_2_yosys.v"
odb = "build/drill/results/asap7/tlbi_top/drill/6_final.odb"
gds = "build/drill/results/asap7/tlbi_top/drill/6_final.gds"

# The start is the top's final variant, which make passes as start_variant (FINAL_VARIANT_top).
# The used spares need no exception: they stand where they stood, and logic takes an inverter pair
[frozen]
start = "build/flow/top/results/asap7/tlbi_top/$start_variant/6_final.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "logic", "clock_tree"]

# The top's own settings, as signoff/tlbi_top.toml gives them
[[mode]]
name = "func"
sdc = ["constraints/tlbi_top_func.sdc", "constraints/tlbi_top_crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlbi_top_shift.sdc", "constraints/tlbi_top_crossings.sdc"]

# Release 1.1 outline: the root in a wide, low shape over slices 1 and 2 makes the north band 58.7 um high
[[goal]]
figure = "die_area_um2"
max = 110500

# Partitions, placed as hardened blocks, with the final views that each partition's flow writes from its
# routed database. An earlier view of a partition can stand in: -D slice_views=build/abstracts -D root_views=build/abstracts
[vars]
start_variant = "eco2"
slice_views = "build/views/tlbi_slice"
root_views = "build/views/tlbi_root"

[[macro]]
name = "tlbi_slice"
lef = "$slice_views/tlbi_slice.lef"
gds = "$slice_views/tlbi_slice.gds"
lib = { slow = "$slice_views/tlbi_slice_ss.lib", typical = "$slice_views/tlbi_slice_tt.lib", fast = "$slice_views/tlbi_slice_ff.lib" }

[[macro]]
name = "tlbi_root"
lef = "$root_views/tlbi_root.lef"
gds = "$root_views/tlbi_root.gds"
lib = { slow = "$root_views/tlbi_root_ss.lib", typical = "$root_views/tlbi_root_tt.lib", fast = "$root_views/tlbi_root_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "thermal_droop_sensor"
lef = "views/thermal_droop_sensor.lef"
lib = { slow = "views/thermal_droop_sensor_ss.lib", typical = "views/thermal_droop_sensor_tt.lib", fast = "views/thermal_droop_sensor_ff.lib" }
model = ["tb/sensor_stim_pkg.sv", "views/thermal_droop_sensor.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[10]", "scan_in[11]", "scan_in[12]", "scan_out[10]", "scan_out[11]", "scan_out[12]"]
stage = "layout"
reason = "the top's own flops are mapped to scan flops in synthesis and stitched into one chain a clock after placement"

# AHB-Lite inputs and outputs that the register block does not use, as the interface's register section
# states them
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the register block has no wait states and answers OKAY to every transfer"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "haddr[8]", "haddr[9]", "haddr[10]", "haddr[11]", "haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]"]
reason = "only word accesses are defined, and addresses are decoded on haddr[7:2]"

[[allow]]
what = "unread_input"
names = ["hsize", "hburst", "hprot", "htrans[0]"]
reason = "size, burst and protection are ignored, and htrans[1] alone tells a transfer from an idle or busy cycle"

[[allow]]
what = "unread_input"
names = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the writable fields lie in bits 15:0"

# Scan chain ends in the functional mode, where the specification sets no budget, at the partitions' 350 ps
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ref_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain before use"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_readout/u_hresetn_sync/stage1*"]
modes = ["func"]
reason = "the level of hresetn keeps the sensor codes stale through a long hclk reset"

# Toggles, requests and acknowledgements, each into a two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb/u_fill_ctrl/toggle*", "u_crossing_clk/u_fill_ctrl/ack*"]
reason = "FILL_CTRL toggle from hclk into clk, and its acknowledgement back"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb/u_status/request*", "u_crossing_clk/u_status/ack*", "u_crossing_clk/u_codes/value*"]
reason = "status snapshot request from hclk into clk, its acknowledgement back, and the sensor codes' valid flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_readout/u_codes/toggle*", "u_crossing_clk/u_codes/ack*"]
reason = "sensor codes toggle from ref_clk into clk, and its acknowledgement back"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb/u_sensor_cfg/toggle*", "u_readout/u_sensor_cfg/ack*"]
reason = "SENSOR_CFG toggle from hclk into ref_clk, and its acknowledgement back"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing_clk/u_reset_to_hclk/request*", "u_crossing_clk/u_reset_to_ref/request*",
        "u_ahb/u_reset_to_clk/request*", "u_ahb/u_reset_to_ref/request*",
        "u_readout/u_reset_to_clk/request*", "u_readout/u_reset_to_hclk/request*"]
reason = "reset indications, held by each domain until the other side acknowledges them"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb/u_clk_reset/ack*", "u_ahb/u_ref_reset/ack*",
        "u_crossing_clk/u_hclk_reset/ack*", "u_crossing_clk/u_ref_reset/ack*",
        "u_readout/u_clk_reset/ack*", "u_readout/u_hclk_reset/ack*"]
reason = "acknowledgements of the reset indications"

# Held words, taken once their toggle or acknowledgement has passed a synchronizer
[[crossing]]
scheme = "qualified"
from = ["u_ahb/u_fill_ctrl/data*"]
reason = "FILL_CTRL word, held while its toggle crosses into clk"

[[crossing]]
scheme = "qualified"
from = ["u_readout/u_codes/data*"]
reason = "sensor codes, held while their toggle crosses into clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb/u_sensor_cfg/data*"]
reason = "SENSOR_CFG word, held while its toggle crosses into ref_clk"

[[crossing]]
scheme = "qualified"
from = ["u_crossing_clk/u_status/snapshot*"]
reason = "status snapshot, held until its acknowledgement has crossed into hclk"

# Bumps: VDD and VSS on a 40 um pitch for each rail, each modelled by the crossings of its rail's M9 and M8
# straps under its 16 um pad; VDDA and VSSA on the two sites of the lattice row nearest the sensor. Written by
# scripts/ir_estimate.tcl from the grid as built.
[power]
sources.VDD = [
  ["M9", 30.280, 13.480], ["M9", 30.280, 19.080], ["M9", 30.280, 24.680], ["M9", 35.880, 13.480], ["M9", 35.880, 19.080], ["M9", 35.880, 24.680], ["M9", 41.480, 13.480], ["M9", 41.480, 19.080], ["M9", 41.480, 24.680],
  ["M9", 30.280, 52.680], ["M9", 30.280, 58.280], ["M9", 30.280, 63.880], ["M9", 35.880, 52.680], ["M9", 35.880, 58.280], ["M9", 35.880, 63.880], ["M9", 41.480, 52.680], ["M9", 41.480, 58.280], ["M9", 41.480, 63.880],
  ["M9", 30.280, 103.080], ["M9", 30.280, 91.880], ["M9", 30.280, 97.480], ["M9", 35.880, 103.080], ["M9", 35.880, 91.880], ["M9", 35.880, 97.480], ["M9", 41.480, 103.080], ["M9", 41.480, 91.880], ["M9", 41.480, 97.480],
  ["M9", 30.280, 131.080], ["M9", 30.280, 136.680], ["M9", 30.280, 142.280], ["M9", 35.880, 131.080], ["M9", 35.880, 136.680], ["M9", 35.880, 142.280], ["M9", 41.480, 131.080], ["M9", 41.480, 136.680], ["M9", 41.480, 142.280],
  ["M9", 30.280, 170.280], ["M9", 30.280, 175.880], ["M9", 30.280, 181.480], ["M9", 35.880, 170.280], ["M9", 35.880, 175.880], ["M9", 35.880, 181.480], ["M9", 41.480, 170.280], ["M9", 41.480, 175.880], ["M9", 41.480, 181.480],
  ["M9", 30.280, 209.480], ["M9", 30.280, 215.080], ["M9", 30.280, 220.680], ["M9", 35.880, 209.480], ["M9", 35.880, 215.080], ["M9", 35.880, 220.680], ["M9", 41.480, 209.480], ["M9", 41.480, 215.080], ["M9", 41.480, 220.680],
  ["M9", 30.280, 254.280], ["M9", 30.280, 259.880], ["M9", 35.880, 254.280], ["M9", 35.880, 259.880], ["M9", 41.480, 254.280], ["M9", 41.480, 259.880],
  ["M9", 30.280, 293.480], ["M9", 30.280, 299.080], ["M9", 30.280, 304.680], ["M9", 35.880, 293.480], ["M9", 35.880, 299.080], ["M9", 35.880, 304.680], ["M9", 41.480, 293.480], ["M9", 41.480, 299.080], ["M9", 41.480, 304.680],
  ["M9", 69.480, 30.280], ["M9", 69.480, 35.880], ["M9", 69.480, 41.480], ["M9", 75.080, 30.280], ["M9", 75.080, 35.880], ["M9", 75.080, 41.480], ["M9", 80.680, 30.280], ["M9", 80.680, 35.880], ["M9", 80.680, 41.480],
  ["M9", 69.480, 69.480], ["M9", 69.480, 75.080], ["M9", 69.480, 80.680], ["M9", 75.080, 69.480], ["M9", 75.080, 75.080], ["M9", 75.080, 80.680], ["M9", 80.680, 69.480], ["M9", 80.680, 75.080], ["M9", 80.680, 80.680],
  ["M9", 69.480, 114.280], ["M9", 69.480, 119.880], ["M9", 75.080, 114.280], ["M9", 75.080, 119.880], ["M9", 80.680, 114.280], ["M9", 80.680, 119.880],
  ["M9", 69.480, 153.480], ["M9", 69.480, 159.080], ["M9", 69.480, 164.680], ["M9", 75.080, 153.480], ["M9", 75.080, 159.080], ["M9", 75.080, 164.680], ["M9", 80.680, 153.480], ["M9", 80.680, 159.080], ["M9", 80.680, 164.680],
  ["M9", 69.480, 192.680], ["M9", 69.480, 198.280], ["M9", 69.480, 203.880], ["M9", 75.080, 192.680], ["M9", 75.080, 198.280], ["M9", 75.080, 203.880], ["M9", 80.680, 192.680], ["M9", 80.680, 198.280], ["M9", 80.680, 203.880],
  ["M9", 69.480, 231.880], ["M9", 69.480, 237.480], ["M9", 69.480, 243.080], ["M9", 75.080, 231.880], ["M9", 75.080, 237.480], ["M9", 75.080, 243.080], ["M9", 80.680, 231.880], ["M9", 80.680, 237.480], ["M9", 80.680, 243.080],
  ["M9", 69.480, 271.080], ["M9", 69.480, 276.680], ["M9", 69.480, 282.280], ["M9", 75.080, 271.080], ["M9", 75.080, 276.680], ["M9", 75.080, 282.280], ["M9", 80.680, 271.080], ["M9", 80.680, 276.680], ["M9", 80.680, 282.280],
  ["M9", 108.680, 13.480], ["M9", 108.680, 19.080], ["M9", 108.680, 24.680], ["M9", 114.280, 13.480], ["M9", 114.280, 19.080], ["M9", 114.280, 24.680], ["M9", 119.880, 13.480], ["M9", 119.880, 19.080], ["M9", 119.880, 24.680],
  ["M9", 108.680, 52.680], ["M9", 108.680, 58.280], ["M9", 108.680, 63.880], ["M9", 114.280, 52.680], ["M9", 114.280, 58.280], ["M9", 114.280, 63.880], ["M9", 119.880, 52.680], ["M9", 119.880, 58.280], ["M9", 119.880, 63.880],
  ["M9", 108.680, 103.080], ["M9", 108.680, 91.880], ["M9", 108.680, 97.480], ["M9", 114.280, 103.080], ["M9", 114.280, 91.880], ["M9", 114.280, 97.480], ["M9", 119.880, 103.080], ["M9", 119.880, 91.880], ["M9", 119.880, 97.480],
  ["M9", 108.680, 131.080], ["M9", 108.680, 136.680], ["M9", 108.680, 142.280], ["M9", 114.280, 131.080], ["M9", 114.280, 136.680], ["M9", 114.280, 142.280], ["M9", 119.880, 131.080], ["M9", 119.880, 136.680], ["M9", 119.880, 142.280],
  ["M9", 108.680, 170.280], ["M9", 108.680, 175.880], ["M9", 108.680, 181.480], ["M9", 114.280, 170.280], ["M9", 114.280, 175.880], ["M9", 114.280, 181.480], ["M9", 119.880, 170.280], ["M9", 119.880, 175.880], ["M9", 119.880, 181.480],
  ["M9", 108.680, 209.480], ["M9", 108.680, 215.080], ["M9", 108.680, 220.680], ["M9", 114.280, 209.480], ["M9", 114.280, 215.080], ["M9", 114.280, 220.680], ["M9", 119.880, 209.480], ["M9", 119.880, 215.080], ["M9", 119.880, 220.680],
  ["M9", 108.680, 254.280], ["M9", 108.680, 259.880], ["M9", 114.280, 254.280], ["M9", 114.280, 259.880], ["M9", 119.880, 254.280], ["M9", 119.880, 259.880],
  ["M9", 108.680, 293.480], ["M9", 108.680, 299.080], ["M9", 108.680, 304.680], ["M9", 114.280, 293.480], ["M9", 114.280, 299.080], ["M9", 114.280, 304.680], ["M9", 119.880, 293.480], ["M9", 119.880, 299.080], ["M9", 119.880, 304.680],
  ["M9", 147.880, 30.280], ["M9", 147.880, 35.880], ["M9", 147.880, 41.480], ["M9", 153.480, 30.280], ["M9", 153.480, 35.880], ["M9", 153.480, 41.480], ["M9", 159.080, 30.280], ["M9", 159.080, 35.880], ["M9", 159.080, 41.480],
  ["M9", 147.880, 69.480], ["M9", 147.880, 75.080], ["M9", 147.880, 80.680], ["M9", 153.480, 69.480], ["M9", 153.480, 75.080], ["M9", 153.480, 80.680], ["M9", 159.080, 69.480], ["M9", 159.080, 75.080], ["M9", 159.080, 80.680],
  ["M9", 147.880, 114.280], ["M9", 147.880, 119.880], ["M9", 153.480, 114.280], ["M9", 153.480, 119.880], ["M9", 159.080, 114.280], ["M9", 159.080, 119.880],
  ["M9", 147.880, 192.680], ["M9", 147.880, 198.280], ["M9", 147.880, 203.880], ["M9", 153.480, 192.680], ["M9", 153.480, 198.280], ["M9", 153.480, 203.880], ["M9", 159.080, 192.680], ["M9", 159.080, 198.280], ["M9", 159.080, 203.880],
  ["M9", 147.880, 231.880], ["M9", 147.880, 237.480], ["M9", 147.880, 243.080], ["M9", 153.480, 231.880], ["M9", 153.480, 237.480], ["M9", 153.480, 243.080], ["M9", 159.080, 231.880], ["M9", 159.080, 237.480], ["M9", 159.080, 243.080],
  ["M9", 147.880, 271.080], ["M9", 147.880, 276.680], ["M9", 147.880, 282.280], ["M9", 153.480, 271.080], ["M9", 153.480, 276.680], ["M9", 153.480, 282.280], ["M9", 159.080, 271.080], ["M9", 159.080, 276.680], ["M9", 159.080, 282.280],
  ["M9", 192.680, 13.480], ["M9", 192.680, 19.080], ["M9", 192.680, 24.680], ["M9", 198.280, 13.480], ["M9", 198.280, 19.080], ["M9", 198.280, 24.680],
  ["M9", 192.680, 52.680], ["M9", 192.680, 58.280], ["M9", 192.680, 63.880], ["M9", 198.280, 52.680], ["M9", 198.280, 58.280], ["M9", 198.280, 63.880],
  ["M9", 192.680, 103.080], ["M9", 192.680, 91.880], ["M9", 192.680, 97.480], ["M9", 198.280, 103.080], ["M9", 198.280, 91.880], ["M9", 198.280, 97.480],
  ["M9", 192.680, 131.080], ["M9", 198.280, 131.080],
  ["M9", 192.680, 181.480], ["M9", 198.280, 181.480],
  ["M9", 192.680, 209.480], ["M9", 192.680, 215.080], ["M9", 192.680, 220.680], ["M9", 198.280, 209.480], ["M9", 198.280, 215.080], ["M9", 198.280, 220.680],
  ["M9", 192.680, 254.280], ["M9", 192.680, 259.880], ["M9", 198.280, 254.280], ["M9", 198.280, 259.880],
  ["M9", 192.680, 293.480], ["M9", 192.680, 299.080], ["M9", 192.680, 304.680], ["M9", 198.280, 293.480], ["M9", 198.280, 299.080], ["M9", 198.280, 304.680],
  ["M9", 231.880, 30.280], ["M9", 231.880, 35.880], ["M9", 231.880, 41.480], ["M9", 237.480, 30.280], ["M9", 237.480, 35.880], ["M9", 237.480, 41.480], ["M9", 243.080, 30.280], ["M9", 243.080, 35.880], ["M9", 243.080, 41.480],
  ["M9", 231.880, 69.480], ["M9", 231.880, 75.080], ["M9", 231.880, 80.680], ["M9", 237.480, 69.480], ["M9", 237.480, 75.080], ["M9", 237.480, 80.680], ["M9", 243.080, 69.480], ["M9", 243.080, 75.080], ["M9", 243.080, 80.680],
  ["M9", 231.880, 114.280], ["M9", 231.880, 119.880], ["M9", 237.480, 114.280], ["M9", 237.480, 119.880], ["M9", 243.080, 114.280], ["M9", 243.080, 119.880],
  ["M9", 231.880, 153.480], ["M9", 231.880, 159.080], ["M9", 231.880, 164.680], ["M9", 237.480, 153.480], ["M9", 237.480, 159.080], ["M9", 237.480, 164.680], ["M9", 243.080, 153.480], ["M9", 243.080, 159.080], ["M9", 243.080, 164.680],
  ["M9", 231.880, 192.680], ["M9", 231.880, 198.280], ["M9", 231.880, 203.880], ["M9", 237.480, 192.680], ["M9", 237.480, 198.280], ["M9", 237.480, 203.880], ["M9", 243.080, 192.680], ["M9", 243.080, 198.280], ["M9", 243.080, 203.880],
  ["M9", 231.880, 231.880], ["M9", 231.880, 237.480], ["M9", 231.880, 243.080], ["M9", 237.480, 231.880], ["M9", 237.480, 237.480], ["M9", 237.480, 243.080], ["M9", 243.080, 231.880], ["M9", 243.080, 237.480], ["M9", 243.080, 243.080],
  ["M9", 231.880, 271.080], ["M9", 231.880, 276.680], ["M9", 231.880, 282.280], ["M9", 237.480, 271.080], ["M9", 237.480, 276.680], ["M9", 237.480, 282.280], ["M9", 243.080, 271.080], ["M9", 243.080, 276.680], ["M9", 243.080, 282.280],
  ["M9", 271.080, 13.480], ["M9", 271.080, 19.080], ["M9", 271.080, 24.680], ["M9", 276.680, 13.480], ["M9", 276.680, 19.080], ["M9", 276.680, 24.680], ["M9", 282.280, 13.480], ["M9", 282.280, 19.080], ["M9", 282.280, 24.680],
  ["M9", 271.080, 52.680], ["M9", 271.080, 58.280], ["M9", 271.080, 63.880], ["M9", 276.680, 52.680], ["M9", 276.680, 58.280], ["M9", 276.680, 63.880], ["M9", 282.280, 52.680], ["M9", 282.280, 58.280], ["M9", 282.280, 63.880],
  ["M9", 271.080, 103.080], ["M9", 271.080, 91.880], ["M9", 271.080, 97.480], ["M9", 276.680, 103.080], ["M9", 276.680, 91.880], ["M9", 276.680, 97.480], ["M9", 282.280, 103.080], ["M9", 282.280, 91.880], ["M9", 282.280, 97.480],
  ["M9", 271.080, 131.080], ["M9", 271.080, 136.680], ["M9", 271.080, 142.280], ["M9", 276.680, 131.080], ["M9", 276.680, 136.680], ["M9", 276.680, 142.280], ["M9", 282.280, 131.080], ["M9", 282.280, 136.680], ["M9", 282.280, 142.280],
  ["M9", 271.080, 170.280], ["M9", 271.080, 175.880], ["M9", 271.080, 181.480], ["M9", 276.680, 170.280], ["M9", 276.680, 175.880], ["M9", 276.680, 181.480], ["M9", 282.280, 170.280], ["M9", 282.280, 175.880], ["M9", 282.280, 181.480],
  ["M9", 271.080, 209.480], ["M9", 271.080, 215.080], ["M9", 271.080, 220.680], ["M9", 276.680, 209.480], ["M9", 276.680, 215.080], ["M9", 276.680, 220.680], ["M9", 282.280, 209.480], ["M9", 282.280, 215.080], ["M9", 282.280, 220.680],
  ["M9", 271.080, 254.280], ["M9", 271.080, 259.880], ["M9", 276.680, 254.280], ["M9", 276.680, 259.880], ["M9", 282.280, 254.280], ["M9", 282.280, 259.880],
  ["M9", 271.080, 293.480], ["M9", 271.080, 299.080], ["M9", 271.080, 304.680], ["M9", 276.680, 293.480], ["M9", 276.680, 299.080], ["M9", 276.680, 304.680], ["M9", 282.280, 293.480], ["M9", 282.280, 299.080], ["M9", 282.280, 304.680],
  ["M9", 310.280, 30.280], ["M9", 310.280, 35.880], ["M9", 310.280, 41.480], ["M9", 315.880, 30.280], ["M9", 315.880, 35.880], ["M9", 315.880, 41.480], ["M9", 321.480, 30.280], ["M9", 321.480, 35.880], ["M9", 321.480, 41.480],
  ["M9", 310.280, 69.480], ["M9", 310.280, 75.080], ["M9", 310.280, 80.680], ["M9", 315.880, 69.480], ["M9", 315.880, 75.080], ["M9", 315.880, 80.680], ["M9", 321.480, 69.480], ["M9", 321.480, 75.080], ["M9", 321.480, 80.680],
  ["M9", 310.280, 114.280], ["M9", 310.280, 119.880], ["M9", 315.880, 114.280], ["M9", 315.880, 119.880], ["M9", 321.480, 114.280], ["M9", 321.480, 119.880],
  ["M9", 310.280, 153.480], ["M9", 310.280, 159.080], ["M9", 310.280, 164.680], ["M9", 315.880, 153.480], ["M9", 315.880, 159.080], ["M9", 315.880, 164.680], ["M9", 321.480, 153.480], ["M9", 321.480, 159.080], ["M9", 321.480, 164.680],
  ["M9", 310.280, 192.680], ["M9", 310.280, 198.280], ["M9", 310.280, 203.880], ["M9", 315.880, 192.680], ["M9", 315.880, 198.280], ["M9", 315.880, 203.880], ["M9", 321.480, 192.680], ["M9", 321.480, 198.280], ["M9", 321.480, 203.880],
  ["M9", 310.280, 231.880], ["M9", 310.280, 237.480], ["M9", 310.280, 243.080], ["M9", 315.880, 231.880], ["M9", 315.880, 237.480], ["M9", 315.880, 243.080], ["M9", 321.480, 231.880], ["M9", 321.480, 237.480], ["M9", 321.480, 243.080],
  ["M9", 310.280, 271.080], ["M9", 310.280, 276.680], ["M9", 310.280, 282.280], ["M9", 315.880, 271.080], ["M9", 315.880, 276.680], ["M9", 315.880, 282.280], ["M9", 321.480, 271.080], ["M9", 321.480, 276.680], ["M9", 321.480, 282.280],
]
sources.VSS = [
  ["M9", 27.480, 33.080], ["M9", 27.480, 38.680], ["M9", 27.480, 44.280], ["M9", 33.080, 33.080], ["M9", 33.080, 38.680], ["M9", 33.080, 44.280], ["M9", 38.680, 33.080], ["M9", 38.680, 38.680], ["M9", 38.680, 44.280],
  ["M9", 27.480, 72.280], ["M9", 27.480, 77.880], ["M9", 27.480, 83.480], ["M9", 33.080, 72.280], ["M9", 33.080, 77.880], ["M9", 33.080, 83.480], ["M9", 38.680, 72.280], ["M9", 38.680, 77.880], ["M9", 38.680, 83.480],
  ["M9", 27.480, 111.480], ["M9", 27.480, 117.080], ["M9", 27.480, 122.680], ["M9", 33.080, 111.480], ["M9", 33.080, 117.080], ["M9", 33.080, 122.680], ["M9", 38.680, 111.480], ["M9", 38.680, 117.080], ["M9", 38.680, 122.680],
  ["M9", 27.480, 150.680], ["M9", 27.480, 156.280], ["M9", 27.480, 161.880], ["M9", 33.080, 150.680], ["M9", 33.080, 156.280], ["M9", 33.080, 161.880], ["M9", 38.680, 150.680], ["M9", 38.680, 156.280], ["M9", 38.680, 161.880],
  ["M9", 27.480, 189.880], ["M9", 27.480, 195.480], ["M9", 27.480, 201.080], ["M9", 33.080, 189.880], ["M9", 33.080, 195.480], ["M9", 33.080, 201.080], ["M9", 38.680, 189.880], ["M9", 38.680, 195.480], ["M9", 38.680, 201.080],
  ["M9", 27.480, 229.080], ["M9", 27.480, 234.680], ["M9", 27.480, 240.280], ["M9", 33.080, 229.080], ["M9", 33.080, 234.680], ["M9", 33.080, 240.280], ["M9", 38.680, 229.080], ["M9", 38.680, 234.680], ["M9", 38.680, 240.280],
  ["M9", 27.480, 273.880], ["M9", 27.480, 279.480], ["M9", 33.080, 273.880], ["M9", 33.080, 279.480], ["M9", 38.680, 273.880], ["M9", 38.680, 279.480],
  ["M9", 72.280, 10.680], ["M9", 72.280, 16.280], ["M9", 72.280, 21.880], ["M9", 77.880, 10.680], ["M9", 77.880, 16.280], ["M9", 77.880, 21.880],
  ["M9", 72.280, 49.880], ["M9", 72.280, 55.480], ["M9", 72.280, 61.080], ["M9", 77.880, 49.880], ["M9", 77.880, 55.480], ["M9", 77.880, 61.080],
  ["M9", 72.280, 100.280], ["M9", 72.280, 89.080], ["M9", 72.280, 94.680], ["M9", 77.880, 100.280], ["M9", 77.880, 89.080], ["M9", 77.880, 94.680],
  ["M9", 72.280, 133.880], ["M9", 72.280, 139.480], ["M9", 77.880, 133.880], ["M9", 77.880, 139.480],
  ["M9", 72.280, 173.080], ["M9", 72.280, 178.680], ["M9", 72.280, 184.280], ["M9", 77.880, 173.080], ["M9", 77.880, 178.680], ["M9", 77.880, 184.280],
  ["M9", 72.280, 212.280], ["M9", 72.280, 217.880], ["M9", 72.280, 223.480], ["M9", 77.880, 212.280], ["M9", 77.880, 217.880], ["M9", 77.880, 223.480],
  ["M9", 72.280, 251.480], ["M9", 72.280, 257.080], ["M9", 72.280, 262.680], ["M9", 77.880, 251.480], ["M9", 77.880, 257.080], ["M9", 77.880, 262.680],
  ["M9", 72.280, 290.680], ["M9", 72.280, 296.280], ["M9", 72.280, 301.880], ["M9", 77.880, 290.680], ["M9", 77.880, 296.280], ["M9", 77.880, 301.880],
  ["M9", 111.480, 33.080], ["M9", 111.480, 38.680], ["M9", 111.480, 44.280], ["M9", 117.080, 33.080], ["M9", 117.080, 38.680], ["M9", 117.080, 44.280], ["M9", 122.680, 33.080], ["M9", 122.680, 38.680], ["M9", 122.680, 44.280],
  ["M9", 111.480, 72.280], ["M9", 111.480, 77.880], ["M9", 111.480, 83.480], ["M9", 117.080, 72.280], ["M9", 117.080, 77.880], ["M9", 117.080, 83.480], ["M9", 122.680, 72.280], ["M9", 122.680, 77.880], ["M9", 122.680, 83.480],
  ["M9", 111.480, 111.480], ["M9", 111.480, 117.080], ["M9", 111.480, 122.680], ["M9", 117.080, 111.480], ["M9", 117.080, 117.080], ["M9", 117.080, 122.680], ["M9", 122.680, 111.480], ["M9", 122.680, 117.080], ["M9", 122.680, 122.680],
  ["M9", 111.480, 150.680], ["M9", 111.480, 156.280], ["M9", 111.480, 161.880], ["M9", 117.080, 150.680], ["M9", 117.080, 156.280], ["M9", 117.080, 161.880], ["M9", 122.680, 150.680], ["M9", 122.680, 156.280], ["M9", 122.680, 161.880],
  ["M9", 111.480, 189.880], ["M9", 111.480, 195.480], ["M9", 111.480, 201.080], ["M9", 117.080, 189.880], ["M9", 117.080, 195.480], ["M9", 117.080, 201.080], ["M9", 122.680, 189.880], ["M9", 122.680, 195.480], ["M9", 122.680, 201.080],
  ["M9", 111.480, 229.080], ["M9", 111.480, 234.680], ["M9", 111.480, 240.280], ["M9", 117.080, 229.080], ["M9", 117.080, 234.680], ["M9", 117.080, 240.280], ["M9", 122.680, 229.080], ["M9", 122.680, 234.680], ["M9", 122.680, 240.280],
  ["M9", 111.480, 273.880], ["M9", 111.480, 279.480], ["M9", 117.080, 273.880], ["M9", 117.080, 279.480], ["M9", 122.680, 273.880], ["M9", 122.680, 279.480],
  ["M9", 150.680, 10.680], ["M9", 150.680, 16.280], ["M9", 150.680, 21.880], ["M9", 156.280, 10.680], ["M9", 156.280, 16.280], ["M9", 156.280, 21.880], ["M9", 161.880, 10.680], ["M9", 161.880, 16.280], ["M9", 161.880, 21.880],
  ["M9", 150.680, 49.880], ["M9", 150.680, 55.480], ["M9", 150.680, 61.080], ["M9", 156.280, 49.880], ["M9", 156.280, 55.480], ["M9", 156.280, 61.080], ["M9", 161.880, 49.880], ["M9", 161.880, 55.480], ["M9", 161.880, 61.080],
  ["M9", 150.680, 100.280], ["M9", 150.680, 89.080], ["M9", 150.680, 94.680], ["M9", 156.280, 100.280], ["M9", 156.280, 89.080], ["M9", 156.280, 94.680], ["M9", 161.880, 100.280], ["M9", 161.880, 89.080], ["M9", 161.880, 94.680],
  ["M9", 150.680, 133.880], ["M9", 150.680, 139.480],
  ["M9", 150.680, 173.080], ["M9", 150.680, 178.680], ["M9", 150.680, 184.280], ["M9", 156.280, 184.280], ["M9", 161.880, 184.280],
  ["M9", 150.680, 212.280], ["M9", 150.680, 217.880], ["M9", 150.680, 223.480], ["M9", 156.280, 212.280], ["M9", 156.280, 217.880], ["M9", 156.280, 223.480], ["M9", 161.880, 212.280], ["M9", 161.880, 217.880], ["M9", 161.880, 223.480],
  ["M9", 150.680, 251.480], ["M9", 150.680, 257.080], ["M9", 150.680, 262.680], ["M9", 156.280, 251.480], ["M9", 156.280, 257.080], ["M9", 156.280, 262.680], ["M9", 161.880, 251.480], ["M9", 161.880, 257.080], ["M9", 161.880, 262.680],
  ["M9", 150.680, 290.680], ["M9", 150.680, 296.280], ["M9", 150.680, 301.880], ["M9", 156.280, 290.680], ["M9", 156.280, 296.280], ["M9", 156.280, 301.880], ["M9", 161.880, 290.680], ["M9", 161.880, 296.280], ["M9", 161.880, 301.880],
  ["M9", 189.880, 33.080], ["M9", 189.880, 38.680], ["M9", 189.880, 44.280], ["M9", 195.480, 33.080], ["M9", 195.480, 38.680], ["M9", 195.480, 44.280], ["M9", 201.080, 33.080], ["M9", 201.080, 38.680], ["M9", 201.080, 44.280],
  ["M9", 189.880, 72.280], ["M9", 189.880, 77.880], ["M9", 189.880, 83.480], ["M9", 195.480, 72.280], ["M9", 195.480, 77.880], ["M9", 195.480, 83.480], ["M9", 201.080, 72.280], ["M9", 201.080, 77.880], ["M9", 201.080, 83.480],
  ["M9", 189.880, 111.480], ["M9", 189.880, 117.080], ["M9", 189.880, 122.680], ["M9", 195.480, 111.480], ["M9", 195.480, 117.080], ["M9", 195.480, 122.680], ["M9", 201.080, 111.480], ["M9", 201.080, 117.080], ["M9", 201.080, 122.680],
  ["M9", 189.880, 189.880], ["M9", 189.880, 195.480], ["M9", 189.880, 201.080], ["M9", 195.480, 189.880], ["M9", 195.480, 195.480], ["M9", 195.480, 201.080], ["M9", 201.080, 189.880], ["M9", 201.080, 195.480], ["M9", 201.080, 201.080],
  ["M9", 189.880, 229.080], ["M9", 189.880, 234.680], ["M9", 189.880, 240.280], ["M9", 195.480, 229.080], ["M9", 195.480, 234.680], ["M9", 195.480, 240.280], ["M9", 201.080, 229.080], ["M9", 201.080, 234.680], ["M9", 201.080, 240.280],
  ["M9", 189.880, 273.880], ["M9", 189.880, 279.480], ["M9", 195.480, 273.880], ["M9", 195.480, 279.480], ["M9", 201.080, 273.880], ["M9", 201.080, 279.480],
  ["M9", 229.080, 10.680], ["M9", 229.080, 16.280], ["M9", 229.080, 21.880], ["M9", 234.680, 10.680], ["M9", 234.680, 16.280], ["M9", 234.680, 21.880], ["M9", 240.280, 10.680], ["M9", 240.280, 16.280], ["M9", 240.280, 21.880],
  ["M9", 229.080, 49.880], ["M9", 229.080, 55.480], ["M9", 229.080, 61.080], ["M9", 234.680, 49.880], ["M9", 234.680, 55.480], ["M9", 234.680, 61.080], ["M9", 240.280, 49.880], ["M9", 240.280, 55.480], ["M9", 240.280, 61.080],
  ["M9", 229.080, 100.280], ["M9", 229.080, 89.080], ["M9", 229.080, 94.680], ["M9", 234.680, 100.280], ["M9", 234.680, 89.080], ["M9", 234.680, 94.680], ["M9", 240.280, 100.280], ["M9", 240.280, 89.080], ["M9", 240.280, 94.680],
  ["M9", 229.080, 133.880], ["M9", 229.080, 139.480], ["M9", 234.680, 133.880], ["M9", 234.680, 139.480], ["M9", 240.280, 133.880], ["M9", 240.280, 139.480],
  ["M9", 229.080, 173.080], ["M9", 229.080, 178.680], ["M9", 229.080, 184.280], ["M9", 234.680, 173.080], ["M9", 234.680, 178.680], ["M9", 234.680, 184.280], ["M9", 240.280, 173.080], ["M9", 240.280, 178.680], ["M9", 240.280, 184.280],
  ["M9", 229.080, 212.280], ["M9", 229.080, 217.880], ["M9", 229.080, 223.480], ["M9", 234.680, 212.280], ["M9", 234.680, 217.880], ["M9", 234.680, 223.480], ["M9", 240.280, 212.280], ["M9", 240.280, 217.880], ["M9", 240.280, 223.480],
  ["M9", 229.080, 251.480], ["M9", 229.080, 257.080], ["M9", 229.080, 262.680], ["M9", 234.680, 251.480], ["M9", 234.680, 257.080], ["M9", 234.680, 262.680], ["M9", 240.280, 251.480], ["M9", 240.280, 257.080], ["M9", 240.280, 262.680],
  ["M9", 229.080, 290.680], ["M9", 229.080, 296.280], ["M9", 229.080, 301.880], ["M9", 234.680, 290.680], ["M9", 234.680, 296.280], ["M9", 234.680, 301.880], ["M9", 240.280, 290.680], ["M9", 240.280, 296.280], ["M9", 240.280, 301.880],
  ["M9", 268.280, 33.080], ["M9", 268.280, 38.680], ["M9", 268.280, 44.280], ["M9", 273.880, 33.080], ["M9", 273.880, 38.680], ["M9", 273.880, 44.280], ["M9", 279.480, 33.080], ["M9", 279.480, 38.680], ["M9", 279.480, 44.280],
  ["M9", 268.280, 72.280], ["M9", 268.280, 77.880], ["M9", 268.280, 83.480], ["M9", 273.880, 72.280], ["M9", 273.880, 77.880], ["M9", 273.880, 83.480], ["M9", 279.480, 72.280], ["M9", 279.480, 77.880], ["M9", 279.480, 83.480],
  ["M9", 268.280, 111.480], ["M9", 268.280, 117.080], ["M9", 268.280, 122.680], ["M9", 273.880, 111.480], ["M9", 273.880, 117.080], ["M9", 273.880, 122.680], ["M9", 279.480, 111.480], ["M9", 279.480, 117.080], ["M9", 279.480, 122.680],
  ["M9", 268.280, 150.680], ["M9", 268.280, 156.280], ["M9", 268.280, 161.880], ["M9", 273.880, 150.680], ["M9", 273.880, 156.280], ["M9", 273.880, 161.880], ["M9", 279.480, 150.680], ["M9", 279.480, 156.280], ["M9", 279.480, 161.880],
  ["M9", 268.280, 189.880], ["M9", 268.280, 195.480], ["M9", 268.280, 201.080], ["M9", 273.880, 189.880], ["M9", 273.880, 195.480], ["M9", 273.880, 201.080], ["M9", 279.480, 189.880], ["M9", 279.480, 195.480], ["M9", 279.480, 201.080],
  ["M9", 268.280, 229.080], ["M9", 268.280, 234.680], ["M9", 268.280, 240.280], ["M9", 273.880, 229.080], ["M9", 273.880, 234.680], ["M9", 273.880, 240.280], ["M9", 279.480, 229.080], ["M9", 279.480, 234.680], ["M9", 279.480, 240.280],
  ["M9", 268.280, 273.880], ["M9", 268.280, 279.480], ["M9", 273.880, 273.880], ["M9", 273.880, 279.480], ["M9", 279.480, 273.880], ["M9", 279.480, 279.480],
  ["M9", 307.480, 10.680], ["M9", 307.480, 16.280], ["M9", 307.480, 21.880], ["M9", 313.080, 10.680], ["M9", 313.080, 16.280], ["M9", 313.080, 21.880], ["M9", 318.680, 10.680], ["M9", 318.680, 16.280], ["M9", 318.680, 21.880],
  ["M9", 307.480, 49.880], ["M9", 307.480, 55.480], ["M9", 307.480, 61.080], ["M9", 313.080, 49.880], ["M9", 313.080, 55.480], ["M9", 313.080, 61.080], ["M9", 318.680, 49.880], ["M9", 318.680, 55.480], ["M9", 318.680, 61.080],
  ["M9", 307.480, 100.280], ["M9", 307.480, 89.080], ["M9", 307.480, 94.680], ["M9", 313.080, 100.280], ["M9", 313.080, 89.080], ["M9", 313.080, 94.680], ["M9", 318.680, 100.280], ["M9", 318.680, 89.080], ["M9", 318.680, 94.680],
  ["M9", 307.480, 133.880], ["M9", 307.480, 139.480], ["M9", 313.080, 133.880], ["M9", 313.080, 139.480], ["M9", 318.680, 133.880], ["M9", 318.680, 139.480],
  ["M9", 307.480, 173.080], ["M9", 307.480, 178.680], ["M9", 307.480, 184.280], ["M9", 313.080, 173.080], ["M9", 313.080, 178.680], ["M9", 313.080, 184.280], ["M9", 318.680, 173.080], ["M9", 318.680, 178.680], ["M9", 318.680, 184.280],
  ["M9", 307.480, 212.280], ["M9", 307.480, 217.880], ["M9", 307.480, 223.480], ["M9", 313.080, 212.280], ["M9", 313.080, 217.880], ["M9", 313.080, 223.480], ["M9", 318.680, 212.280], ["M9", 318.680, 217.880], ["M9", 318.680, 223.480],
  ["M9", 307.480, 251.480], ["M9", 307.480, 257.080], ["M9", 307.480, 262.680], ["M9", 313.080, 251.480], ["M9", 313.080, 257.080], ["M9", 313.080, 262.680], ["M9", 318.680, 251.480], ["M9", 318.680, 257.080], ["M9", 318.680, 262.680],
  ["M9", 307.480, 290.680], ["M9", 307.480, 296.280], ["M9", 307.480, 301.880], ["M9", 313.080, 290.680], ["M9", 313.080, 296.280], ["M9", 313.080, 301.880], ["M9", 318.680, 290.680], ["M9", 318.680, 296.280], ["M9", 318.680, 301.880],
]
sources.VDDA = [
  ["M9", 155.584, 153.085], ["M9", 155.584, 161.085], ["M9", 159.584, 153.085], ["M9", 159.584, 161.085],
]
sources.VSSA = [
  ["M9", 189.184, 149.085], ["M9", 189.184, 157.085], ["M9", 193.184, 149.085], ["M9", 193.184, 157.085],
]
macro_mw.thermal_droop_sensor = 1.05
