include = "signoff/fgu.limits.toml"
design = "design.json"
related_clocks = [["clk", "aclk"]]

# The top reads four lanes flat, about 100,000 cells, so every tool gets three times
# its usual time
patience = 3

# The flow's work folder, which make takes as FLOW_WORK: signoff run ... -D work=FOLDER
# judges a build made elsewhere
[vars]
work = "build/flow"
# The flow variant that holds the top's final database: the metal fix's ECO stage (make
# flow-top-fix)
variant = "final"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[files]
synth = "$work/fgu/results/asap7/fgu/base/1_2_yosys.v"
# The routed top after its ECO stage (make flow-top-eco)
odb = "$work/fgu/results/asap7/fgu/$variant/6_final.odb"
gds = "$work/fgu/results/asap7/fgu/$variant/6_final.gds"

[[macro]]
name = "fgu_lane"
lef = "$work/fgu_lane/results/asap7/fgu_lane/base/fgu_lane.lef"
gds = "$work/fgu_lane/results/asap7/fgu_lane/base/6_final.gds"
lib = { slow = "$work/fgu_lane/results/asap7/fgu_lane/base/fgu_lane_slow.lib", typical = "$work/fgu_lane/results/asap7/fgu_lane/base/fgu_lane_typical.lib", fast = "$work/fgu_lane/results/asap7/fgu_lane/base/fgu_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/fgu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fgu_shift.sdc"]

# The block answers only OKAY (2'b00) and SLVERR (2'b10), as doc/interface.rst lists
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the block answers only OKAY and SLVERR, so bit 0 of each AXI response is always 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# Supply feed points: each bump, on a 40 um grid a rail, as the M8 to M9 vias of its
# rail under its 16 um pad, written by make flow-sources from the top's floorplan
[power]
sources.VDD = [
  ["M9", 6.226, 5.780], ["M9", 6.226, 11.180], ["M9", 6.226, 16.580], ["M9", 17.026, 5.780],
  ["M9", 17.026, 11.180], ["M9", 17.026, 16.580], ["M9", 6.226, 43.580], ["M9", 6.226, 48.980],
  ["M9", 6.226, 54.380], ["M9", 17.026, 43.580], ["M9", 17.026, 48.980], ["M9", 17.026, 54.380],
  ["M9", 6.226, 86.780], ["M9", 6.226, 92.180], ["M9", 6.226, 97.580], ["M9", 17.026, 86.780],
  ["M9", 17.026, 92.180], ["M9", 17.026, 97.580], ["M9", 6.226, 124.580], ["M9", 6.226, 129.980],
  ["M9", 6.226, 135.380], ["M9", 17.026, 124.580], ["M9", 17.026, 129.980], ["M9", 17.026, 135.380],
  ["M9", 6.226, 162.380], ["M9", 6.226, 167.780], ["M9", 6.226, 173.180], ["M9", 17.026, 162.380],
  ["M9", 17.026, 167.780], ["M9", 17.026, 173.180], ["M9", 6.226, 205.580], ["M9", 6.226, 210.980],
  ["M9", 6.226, 216.380], ["M9", 17.026, 205.580], ["M9", 17.026, 210.980], ["M9", 17.026, 216.380],
  ["M9", 6.226, 243.380], ["M9", 6.226, 248.780], ["M9", 6.226, 254.180], ["M9", 17.026, 243.380],
  ["M9", 17.026, 248.780], ["M9", 17.026, 254.180], ["M9", 49.426, 5.780], ["M9", 49.426, 11.180],
  ["M9", 49.426, 16.580], ["M9", 49.426, 43.580], ["M9", 49.426, 48.980], ["M9", 49.426, 54.380],
  ["M9", 49.426, 86.780], ["M9", 49.426, 92.180], ["M9", 49.426, 97.580], ["M9", 49.426, 124.580],
  ["M9", 49.426, 129.980], ["M9", 49.426, 135.380], ["M9", 49.426, 162.380], ["M9", 49.426, 167.780],
  ["M9", 49.426, 173.180], ["M9", 49.426, 205.580], ["M9", 49.426, 210.980], ["M9", 49.426, 216.380],
  ["M9", 49.426, 243.380], ["M9", 49.426, 248.780], ["M9", 49.426, 254.180], ["M9", 92.626, 5.780],
  ["M9", 92.626, 11.180], ["M9", 92.626, 16.580], ["M9", 92.626, 43.580], ["M9", 92.626, 48.980],
  ["M9", 92.626, 54.380], ["M9", 92.626, 86.780], ["M9", 92.626, 92.180], ["M9", 92.626, 97.580],
  ["M9", 92.626, 124.580], ["M9", 92.626, 129.980], ["M9", 92.626, 135.380], ["M9", 92.626, 162.380],
  ["M9", 92.626, 167.780], ["M9", 92.626, 173.180], ["M9", 92.626, 205.580], ["M9", 92.626, 210.980],
  ["M9", 92.626, 216.380], ["M9", 92.626, 243.380], ["M9", 92.626, 248.780], ["M9", 92.626, 254.180],
  ["M9", 125.026, 5.780], ["M9", 125.026, 11.180], ["M9", 125.026, 16.580], ["M9", 135.826, 5.780],
  ["M9", 135.826, 11.180], ["M9", 135.826, 16.580], ["M9", 125.026, 43.580], ["M9", 125.026, 48.980],
  ["M9", 125.026, 54.380], ["M9", 135.826, 43.580], ["M9", 135.826, 48.980], ["M9", 135.826, 54.380],
  ["M9", 125.026, 86.780], ["M9", 125.026, 92.180], ["M9", 125.026, 97.580], ["M9", 135.826, 86.780],
  ["M9", 135.826, 92.180], ["M9", 135.826, 97.580], ["M9", 125.026, 124.580], ["M9", 125.026, 129.980],
  ["M9", 125.026, 135.380], ["M9", 135.826, 124.580], ["M9", 135.826, 129.980], ["M9", 135.826, 135.380],
  ["M9", 125.026, 162.380], ["M9", 125.026, 167.780], ["M9", 125.026, 173.180], ["M9", 135.826, 162.380],
  ["M9", 135.826, 167.780], ["M9", 135.826, 173.180], ["M9", 125.026, 205.580], ["M9", 125.026, 210.980],
  ["M9", 125.026, 216.380], ["M9", 135.826, 205.580], ["M9", 135.826, 210.980], ["M9", 135.826, 216.380],
  ["M9", 125.026, 243.380], ["M9", 125.026, 248.780], ["M9", 125.026, 254.180], ["M9", 135.826, 243.380],
  ["M9", 135.826, 248.780], ["M9", 135.826, 254.180], ["M9", 168.226, 5.780], ["M9", 168.226, 11.180],
  ["M9", 168.226, 16.580], ["M9", 168.226, 43.580], ["M9", 168.226, 48.980], ["M9", 168.226, 54.380],
  ["M9", 168.226, 86.780], ["M9", 168.226, 92.180], ["M9", 168.226, 97.580], ["M9", 168.226, 124.580],
  ["M9", 168.226, 129.980], ["M9", 168.226, 135.380], ["M9", 168.226, 162.380], ["M9", 168.226, 167.780],
  ["M9", 168.226, 173.180], ["M9", 168.226, 205.580], ["M9", 168.226, 210.980], ["M9", 168.226, 216.380],
  ["M9", 168.226, 243.380], ["M9", 168.226, 248.780], ["M9", 168.226, 254.180],
]
sources.VSS = [
  ["M9", 24.626, 24.680], ["M9", 24.626, 30.080], ["M9", 24.626, 35.480], ["M9", 35.426, 24.680],
  ["M9", 35.426, 30.080], ["M9", 35.426, 35.480], ["M9", 24.626, 62.480], ["M9", 24.626, 67.880],
  ["M9", 24.626, 73.280], ["M9", 35.426, 62.480], ["M9", 35.426, 67.880], ["M9", 35.426, 73.280],
  ["M9", 24.626, 105.680], ["M9", 24.626, 111.080], ["M9", 24.626, 116.480], ["M9", 35.426, 105.680],
  ["M9", 35.426, 111.080], ["M9", 35.426, 116.480], ["M9", 24.626, 143.480], ["M9", 24.626, 148.880],
  ["M9", 24.626, 154.280], ["M9", 35.426, 143.480], ["M9", 35.426, 148.880], ["M9", 35.426, 154.280],
  ["M9", 24.626, 186.680], ["M9", 24.626, 192.080], ["M9", 24.626, 197.480], ["M9", 35.426, 186.680],
  ["M9", 35.426, 192.080], ["M9", 35.426, 197.480], ["M9", 24.626, 224.480], ["M9", 24.626, 229.880],
  ["M9", 24.626, 235.280], ["M9", 35.426, 224.480], ["M9", 35.426, 229.880], ["M9", 35.426, 235.280],
  ["M9", 67.826, 24.680], ["M9", 67.826, 30.080], ["M9", 67.826, 35.480], ["M9", 67.826, 62.480],
  ["M9", 67.826, 67.880], ["M9", 67.826, 73.280], ["M9", 67.826, 105.680], ["M9", 67.826, 111.080],
  ["M9", 67.826, 116.480], ["M9", 67.826, 143.480], ["M9", 67.826, 148.880], ["M9", 67.826, 154.280],
  ["M9", 67.826, 186.680], ["M9", 67.826, 192.080], ["M9", 67.826, 197.480], ["M9", 67.826, 224.480],
  ["M9", 67.826, 229.880], ["M9", 67.826, 235.280], ["M9", 111.026, 24.680], ["M9", 111.026, 30.080],
  ["M9", 111.026, 35.480], ["M9", 111.026, 62.480], ["M9", 111.026, 67.880], ["M9", 111.026, 73.280],
  ["M9", 111.026, 105.680], ["M9", 111.026, 111.080], ["M9", 111.026, 116.480], ["M9", 111.026, 143.480],
  ["M9", 111.026, 148.880], ["M9", 111.026, 154.280], ["M9", 111.026, 186.680], ["M9", 111.026, 192.080],
  ["M9", 111.026, 197.480], ["M9", 111.026, 224.480], ["M9", 111.026, 229.880], ["M9", 111.026, 235.280],
  ["M9", 143.426, 24.680], ["M9", 143.426, 30.080], ["M9", 143.426, 35.480], ["M9", 154.226, 24.680],
  ["M9", 154.226, 30.080], ["M9", 154.226, 35.480], ["M9", 143.426, 62.480], ["M9", 143.426, 67.880],
  ["M9", 143.426, 73.280], ["M9", 154.226, 62.480], ["M9", 154.226, 67.880], ["M9", 154.226, 73.280],
  ["M9", 143.426, 105.680], ["M9", 143.426, 111.080], ["M9", 143.426, 116.480], ["M9", 154.226, 105.680],
  ["M9", 154.226, 111.080], ["M9", 154.226, 116.480], ["M9", 143.426, 143.480], ["M9", 143.426, 148.880],
  ["M9", 143.426, 154.280], ["M9", 154.226, 143.480], ["M9", 154.226, 148.880], ["M9", 154.226, 154.280],
  ["M9", 143.426, 186.680], ["M9", 143.426, 192.080], ["M9", 143.426, 197.480], ["M9", 154.226, 186.680],
  ["M9", 154.226, 192.080], ["M9", 154.226, 197.480], ["M9", 143.426, 224.480], ["M9", 143.426, 229.880],
  ["M9", 143.426, 235.280], ["M9", 154.226, 224.480], ["M9", 154.226, 229.880], ["M9", 154.226, 235.280],
]
