# Revision B0, lane
include = "signoff/fgu_lane.limits.toml"
design = "build/eco/two/src/designs/fgu_lane.json"

[files]
synth = "build/flow/fgu_lane/results/asap7/fgu_lane/b0/1_2_yosys.v"
odb = "build/flow/fgu_lane/results/asap7/fgu_lane/b0_eco/6_final.odb"
gds = "build/flow/fgu_lane/results/asap7/fgu_lane/b0_eco/6_final.gds"

[frozen]
start = "build/flow/fgu_lane/results/asap7/fgu_lane/base/6_final.odb"
keep = ["pins", "outline", "clock_tree"]
except = [
  "picked_flush$_DFF_P_", "u_fma.x1_flush$_DFFE_PP_", "u_fma.x1_product_flush$_DFFE_PP_",
  "u_fma.x2_flush$_DFF_P_", "u_fma.x3_flush$_DFF_P_", "u_fma.x4_flush$_DFF_P_",
  "u_pipeline.fma_flush$_DFF_P_", "u_pipeline.held_flush$_DFFE_PP_",
]
reason = "ECO two is a script on the routed A0 lane, which keeps its pins, outline and clock tree; the flush mode's eight new registers join existing clock leaves"

# The revision moves at most 2% of the level's instances (frozen's count of cells moved
# since the start, against the cells placed now); eco/scripts/moved_instances.py counts the
# same against the start's instances
[[goal]]
figure = "moved_instances_pct"
value = "100.0 * cells_moved / placed_cells"
max = 2.0

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/fgu_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fgu_lane_shift.sdc"]

# Lane budgets: the top registers every lane signal too, so 60% of the period lies
# outside the lane on each port path
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# Supply feed points: where the top's straps land on the lane's M5 straps over lane 0,
# written by make flow-sources from the top's floorplan
[power]
sources.VDD = [
  ["M5", 2.418, 1.596], ["M5", 2.418, 4.296], ["M5", 2.418, 6.996], ["M5", 2.418, 9.696],
  ["M5", 2.418, 12.396], ["M5", 2.418, 15.096], ["M5", 2.418, 17.796], ["M5", 2.418, 20.496],
  ["M5", 2.418, 23.196], ["M5", 2.418, 25.896], ["M5", 2.418, 28.596], ["M5", 2.418, 31.296],
  ["M5", 2.418, 33.996], ["M5", 2.418, 36.696], ["M5", 2.418, 39.396], ["M5", 2.418, 42.096],
  ["M5", 2.418, 44.796], ["M5", 2.418, 47.496], ["M5", 2.418, 50.196], ["M5", 2.418, 52.896],
  ["M5", 2.418, 55.596], ["M5", 5.298, 1.596], ["M5", 5.298, 4.296], ["M5", 5.298, 6.996],
  ["M5", 5.298, 9.696], ["M5", 5.298, 12.396], ["M5", 5.298, 15.096], ["M5", 5.298, 17.796],
  ["M5", 5.298, 20.496], ["M5", 5.298, 23.196], ["M5", 5.298, 25.896], ["M5", 5.298, 28.596],
  ["M5", 5.298, 31.296], ["M5", 5.298, 33.996], ["M5", 5.298, 36.696], ["M5", 5.298, 39.396],
  ["M5", 5.298, 42.096], ["M5", 5.298, 44.796], ["M5", 5.298, 47.496], ["M5", 5.298, 50.196],
  ["M5", 5.298, 52.896], ["M5", 5.298, 55.596], ["M5", 8.178, 1.596], ["M5", 8.178, 4.296],
  ["M5", 8.178, 6.996], ["M5", 8.178, 9.696], ["M5", 8.178, 12.396], ["M5", 8.178, 15.096],
  ["M5", 8.178, 17.796], ["M5", 8.178, 20.496], ["M5", 8.178, 23.196], ["M5", 8.178, 25.896],
  ["M5", 8.178, 28.596], ["M5", 8.178, 31.296], ["M5", 8.178, 33.996], ["M5", 8.178, 36.696],
  ["M5", 8.178, 39.396], ["M5", 8.178, 42.096], ["M5", 8.178, 44.796], ["M5", 8.178, 47.496],
  ["M5", 8.178, 50.196], ["M5", 8.178, 52.896], ["M5", 8.178, 55.596], ["M5", 11.058, 1.596],
  ["M5", 11.058, 4.296], ["M5", 11.058, 6.996], ["M5", 11.058, 9.696], ["M5", 11.058, 12.396],
  ["M5", 11.058, 15.096], ["M5", 11.058, 17.796], ["M5", 11.058, 20.496], ["M5", 11.058, 23.196],
  ["M5", 11.058, 25.896], ["M5", 11.058, 28.596], ["M5", 11.058, 31.296], ["M5", 11.058, 33.996],
  ["M5", 11.058, 36.696], ["M5", 11.058, 39.396], ["M5", 11.058, 42.096], ["M5", 11.058, 44.796],
  ["M5", 11.058, 47.496], ["M5", 11.058, 50.196], ["M5", 11.058, 52.896], ["M5", 11.058, 55.596],
  ["M5", 13.938, 1.596], ["M5", 13.938, 4.296], ["M5", 13.938, 6.996], ["M5", 13.938, 9.696],
  ["M5", 13.938, 12.396], ["M5", 13.938, 15.096], ["M5", 13.938, 17.796], ["M5", 13.938, 20.496],
  ["M5", 13.938, 23.196], ["M5", 13.938, 25.896], ["M5", 13.938, 28.596], ["M5", 13.938, 31.296],
  ["M5", 13.938, 33.996], ["M5", 13.938, 36.696], ["M5", 13.938, 39.396], ["M5", 13.938, 42.096],
  ["M5", 13.938, 44.796], ["M5", 13.938, 47.496], ["M5", 13.938, 50.196], ["M5", 13.938, 52.896],
  ["M5", 13.938, 55.596], ["M5", 16.818, 1.596], ["M5", 16.818, 4.296], ["M5", 16.818, 6.996],
  ["M5", 16.818, 9.696], ["M5", 16.818, 12.396], ["M5", 16.818, 15.096], ["M5", 16.818, 17.796],
  ["M5", 16.818, 20.496], ["M5", 16.818, 23.196], ["M5", 16.818, 25.896], ["M5", 16.818, 28.596],
  ["M5", 16.818, 31.296], ["M5", 16.818, 33.996], ["M5", 16.818, 36.696], ["M5", 16.818, 39.396],
  ["M5", 16.818, 42.096], ["M5", 16.818, 44.796], ["M5", 16.818, 47.496], ["M5", 16.818, 50.196],
  ["M5", 16.818, 52.896], ["M5", 16.818, 55.596], ["M5", 19.698, 1.596], ["M5", 19.698, 4.296],
  ["M5", 19.698, 6.996], ["M5", 19.698, 9.696], ["M5", 19.698, 12.396], ["M5", 19.698, 15.096],
  ["M5", 19.698, 17.796], ["M5", 19.698, 20.496], ["M5", 19.698, 23.196], ["M5", 19.698, 25.896],
  ["M5", 19.698, 28.596], ["M5", 19.698, 31.296], ["M5", 19.698, 33.996], ["M5", 19.698, 36.696],
  ["M5", 19.698, 39.396], ["M5", 19.698, 42.096], ["M5", 19.698, 44.796], ["M5", 19.698, 47.496],
  ["M5", 19.698, 50.196], ["M5", 19.698, 52.896], ["M5", 19.698, 55.596], ["M5", 22.578, 1.596],
  ["M5", 22.578, 4.296], ["M5", 22.578, 6.996], ["M5", 22.578, 9.696], ["M5", 22.578, 12.396],
  ["M5", 22.578, 15.096], ["M5", 22.578, 17.796], ["M5", 22.578, 20.496], ["M5", 22.578, 23.196],
  ["M5", 22.578, 25.896], ["M5", 22.578, 28.596], ["M5", 22.578, 31.296], ["M5", 22.578, 33.996],
  ["M5", 22.578, 36.696], ["M5", 22.578, 39.396], ["M5", 22.578, 42.096], ["M5", 22.578, 44.796],
  ["M5", 22.578, 47.496], ["M5", 22.578, 50.196], ["M5", 22.578, 52.896], ["M5", 22.578, 55.596],
  ["M5", 25.458, 1.596], ["M5", 25.458, 4.296], ["M5", 25.458, 6.996], ["M5", 25.458, 9.696],
  ["M5", 25.458, 12.396], ["M5", 25.458, 15.096], ["M5", 25.458, 17.796], ["M5", 25.458, 20.496],
  ["M5", 25.458, 23.196], ["M5", 25.458, 25.896], ["M5", 25.458, 28.596], ["M5", 25.458, 31.296],
  ["M5", 25.458, 33.996], ["M5", 25.458, 36.696], ["M5", 25.458, 39.396], ["M5", 25.458, 42.096],
  ["M5", 25.458, 44.796], ["M5", 25.458, 47.496], ["M5", 25.458, 50.196], ["M5", 25.458, 52.896],
  ["M5", 25.458, 55.596], ["M5", 28.338, 1.596], ["M5", 28.338, 4.296], ["M5", 28.338, 6.996],
  ["M5", 28.338, 9.696], ["M5", 28.338, 12.396], ["M5", 28.338, 15.096], ["M5", 28.338, 17.796],
  ["M5", 28.338, 20.496], ["M5", 28.338, 23.196], ["M5", 28.338, 25.896], ["M5", 28.338, 28.596],
  ["M5", 28.338, 31.296], ["M5", 28.338, 33.996], ["M5", 28.338, 36.696], ["M5", 28.338, 39.396],
  ["M5", 28.338, 42.096], ["M5", 28.338, 44.796], ["M5", 28.338, 47.496], ["M5", 28.338, 50.196],
  ["M5", 28.338, 52.896], ["M5", 28.338, 55.596], ["M5", 31.218, 1.596], ["M5", 31.218, 4.296],
  ["M5", 31.218, 6.996], ["M5", 31.218, 9.696], ["M5", 31.218, 12.396], ["M5", 31.218, 15.096],
  ["M5", 31.218, 17.796], ["M5", 31.218, 20.496], ["M5", 31.218, 23.196], ["M5", 31.218, 25.896],
  ["M5", 31.218, 28.596], ["M5", 31.218, 31.296], ["M5", 31.218, 33.996], ["M5", 31.218, 36.696],
  ["M5", 31.218, 39.396], ["M5", 31.218, 42.096], ["M5", 31.218, 44.796], ["M5", 31.218, 47.496],
  ["M5", 31.218, 50.196], ["M5", 31.218, 52.896], ["M5", 31.218, 55.596], ["M5", 34.098, 1.596],
  ["M5", 34.098, 4.296], ["M5", 34.098, 6.996], ["M5", 34.098, 9.696], ["M5", 34.098, 12.396],
  ["M5", 34.098, 15.096], ["M5", 34.098, 17.796], ["M5", 34.098, 20.496], ["M5", 34.098, 23.196],
  ["M5", 34.098, 25.896], ["M5", 34.098, 28.596], ["M5", 34.098, 31.296], ["M5", 34.098, 33.996],
  ["M5", 34.098, 36.696], ["M5", 34.098, 39.396], ["M5", 34.098, 42.096], ["M5", 34.098, 44.796],
  ["M5", 34.098, 47.496], ["M5", 34.098, 50.196], ["M5", 34.098, 52.896], ["M5", 34.098, 55.596],
  ["M5", 36.978, 1.596], ["M5", 36.978, 4.296], ["M5", 36.978, 6.996], ["M5", 36.978, 9.696],
  ["M5", 36.978, 12.396], ["M5", 36.978, 15.096], ["M5", 36.978, 17.796], ["M5", 36.978, 20.496],
  ["M5", 36.978, 23.196], ["M5", 36.978, 25.896], ["M5", 36.978, 28.596], ["M5", 36.978, 31.296],
  ["M5", 36.978, 33.996], ["M5", 36.978, 36.696], ["M5", 36.978, 39.396], ["M5", 36.978, 42.096],
  ["M5", 36.978, 44.796], ["M5", 36.978, 47.496], ["M5", 36.978, 50.196], ["M5", 36.978, 52.896],
  ["M5", 36.978, 55.596], ["M5", 39.858, 1.596], ["M5", 39.858, 4.296], ["M5", 39.858, 6.996],
  ["M5", 39.858, 9.696], ["M5", 39.858, 12.396], ["M5", 39.858, 15.096], ["M5", 39.858, 17.796],
  ["M5", 39.858, 20.496], ["M5", 39.858, 23.196], ["M5", 39.858, 25.896], ["M5", 39.858, 28.596],
  ["M5", 39.858, 31.296], ["M5", 39.858, 33.996], ["M5", 39.858, 36.696], ["M5", 39.858, 39.396],
  ["M5", 39.858, 42.096], ["M5", 39.858, 44.796], ["M5", 39.858, 47.496], ["M5", 39.858, 50.196],
  ["M5", 39.858, 52.896], ["M5", 39.858, 55.596], ["M5", 42.738, 1.596], ["M5", 42.738, 4.296],
  ["M5", 42.738, 6.996], ["M5", 42.738, 9.696], ["M5", 42.738, 12.396], ["M5", 42.738, 15.096],
  ["M5", 42.738, 17.796], ["M5", 42.738, 20.496], ["M5", 42.738, 23.196], ["M5", 42.738, 25.896],
  ["M5", 42.738, 28.596], ["M5", 42.738, 31.296], ["M5", 42.738, 33.996], ["M5", 42.738, 36.696],
  ["M5", 42.738, 39.396], ["M5", 42.738, 42.096], ["M5", 42.738, 44.796], ["M5", 42.738, 47.496],
  ["M5", 42.738, 50.196], ["M5", 42.738, 52.896], ["M5", 42.738, 55.596], ["M5", 45.618, 1.596],
  ["M5", 45.618, 4.296], ["M5", 45.618, 6.996], ["M5", 45.618, 9.696], ["M5", 45.618, 12.396],
  ["M5", 45.618, 15.096], ["M5", 45.618, 17.796], ["M5", 45.618, 20.496], ["M5", 45.618, 23.196],
  ["M5", 45.618, 25.896], ["M5", 45.618, 28.596], ["M5", 45.618, 31.296], ["M5", 45.618, 33.996],
  ["M5", 45.618, 36.696], ["M5", 45.618, 39.396], ["M5", 45.618, 42.096], ["M5", 45.618, 44.796],
  ["M5", 45.618, 47.496], ["M5", 45.618, 50.196], ["M5", 45.618, 52.896], ["M5", 45.618, 55.596],
  ["M5", 48.498, 1.596], ["M5", 48.498, 4.296], ["M5", 48.498, 6.996], ["M5", 48.498, 9.696],
  ["M5", 48.498, 12.396], ["M5", 48.498, 15.096], ["M5", 48.498, 17.796], ["M5", 48.498, 20.496],
  ["M5", 48.498, 23.196], ["M5", 48.498, 25.896], ["M5", 48.498, 28.596], ["M5", 48.498, 31.296],
  ["M5", 48.498, 33.996], ["M5", 48.498, 36.696], ["M5", 48.498, 39.396], ["M5", 48.498, 42.096],
  ["M5", 48.498, 44.796], ["M5", 48.498, 47.496], ["M5", 48.498, 50.196], ["M5", 48.498, 52.896],
  ["M5", 48.498, 55.596], ["M5", 51.378, 1.596], ["M5", 51.378, 4.296], ["M5", 51.378, 6.996],
  ["M5", 51.378, 9.696], ["M5", 51.378, 12.396], ["M5", 51.378, 15.096], ["M5", 51.378, 17.796],
  ["M5", 51.378, 20.496], ["M5", 51.378, 23.196], ["M5", 51.378, 25.896], ["M5", 51.378, 28.596],
  ["M5", 51.378, 31.296], ["M5", 51.378, 33.996], ["M5", 51.378, 36.696], ["M5", 51.378, 39.396],
  ["M5", 51.378, 42.096], ["M5", 51.378, 44.796], ["M5", 51.378, 47.496], ["M5", 51.378, 50.196],
  ["M5", 51.378, 52.896], ["M5", 51.378, 55.596], ["M5", 54.258, 1.596], ["M5", 54.258, 4.296],
  ["M5", 54.258, 6.996], ["M5", 54.258, 9.696], ["M5", 54.258, 12.396], ["M5", 54.258, 15.096],
  ["M5", 54.258, 17.796], ["M5", 54.258, 20.496], ["M5", 54.258, 23.196], ["M5", 54.258, 25.896],
  ["M5", 54.258, 28.596], ["M5", 54.258, 31.296], ["M5", 54.258, 33.996], ["M5", 54.258, 36.696],
  ["M5", 54.258, 39.396], ["M5", 54.258, 42.096], ["M5", 54.258, 44.796], ["M5", 54.258, 47.496],
  ["M5", 54.258, 50.196], ["M5", 54.258, 52.896], ["M5", 54.258, 55.596], ["M5", 57.138, 1.596],
  ["M5", 57.138, 4.296], ["M5", 57.138, 6.996], ["M5", 57.138, 9.696], ["M5", 57.138, 12.396],
  ["M5", 57.138, 15.096], ["M5", 57.138, 17.796], ["M5", 57.138, 20.496], ["M5", 57.138, 23.196],
  ["M5", 57.138, 25.896], ["M5", 57.138, 28.596], ["M5", 57.138, 31.296], ["M5", 57.138, 33.996],
  ["M5", 57.138, 36.696], ["M5", 57.138, 39.396], ["M5", 57.138, 42.096], ["M5", 57.138, 44.796],
  ["M5", 57.138, 47.496], ["M5", 57.138, 50.196], ["M5", 57.138, 52.896], ["M5", 57.138, 55.596],
  ["M5", 60.018, 1.596], ["M5", 60.018, 4.296], ["M5", 60.018, 6.996], ["M5", 60.018, 9.696],
  ["M5", 60.018, 12.396], ["M5", 60.018, 15.096], ["M5", 60.018, 17.796], ["M5", 60.018, 20.496],
  ["M5", 60.018, 23.196], ["M5", 60.018, 25.896], ["M5", 60.018, 28.596], ["M5", 60.018, 31.296],
  ["M5", 60.018, 33.996], ["M5", 60.018, 36.696], ["M5", 60.018, 39.396], ["M5", 60.018, 42.096],
  ["M5", 60.018, 44.796], ["M5", 60.018, 47.496], ["M5", 60.018, 50.196], ["M5", 60.018, 52.896],
  ["M5", 60.018, 55.596], ["M5", 62.898, 1.596], ["M5", 62.898, 4.296], ["M5", 62.898, 6.996],
  ["M5", 62.898, 9.696], ["M5", 62.898, 12.396], ["M5", 62.898, 15.096], ["M5", 62.898, 17.796],
  ["M5", 62.898, 20.496], ["M5", 62.898, 23.196], ["M5", 62.898, 25.896], ["M5", 62.898, 28.596],
  ["M5", 62.898, 31.296], ["M5", 62.898, 33.996], ["M5", 62.898, 36.696], ["M5", 62.898, 39.396],
  ["M5", 62.898, 42.096], ["M5", 62.898, 44.796], ["M5", 62.898, 47.496], ["M5", 62.898, 50.196],
  ["M5", 62.898, 52.896], ["M5", 62.898, 55.596], ["M5", 65.778, 1.596], ["M5", 65.778, 4.296],
  ["M5", 65.778, 6.996], ["M5", 65.778, 9.696], ["M5", 65.778, 12.396], ["M5", 65.778, 15.096],
  ["M5", 65.778, 17.796], ["M5", 65.778, 20.496], ["M5", 65.778, 23.196], ["M5", 65.778, 25.896],
  ["M5", 65.778, 28.596], ["M5", 65.778, 31.296], ["M5", 65.778, 33.996], ["M5", 65.778, 36.696],
  ["M5", 65.778, 39.396], ["M5", 65.778, 42.096], ["M5", 65.778, 44.796], ["M5", 65.778, 47.496],
  ["M5", 65.778, 50.196], ["M5", 65.778, 52.896], ["M5", 65.778, 55.596], ["M5", 68.658, 1.596],
  ["M5", 68.658, 4.296], ["M5", 68.658, 6.996], ["M5", 68.658, 9.696], ["M5", 68.658, 12.396],
  ["M5", 68.658, 15.096], ["M5", 68.658, 17.796], ["M5", 68.658, 20.496], ["M5", 68.658, 23.196],
  ["M5", 68.658, 25.896], ["M5", 68.658, 28.596], ["M5", 68.658, 31.296], ["M5", 68.658, 33.996],
  ["M5", 68.658, 36.696], ["M5", 68.658, 39.396], ["M5", 68.658, 42.096], ["M5", 68.658, 44.796],
  ["M5", 68.658, 47.496], ["M5", 68.658, 50.196], ["M5", 68.658, 52.896], ["M5", 68.658, 55.596],
  ["M5", 71.538, 1.596], ["M5", 71.538, 4.296], ["M5", 71.538, 6.996], ["M5", 71.538, 9.696],
  ["M5", 71.538, 12.396], ["M5", 71.538, 15.096], ["M5", 71.538, 17.796], ["M5", 71.538, 20.496],
  ["M5", 71.538, 23.196], ["M5", 71.538, 25.896], ["M5", 71.538, 28.596], ["M5", 71.538, 31.296],
  ["M5", 71.538, 33.996], ["M5", 71.538, 36.696], ["M5", 71.538, 39.396], ["M5", 71.538, 42.096],
  ["M5", 71.538, 44.796], ["M5", 71.538, 47.496], ["M5", 71.538, 50.196], ["M5", 71.538, 52.896],
  ["M5", 71.538, 55.596], ["M5", 74.418, 1.596], ["M5", 74.418, 4.296], ["M5", 74.418, 6.996],
  ["M5", 74.418, 9.696], ["M5", 74.418, 12.396], ["M5", 74.418, 15.096], ["M5", 74.418, 17.796],
  ["M5", 74.418, 20.496], ["M5", 74.418, 23.196], ["M5", 74.418, 25.896], ["M5", 74.418, 28.596],
  ["M5", 74.418, 31.296], ["M5", 74.418, 33.996], ["M5", 74.418, 36.696], ["M5", 74.418, 39.396],
  ["M5", 74.418, 42.096], ["M5", 74.418, 44.796], ["M5", 74.418, 47.496], ["M5", 74.418, 50.196],
  ["M5", 74.418, 52.896], ["M5", 74.418, 55.596], ["M5", 77.298, 1.596], ["M5", 77.298, 4.296],
  ["M5", 77.298, 6.996], ["M5", 77.298, 9.696], ["M5", 77.298, 12.396], ["M5", 77.298, 15.096],
  ["M5", 77.298, 17.796], ["M5", 77.298, 20.496], ["M5", 77.298, 23.196], ["M5", 77.298, 25.896],
  ["M5", 77.298, 28.596], ["M5", 77.298, 31.296], ["M5", 77.298, 33.996], ["M5", 77.298, 36.696],
  ["M5", 77.298, 39.396], ["M5", 77.298, 42.096], ["M5", 77.298, 44.796], ["M5", 77.298, 47.496],
  ["M5", 77.298, 50.196], ["M5", 77.298, 52.896], ["M5", 77.298, 55.596], ["M5", 80.178, 1.596],
  ["M5", 80.178, 4.296], ["M5", 80.178, 6.996], ["M5", 80.178, 9.696], ["M5", 80.178, 12.396],
  ["M5", 80.178, 15.096], ["M5", 80.178, 17.796], ["M5", 80.178, 20.496], ["M5", 80.178, 23.196],
  ["M5", 80.178, 25.896], ["M5", 80.178, 28.596], ["M5", 80.178, 31.296], ["M5", 80.178, 33.996],
  ["M5", 80.178, 36.696], ["M5", 80.178, 39.396], ["M5", 80.178, 42.096], ["M5", 80.178, 44.796],
  ["M5", 80.178, 47.496], ["M5", 80.178, 50.196], ["M5", 80.178, 52.896], ["M5", 80.178, 55.596],
  ["M5", 83.058, 1.596], ["M5", 83.058, 4.296], ["M5", 83.058, 6.996], ["M5", 83.058, 9.696],
  ["M5", 83.058, 12.396], ["M5", 83.058, 15.096], ["M5", 83.058, 17.796], ["M5", 83.058, 20.496],
  ["M5", 83.058, 23.196], ["M5", 83.058, 25.896], ["M5", 83.058, 28.596], ["M5", 83.058, 31.296],
  ["M5", 83.058, 33.996], ["M5", 83.058, 36.696], ["M5", 83.058, 39.396], ["M5", 83.058, 42.096],
  ["M5", 83.058, 44.796], ["M5", 83.058, 47.496], ["M5", 83.058, 50.196], ["M5", 83.058, 52.896],
  ["M5", 83.058, 55.596], ["M5", 85.938, 1.596], ["M5", 85.938, 4.296], ["M5", 85.938, 6.996],
  ["M5", 85.938, 9.696], ["M5", 85.938, 12.396], ["M5", 85.938, 15.096], ["M5", 85.938, 17.796],
  ["M5", 85.938, 20.496], ["M5", 85.938, 23.196], ["M5", 85.938, 25.896], ["M5", 85.938, 28.596],
  ["M5", 85.938, 31.296], ["M5", 85.938, 33.996], ["M5", 85.938, 36.696], ["M5", 85.938, 39.396],
  ["M5", 85.938, 42.096], ["M5", 85.938, 44.796], ["M5", 85.938, 47.496], ["M5", 85.938, 50.196],
  ["M5", 85.938, 52.896], ["M5", 85.938, 55.596], ["M5", 88.818, 1.596], ["M5", 88.818, 4.296],
  ["M5", 88.818, 6.996], ["M5", 88.818, 9.696], ["M5", 88.818, 12.396], ["M5", 88.818, 15.096],
  ["M5", 88.818, 17.796], ["M5", 88.818, 20.496], ["M5", 88.818, 23.196], ["M5", 88.818, 25.896],
  ["M5", 88.818, 28.596], ["M5", 88.818, 31.296], ["M5", 88.818, 33.996], ["M5", 88.818, 36.696],
  ["M5", 88.818, 39.396], ["M5", 88.818, 42.096], ["M5", 88.818, 44.796], ["M5", 88.818, 47.496],
  ["M5", 88.818, 50.196], ["M5", 88.818, 52.896], ["M5", 88.818, 55.596], ["M5", 91.698, 1.596],
  ["M5", 91.698, 4.296], ["M5", 91.698, 6.996], ["M5", 91.698, 9.696], ["M5", 91.698, 12.396],
  ["M5", 91.698, 15.096], ["M5", 91.698, 17.796], ["M5", 91.698, 20.496], ["M5", 91.698, 23.196],
  ["M5", 91.698, 25.896], ["M5", 91.698, 28.596], ["M5", 91.698, 31.296], ["M5", 91.698, 33.996],
  ["M5", 91.698, 36.696], ["M5", 91.698, 39.396], ["M5", 91.698, 42.096], ["M5", 91.698, 44.796],
  ["M5", 91.698, 47.496], ["M5", 91.698, 50.196], ["M5", 91.698, 52.896], ["M5", 91.698, 55.596],
  ["M5", 94.578, 1.596], ["M5", 94.578, 4.296], ["M5", 94.578, 6.996], ["M5", 94.578, 9.696],
  ["M5", 94.578, 12.396], ["M5", 94.578, 15.096], ["M5", 94.578, 17.796], ["M5", 94.578, 20.496],
  ["M5", 94.578, 23.196], ["M5", 94.578, 25.896], ["M5", 94.578, 28.596], ["M5", 94.578, 31.296],
  ["M5", 94.578, 33.996], ["M5", 94.578, 36.696], ["M5", 94.578, 39.396], ["M5", 94.578, 42.096],
  ["M5", 94.578, 44.796], ["M5", 94.578, 47.496], ["M5", 94.578, 50.196], ["M5", 94.578, 52.896],
  ["M5", 94.578, 55.596], ["M5", 97.458, 1.596], ["M5", 97.458, 4.296], ["M5", 97.458, 6.996],
  ["M5", 97.458, 9.696], ["M5", 97.458, 12.396], ["M5", 97.458, 15.096], ["M5", 97.458, 17.796],
  ["M5", 97.458, 20.496], ["M5", 97.458, 23.196], ["M5", 97.458, 25.896], ["M5", 97.458, 28.596],
  ["M5", 97.458, 31.296], ["M5", 97.458, 33.996], ["M5", 97.458, 36.696], ["M5", 97.458, 39.396],
  ["M5", 97.458, 42.096], ["M5", 97.458, 44.796], ["M5", 97.458, 47.496], ["M5", 97.458, 50.196],
  ["M5", 97.458, 52.896], ["M5", 97.458, 55.596], ["M5", 100.338, 1.596], ["M5", 100.338, 4.296],
  ["M5", 100.338, 6.996], ["M5", 100.338, 9.696], ["M5", 100.338, 12.396], ["M5", 100.338, 15.096],
  ["M5", 100.338, 17.796], ["M5", 100.338, 20.496], ["M5", 100.338, 23.196], ["M5", 100.338, 25.896],
  ["M5", 100.338, 28.596], ["M5", 100.338, 31.296], ["M5", 100.338, 33.996], ["M5", 100.338, 36.696],
  ["M5", 100.338, 39.396], ["M5", 100.338, 42.096], ["M5", 100.338, 44.796], ["M5", 100.338, 47.496],
  ["M5", 100.338, 50.196], ["M5", 100.338, 52.896], ["M5", 100.338, 55.596], ["M5", 103.218, 1.596],
  ["M5", 103.218, 4.296], ["M5", 103.218, 6.996], ["M5", 103.218, 9.696], ["M5", 103.218, 12.396],
  ["M5", 103.218, 15.096], ["M5", 103.218, 17.796], ["M5", 103.218, 20.496], ["M5", 103.218, 23.196],
  ["M5", 103.218, 25.896], ["M5", 103.218, 28.596], ["M5", 103.218, 31.296], ["M5", 103.218, 33.996],
  ["M5", 103.218, 36.696], ["M5", 103.218, 39.396], ["M5", 103.218, 42.096], ["M5", 103.218, 44.796],
  ["M5", 103.218, 47.496], ["M5", 103.218, 50.196], ["M5", 103.218, 52.896], ["M5", 103.218, 55.596],
  ["M5", 106.098, 1.596], ["M5", 106.098, 4.296], ["M5", 106.098, 6.996], ["M5", 106.098, 9.696],
  ["M5", 106.098, 12.396], ["M5", 106.098, 15.096], ["M5", 106.098, 17.796], ["M5", 106.098, 20.496],
  ["M5", 106.098, 23.196], ["M5", 106.098, 25.896], ["M5", 106.098, 28.596], ["M5", 106.098, 31.296],
  ["M5", 106.098, 33.996], ["M5", 106.098, 36.696], ["M5", 106.098, 39.396], ["M5", 106.098, 42.096],
  ["M5", 106.098, 44.796], ["M5", 106.098, 47.496], ["M5", 106.098, 50.196], ["M5", 106.098, 52.896],
  ["M5", 106.098, 55.596], ["M5", 108.978, 1.596], ["M5", 108.978, 4.296], ["M5", 108.978, 6.996],
  ["M5", 108.978, 9.696], ["M5", 108.978, 12.396], ["M5", 108.978, 15.096], ["M5", 108.978, 17.796],
  ["M5", 108.978, 20.496], ["M5", 108.978, 23.196], ["M5", 108.978, 25.896], ["M5", 108.978, 28.596],
  ["M5", 108.978, 31.296], ["M5", 108.978, 33.996], ["M5", 108.978, 36.696], ["M5", 108.978, 39.396],
  ["M5", 108.978, 42.096], ["M5", 108.978, 44.796], ["M5", 108.978, 47.496], ["M5", 108.978, 50.196],
  ["M5", 108.978, 52.896], ["M5", 108.978, 55.596], ["M5", 111.858, 1.596], ["M5", 111.858, 4.296],
  ["M5", 111.858, 6.996], ["M5", 111.858, 9.696], ["M5", 111.858, 12.396], ["M5", 111.858, 15.096],
  ["M5", 111.858, 17.796], ["M5", 111.858, 20.496], ["M5", 111.858, 23.196], ["M5", 111.858, 25.896],
  ["M5", 111.858, 28.596], ["M5", 111.858, 31.296], ["M5", 111.858, 33.996], ["M5", 111.858, 36.696],
  ["M5", 111.858, 39.396], ["M5", 111.858, 42.096], ["M5", 111.858, 44.796], ["M5", 111.858, 47.496],
  ["M5", 111.858, 50.196], ["M5", 111.858, 52.896], ["M5", 111.858, 55.596], ["M5", 114.738, 1.596],
  ["M5", 114.738, 4.296], ["M5", 114.738, 6.996], ["M5", 114.738, 9.696], ["M5", 114.738, 12.396],
  ["M5", 114.738, 15.096], ["M5", 114.738, 17.796], ["M5", 114.738, 20.496], ["M5", 114.738, 23.196],
  ["M5", 114.738, 25.896], ["M5", 114.738, 28.596], ["M5", 114.738, 31.296], ["M5", 114.738, 33.996],
  ["M5", 114.738, 36.696], ["M5", 114.738, 39.396], ["M5", 114.738, 42.096], ["M5", 114.738, 44.796],
  ["M5", 114.738, 47.496], ["M5", 114.738, 50.196], ["M5", 114.738, 52.896], ["M5", 114.738, 55.596],
]
sources.VSS = [
  ["M5", 2.226, 1.212], ["M5", 2.226, 3.912], ["M5", 2.226, 6.612], ["M5", 2.226, 9.312],
  ["M5", 2.226, 12.012], ["M5", 2.226, 14.712], ["M5", 2.226, 17.412], ["M5", 2.226, 20.112],
  ["M5", 2.226, 22.812], ["M5", 2.226, 25.512], ["M5", 2.226, 28.212], ["M5", 2.226, 30.912],
  ["M5", 2.226, 33.612], ["M5", 2.226, 36.312], ["M5", 2.226, 39.012], ["M5", 2.226, 41.712],
  ["M5", 2.226, 44.412], ["M5", 2.226, 47.112], ["M5", 2.226, 49.812], ["M5", 2.226, 52.512],
  ["M5", 2.226, 55.212], ["M5", 5.106, 1.212], ["M5", 5.106, 3.912], ["M5", 5.106, 6.612],
  ["M5", 5.106, 9.312], ["M5", 5.106, 12.012], ["M5", 5.106, 14.712], ["M5", 5.106, 17.412],
  ["M5", 5.106, 20.112], ["M5", 5.106, 22.812], ["M5", 5.106, 25.512], ["M5", 5.106, 28.212],
  ["M5", 5.106, 30.912], ["M5", 5.106, 33.612], ["M5", 5.106, 36.312], ["M5", 5.106, 39.012],
  ["M5", 5.106, 41.712], ["M5", 5.106, 44.412], ["M5", 5.106, 47.112], ["M5", 5.106, 49.812],
  ["M5", 5.106, 52.512], ["M5", 5.106, 55.212], ["M5", 7.986, 1.212], ["M5", 7.986, 3.912],
  ["M5", 7.986, 6.612], ["M5", 7.986, 9.312], ["M5", 7.986, 12.012], ["M5", 7.986, 14.712],
  ["M5", 7.986, 17.412], ["M5", 7.986, 20.112], ["M5", 7.986, 22.812], ["M5", 7.986, 25.512],
  ["M5", 7.986, 28.212], ["M5", 7.986, 30.912], ["M5", 7.986, 33.612], ["M5", 7.986, 36.312],
  ["M5", 7.986, 39.012], ["M5", 7.986, 41.712], ["M5", 7.986, 44.412], ["M5", 7.986, 47.112],
  ["M5", 7.986, 49.812], ["M5", 7.986, 52.512], ["M5", 7.986, 55.212], ["M5", 10.866, 1.212],
  ["M5", 10.866, 3.912], ["M5", 10.866, 6.612], ["M5", 10.866, 9.312], ["M5", 10.866, 12.012],
  ["M5", 10.866, 14.712], ["M5", 10.866, 17.412], ["M5", 10.866, 20.112], ["M5", 10.866, 22.812],
  ["M5", 10.866, 25.512], ["M5", 10.866, 28.212], ["M5", 10.866, 30.912], ["M5", 10.866, 33.612],
  ["M5", 10.866, 36.312], ["M5", 10.866, 39.012], ["M5", 10.866, 41.712], ["M5", 10.866, 44.412],
  ["M5", 10.866, 47.112], ["M5", 10.866, 49.812], ["M5", 10.866, 52.512], ["M5", 10.866, 55.212],
  ["M5", 13.746, 1.212], ["M5", 13.746, 3.912], ["M5", 13.746, 6.612], ["M5", 13.746, 9.312],
  ["M5", 13.746, 12.012], ["M5", 13.746, 14.712], ["M5", 13.746, 17.412], ["M5", 13.746, 20.112],
  ["M5", 13.746, 22.812], ["M5", 13.746, 25.512], ["M5", 13.746, 28.212], ["M5", 13.746, 30.912],
  ["M5", 13.746, 33.612], ["M5", 13.746, 36.312], ["M5", 13.746, 39.012], ["M5", 13.746, 41.712],
  ["M5", 13.746, 44.412], ["M5", 13.746, 47.112], ["M5", 13.746, 49.812], ["M5", 13.746, 52.512],
  ["M5", 13.746, 55.212], ["M5", 16.626, 1.212], ["M5", 16.626, 3.912], ["M5", 16.626, 6.612],
  ["M5", 16.626, 9.312], ["M5", 16.626, 12.012], ["M5", 16.626, 14.712], ["M5", 16.626, 17.412],
  ["M5", 16.626, 20.112], ["M5", 16.626, 22.812], ["M5", 16.626, 25.512], ["M5", 16.626, 28.212],
  ["M5", 16.626, 30.912], ["M5", 16.626, 33.612], ["M5", 16.626, 36.312], ["M5", 16.626, 39.012],
  ["M5", 16.626, 41.712], ["M5", 16.626, 44.412], ["M5", 16.626, 47.112], ["M5", 16.626, 49.812],
  ["M5", 16.626, 52.512], ["M5", 16.626, 55.212], ["M5", 19.506, 1.212], ["M5", 19.506, 3.912],
  ["M5", 19.506, 6.612], ["M5", 19.506, 9.312], ["M5", 19.506, 12.012], ["M5", 19.506, 14.712],
  ["M5", 19.506, 17.412], ["M5", 19.506, 20.112], ["M5", 19.506, 22.812], ["M5", 19.506, 25.512],
  ["M5", 19.506, 28.212], ["M5", 19.506, 30.912], ["M5", 19.506, 33.612], ["M5", 19.506, 36.312],
  ["M5", 19.506, 39.012], ["M5", 19.506, 41.712], ["M5", 19.506, 44.412], ["M5", 19.506, 47.112],
  ["M5", 19.506, 49.812], ["M5", 19.506, 52.512], ["M5", 19.506, 55.212], ["M5", 22.386, 1.212],
  ["M5", 22.386, 3.912], ["M5", 22.386, 6.612], ["M5", 22.386, 9.312], ["M5", 22.386, 12.012],
  ["M5", 22.386, 14.712], ["M5", 22.386, 17.412], ["M5", 22.386, 20.112], ["M5", 22.386, 22.812],
  ["M5", 22.386, 25.512], ["M5", 22.386, 28.212], ["M5", 22.386, 30.912], ["M5", 22.386, 33.612],
  ["M5", 22.386, 36.312], ["M5", 22.386, 39.012], ["M5", 22.386, 41.712], ["M5", 22.386, 44.412],
  ["M5", 22.386, 47.112], ["M5", 22.386, 49.812], ["M5", 22.386, 52.512], ["M5", 22.386, 55.212],
  ["M5", 25.266, 1.212], ["M5", 25.266, 3.912], ["M5", 25.266, 6.612], ["M5", 25.266, 9.312],
  ["M5", 25.266, 12.012], ["M5", 25.266, 14.712], ["M5", 25.266, 17.412], ["M5", 25.266, 20.112],
  ["M5", 25.266, 22.812], ["M5", 25.266, 25.512], ["M5", 25.266, 28.212], ["M5", 25.266, 30.912],
  ["M5", 25.266, 33.612], ["M5", 25.266, 36.312], ["M5", 25.266, 39.012], ["M5", 25.266, 41.712],
  ["M5", 25.266, 44.412], ["M5", 25.266, 47.112], ["M5", 25.266, 49.812], ["M5", 25.266, 52.512],
  ["M5", 25.266, 55.212], ["M5", 28.146, 1.212], ["M5", 28.146, 3.912], ["M5", 28.146, 6.612],
  ["M5", 28.146, 9.312], ["M5", 28.146, 12.012], ["M5", 28.146, 14.712], ["M5", 28.146, 17.412],
  ["M5", 28.146, 20.112], ["M5", 28.146, 22.812], ["M5", 28.146, 25.512], ["M5", 28.146, 28.212],
  ["M5", 28.146, 30.912], ["M5", 28.146, 33.612], ["M5", 28.146, 36.312], ["M5", 28.146, 39.012],
  ["M5", 28.146, 41.712], ["M5", 28.146, 44.412], ["M5", 28.146, 47.112], ["M5", 28.146, 49.812],
  ["M5", 28.146, 52.512], ["M5", 28.146, 55.212], ["M5", 31.026, 1.212], ["M5", 31.026, 3.912],
  ["M5", 31.026, 6.612], ["M5", 31.026, 9.312], ["M5", 31.026, 12.012], ["M5", 31.026, 14.712],
  ["M5", 31.026, 17.412], ["M5", 31.026, 20.112], ["M5", 31.026, 22.812], ["M5", 31.026, 25.512],
  ["M5", 31.026, 28.212], ["M5", 31.026, 30.912], ["M5", 31.026, 33.612], ["M5", 31.026, 36.312],
  ["M5", 31.026, 39.012], ["M5", 31.026, 41.712], ["M5", 31.026, 44.412], ["M5", 31.026, 47.112],
  ["M5", 31.026, 49.812], ["M5", 31.026, 52.512], ["M5", 31.026, 55.212], ["M5", 33.906, 1.212],
  ["M5", 33.906, 3.912], ["M5", 33.906, 6.612], ["M5", 33.906, 9.312], ["M5", 33.906, 12.012],
  ["M5", 33.906, 14.712], ["M5", 33.906, 17.412], ["M5", 33.906, 20.112], ["M5", 33.906, 22.812],
  ["M5", 33.906, 25.512], ["M5", 33.906, 28.212], ["M5", 33.906, 30.912], ["M5", 33.906, 33.612],
  ["M5", 33.906, 36.312], ["M5", 33.906, 39.012], ["M5", 33.906, 41.712], ["M5", 33.906, 44.412],
  ["M5", 33.906, 47.112], ["M5", 33.906, 49.812], ["M5", 33.906, 52.512], ["M5", 33.906, 55.212],
  ["M5", 36.786, 1.212], ["M5", 36.786, 3.912], ["M5", 36.786, 6.612], ["M5", 36.786, 9.312],
  ["M5", 36.786, 12.012], ["M5", 36.786, 14.712], ["M5", 36.786, 17.412], ["M5", 36.786, 20.112],
  ["M5", 36.786, 22.812], ["M5", 36.786, 25.512], ["M5", 36.786, 28.212], ["M5", 36.786, 30.912],
  ["M5", 36.786, 33.612], ["M5", 36.786, 36.312], ["M5", 36.786, 39.012], ["M5", 36.786, 41.712],
  ["M5", 36.786, 44.412], ["M5", 36.786, 47.112], ["M5", 36.786, 49.812], ["M5", 36.786, 52.512],
  ["M5", 36.786, 55.212], ["M5", 39.666, 1.212], ["M5", 39.666, 3.912], ["M5", 39.666, 6.612],
  ["M5", 39.666, 9.312], ["M5", 39.666, 12.012], ["M5", 39.666, 14.712], ["M5", 39.666, 17.412],
  ["M5", 39.666, 20.112], ["M5", 39.666, 22.812], ["M5", 39.666, 25.512], ["M5", 39.666, 28.212],
  ["M5", 39.666, 30.912], ["M5", 39.666, 33.612], ["M5", 39.666, 36.312], ["M5", 39.666, 39.012],
  ["M5", 39.666, 41.712], ["M5", 39.666, 44.412], ["M5", 39.666, 47.112], ["M5", 39.666, 49.812],
  ["M5", 39.666, 52.512], ["M5", 39.666, 55.212], ["M5", 42.546, 1.212], ["M5", 42.546, 3.912],
  ["M5", 42.546, 6.612], ["M5", 42.546, 9.312], ["M5", 42.546, 12.012], ["M5", 42.546, 14.712],
  ["M5", 42.546, 17.412], ["M5", 42.546, 20.112], ["M5", 42.546, 22.812], ["M5", 42.546, 25.512],
  ["M5", 42.546, 28.212], ["M5", 42.546, 30.912], ["M5", 42.546, 33.612], ["M5", 42.546, 36.312],
  ["M5", 42.546, 39.012], ["M5", 42.546, 41.712], ["M5", 42.546, 44.412], ["M5", 42.546, 47.112],
  ["M5", 42.546, 49.812], ["M5", 42.546, 52.512], ["M5", 42.546, 55.212], ["M5", 45.426, 1.212],
  ["M5", 45.426, 3.912], ["M5", 45.426, 6.612], ["M5", 45.426, 9.312], ["M5", 45.426, 12.012],
  ["M5", 45.426, 14.712], ["M5", 45.426, 17.412], ["M5", 45.426, 20.112], ["M5", 45.426, 22.812],
  ["M5", 45.426, 25.512], ["M5", 45.426, 28.212], ["M5", 45.426, 30.912], ["M5", 45.426, 33.612],
  ["M5", 45.426, 36.312], ["M5", 45.426, 39.012], ["M5", 45.426, 41.712], ["M5", 45.426, 44.412],
  ["M5", 45.426, 47.112], ["M5", 45.426, 49.812], ["M5", 45.426, 52.512], ["M5", 45.426, 55.212],
  ["M5", 48.306, 1.212], ["M5", 48.306, 3.912], ["M5", 48.306, 6.612], ["M5", 48.306, 9.312],
  ["M5", 48.306, 12.012], ["M5", 48.306, 14.712], ["M5", 48.306, 17.412], ["M5", 48.306, 20.112],
  ["M5", 48.306, 22.812], ["M5", 48.306, 25.512], ["M5", 48.306, 28.212], ["M5", 48.306, 30.912],
  ["M5", 48.306, 33.612], ["M5", 48.306, 36.312], ["M5", 48.306, 39.012], ["M5", 48.306, 41.712],
  ["M5", 48.306, 44.412], ["M5", 48.306, 47.112], ["M5", 48.306, 49.812], ["M5", 48.306, 52.512],
  ["M5", 48.306, 55.212], ["M5", 51.186, 1.212], ["M5", 51.186, 3.912], ["M5", 51.186, 6.612],
  ["M5", 51.186, 9.312], ["M5", 51.186, 12.012], ["M5", 51.186, 14.712], ["M5", 51.186, 17.412],
  ["M5", 51.186, 20.112], ["M5", 51.186, 22.812], ["M5", 51.186, 25.512], ["M5", 51.186, 28.212],
  ["M5", 51.186, 30.912], ["M5", 51.186, 33.612], ["M5", 51.186, 36.312], ["M5", 51.186, 39.012],
  ["M5", 51.186, 41.712], ["M5", 51.186, 44.412], ["M5", 51.186, 47.112], ["M5", 51.186, 49.812],
  ["M5", 51.186, 52.512], ["M5", 51.186, 55.212], ["M5", 54.066, 1.212], ["M5", 54.066, 3.912],
  ["M5", 54.066, 6.612], ["M5", 54.066, 9.312], ["M5", 54.066, 12.012], ["M5", 54.066, 14.712],
  ["M5", 54.066, 17.412], ["M5", 54.066, 20.112], ["M5", 54.066, 22.812], ["M5", 54.066, 25.512],
  ["M5", 54.066, 28.212], ["M5", 54.066, 30.912], ["M5", 54.066, 33.612], ["M5", 54.066, 36.312],
  ["M5", 54.066, 39.012], ["M5", 54.066, 41.712], ["M5", 54.066, 44.412], ["M5", 54.066, 47.112],
  ["M5", 54.066, 49.812], ["M5", 54.066, 52.512], ["M5", 54.066, 55.212], ["M5", 56.946, 1.212],
  ["M5", 56.946, 3.912], ["M5", 56.946, 6.612], ["M5", 56.946, 9.312], ["M5", 56.946, 12.012],
  ["M5", 56.946, 14.712], ["M5", 56.946, 17.412], ["M5", 56.946, 20.112], ["M5", 56.946, 22.812],
  ["M5", 56.946, 25.512], ["M5", 56.946, 28.212], ["M5", 56.946, 30.912], ["M5", 56.946, 33.612],
  ["M5", 56.946, 36.312], ["M5", 56.946, 39.012], ["M5", 56.946, 41.712], ["M5", 56.946, 44.412],
  ["M5", 56.946, 47.112], ["M5", 56.946, 49.812], ["M5", 56.946, 52.512], ["M5", 56.946, 55.212],
  ["M5", 59.826, 1.212], ["M5", 59.826, 3.912], ["M5", 59.826, 6.612], ["M5", 59.826, 9.312],
  ["M5", 59.826, 12.012], ["M5", 59.826, 14.712], ["M5", 59.826, 17.412], ["M5", 59.826, 20.112],
  ["M5", 59.826, 22.812], ["M5", 59.826, 25.512], ["M5", 59.826, 28.212], ["M5", 59.826, 30.912],
  ["M5", 59.826, 33.612], ["M5", 59.826, 36.312], ["M5", 59.826, 39.012], ["M5", 59.826, 41.712],
  ["M5", 59.826, 44.412], ["M5", 59.826, 47.112], ["M5", 59.826, 49.812], ["M5", 59.826, 52.512],
  ["M5", 59.826, 55.212], ["M5", 62.706, 1.212], ["M5", 62.706, 3.912], ["M5", 62.706, 6.612],
  ["M5", 62.706, 9.312], ["M5", 62.706, 12.012], ["M5", 62.706, 14.712], ["M5", 62.706, 17.412],
  ["M5", 62.706, 20.112], ["M5", 62.706, 22.812], ["M5", 62.706, 25.512], ["M5", 62.706, 28.212],
  ["M5", 62.706, 30.912], ["M5", 62.706, 33.612], ["M5", 62.706, 36.312], ["M5", 62.706, 39.012],
  ["M5", 62.706, 41.712], ["M5", 62.706, 44.412], ["M5", 62.706, 47.112], ["M5", 62.706, 49.812],
  ["M5", 62.706, 52.512], ["M5", 62.706, 55.212], ["M5", 65.586, 1.212], ["M5", 65.586, 3.912],
  ["M5", 65.586, 6.612], ["M5", 65.586, 9.312], ["M5", 65.586, 12.012], ["M5", 65.586, 14.712],
  ["M5", 65.586, 17.412], ["M5", 65.586, 20.112], ["M5", 65.586, 22.812], ["M5", 65.586, 25.512],
  ["M5", 65.586, 28.212], ["M5", 65.586, 30.912], ["M5", 65.586, 33.612], ["M5", 65.586, 36.312],
  ["M5", 65.586, 39.012], ["M5", 65.586, 41.712], ["M5", 65.586, 44.412], ["M5", 65.586, 47.112],
  ["M5", 65.586, 49.812], ["M5", 65.586, 52.512], ["M5", 65.586, 55.212], ["M5", 68.466, 1.212],
  ["M5", 68.466, 3.912], ["M5", 68.466, 6.612], ["M5", 68.466, 9.312], ["M5", 68.466, 12.012],
  ["M5", 68.466, 14.712], ["M5", 68.466, 17.412], ["M5", 68.466, 20.112], ["M5", 68.466, 22.812],
  ["M5", 68.466, 25.512], ["M5", 68.466, 28.212], ["M5", 68.466, 30.912], ["M5", 68.466, 33.612],
  ["M5", 68.466, 36.312], ["M5", 68.466, 39.012], ["M5", 68.466, 41.712], ["M5", 68.466, 44.412],
  ["M5", 68.466, 47.112], ["M5", 68.466, 49.812], ["M5", 68.466, 52.512], ["M5", 68.466, 55.212],
  ["M5", 71.346, 1.212], ["M5", 71.346, 3.912], ["M5", 71.346, 6.612], ["M5", 71.346, 9.312],
  ["M5", 71.346, 12.012], ["M5", 71.346, 14.712], ["M5", 71.346, 17.412], ["M5", 71.346, 20.112],
  ["M5", 71.346, 22.812], ["M5", 71.346, 25.512], ["M5", 71.346, 28.212], ["M5", 71.346, 30.912],
  ["M5", 71.346, 33.612], ["M5", 71.346, 36.312], ["M5", 71.346, 39.012], ["M5", 71.346, 41.712],
  ["M5", 71.346, 44.412], ["M5", 71.346, 47.112], ["M5", 71.346, 49.812], ["M5", 71.346, 52.512],
  ["M5", 71.346, 55.212], ["M5", 74.226, 1.212], ["M5", 74.226, 3.912], ["M5", 74.226, 6.612],
  ["M5", 74.226, 9.312], ["M5", 74.226, 12.012], ["M5", 74.226, 14.712], ["M5", 74.226, 17.412],
  ["M5", 74.226, 20.112], ["M5", 74.226, 22.812], ["M5", 74.226, 25.512], ["M5", 74.226, 28.212],
  ["M5", 74.226, 30.912], ["M5", 74.226, 33.612], ["M5", 74.226, 36.312], ["M5", 74.226, 39.012],
  ["M5", 74.226, 41.712], ["M5", 74.226, 44.412], ["M5", 74.226, 47.112], ["M5", 74.226, 49.812],
  ["M5", 74.226, 52.512], ["M5", 74.226, 55.212], ["M5", 77.106, 1.212], ["M5", 77.106, 3.912],
  ["M5", 77.106, 6.612], ["M5", 77.106, 9.312], ["M5", 77.106, 12.012], ["M5", 77.106, 14.712],
  ["M5", 77.106, 17.412], ["M5", 77.106, 20.112], ["M5", 77.106, 22.812], ["M5", 77.106, 25.512],
  ["M5", 77.106, 28.212], ["M5", 77.106, 30.912], ["M5", 77.106, 33.612], ["M5", 77.106, 36.312],
  ["M5", 77.106, 39.012], ["M5", 77.106, 41.712], ["M5", 77.106, 44.412], ["M5", 77.106, 47.112],
  ["M5", 77.106, 49.812], ["M5", 77.106, 52.512], ["M5", 77.106, 55.212], ["M5", 79.986, 1.212],
  ["M5", 79.986, 3.912], ["M5", 79.986, 6.612], ["M5", 79.986, 9.312], ["M5", 79.986, 12.012],
  ["M5", 79.986, 14.712], ["M5", 79.986, 17.412], ["M5", 79.986, 20.112], ["M5", 79.986, 22.812],
  ["M5", 79.986, 25.512], ["M5", 79.986, 28.212], ["M5", 79.986, 30.912], ["M5", 79.986, 33.612],
  ["M5", 79.986, 36.312], ["M5", 79.986, 39.012], ["M5", 79.986, 41.712], ["M5", 79.986, 44.412],
  ["M5", 79.986, 47.112], ["M5", 79.986, 49.812], ["M5", 79.986, 52.512], ["M5", 79.986, 55.212],
  ["M5", 82.866, 1.212], ["M5", 82.866, 3.912], ["M5", 82.866, 6.612], ["M5", 82.866, 9.312],
  ["M5", 82.866, 12.012], ["M5", 82.866, 14.712], ["M5", 82.866, 17.412], ["M5", 82.866, 20.112],
  ["M5", 82.866, 22.812], ["M5", 82.866, 25.512], ["M5", 82.866, 28.212], ["M5", 82.866, 30.912],
  ["M5", 82.866, 33.612], ["M5", 82.866, 36.312], ["M5", 82.866, 39.012], ["M5", 82.866, 41.712],
  ["M5", 82.866, 44.412], ["M5", 82.866, 47.112], ["M5", 82.866, 49.812], ["M5", 82.866, 52.512],
  ["M5", 82.866, 55.212], ["M5", 85.746, 1.212], ["M5", 85.746, 3.912], ["M5", 85.746, 6.612],
  ["M5", 85.746, 9.312], ["M5", 85.746, 12.012], ["M5", 85.746, 14.712], ["M5", 85.746, 17.412],
  ["M5", 85.746, 20.112], ["M5", 85.746, 22.812], ["M5", 85.746, 25.512], ["M5", 85.746, 28.212],
  ["M5", 85.746, 30.912], ["M5", 85.746, 33.612], ["M5", 85.746, 36.312], ["M5", 85.746, 39.012],
  ["M5", 85.746, 41.712], ["M5", 85.746, 44.412], ["M5", 85.746, 47.112], ["M5", 85.746, 49.812],
  ["M5", 85.746, 52.512], ["M5", 85.746, 55.212], ["M5", 88.626, 1.212], ["M5", 88.626, 3.912],
  ["M5", 88.626, 6.612], ["M5", 88.626, 9.312], ["M5", 88.626, 12.012], ["M5", 88.626, 14.712],
  ["M5", 88.626, 17.412], ["M5", 88.626, 20.112], ["M5", 88.626, 22.812], ["M5", 88.626, 25.512],
  ["M5", 88.626, 28.212], ["M5", 88.626, 30.912], ["M5", 88.626, 33.612], ["M5", 88.626, 36.312],
  ["M5", 88.626, 39.012], ["M5", 88.626, 41.712], ["M5", 88.626, 44.412], ["M5", 88.626, 47.112],
  ["M5", 88.626, 49.812], ["M5", 88.626, 52.512], ["M5", 88.626, 55.212], ["M5", 91.506, 1.212],
  ["M5", 91.506, 3.912], ["M5", 91.506, 6.612], ["M5", 91.506, 9.312], ["M5", 91.506, 12.012],
  ["M5", 91.506, 14.712], ["M5", 91.506, 17.412], ["M5", 91.506, 20.112], ["M5", 91.506, 22.812],
  ["M5", 91.506, 25.512], ["M5", 91.506, 28.212], ["M5", 91.506, 30.912], ["M5", 91.506, 33.612],
  ["M5", 91.506, 36.312], ["M5", 91.506, 39.012], ["M5", 91.506, 41.712], ["M5", 91.506, 44.412],
  ["M5", 91.506, 47.112], ["M5", 91.506, 49.812], ["M5", 91.506, 52.512], ["M5", 91.506, 55.212],
  ["M5", 94.386, 1.212], ["M5", 94.386, 3.912], ["M5", 94.386, 6.612], ["M5", 94.386, 9.312],
  ["M5", 94.386, 12.012], ["M5", 94.386, 14.712], ["M5", 94.386, 17.412], ["M5", 94.386, 20.112],
  ["M5", 94.386, 22.812], ["M5", 94.386, 25.512], ["M5", 94.386, 28.212], ["M5", 94.386, 30.912],
  ["M5", 94.386, 33.612], ["M5", 94.386, 36.312], ["M5", 94.386, 39.012], ["M5", 94.386, 41.712],
  ["M5", 94.386, 44.412], ["M5", 94.386, 47.112], ["M5", 94.386, 49.812], ["M5", 94.386, 52.512],
  ["M5", 94.386, 55.212], ["M5", 97.266, 1.212], ["M5", 97.266, 3.912], ["M5", 97.266, 6.612],
  ["M5", 97.266, 9.312], ["M5", 97.266, 12.012], ["M5", 97.266, 14.712], ["M5", 97.266, 17.412],
  ["M5", 97.266, 20.112], ["M5", 97.266, 22.812], ["M5", 97.266, 25.512], ["M5", 97.266, 28.212],
  ["M5", 97.266, 30.912], ["M5", 97.266, 33.612], ["M5", 97.266, 36.312], ["M5", 97.266, 39.012],
  ["M5", 97.266, 41.712], ["M5", 97.266, 44.412], ["M5", 97.266, 47.112], ["M5", 97.266, 49.812],
  ["M5", 97.266, 52.512], ["M5", 97.266, 55.212], ["M5", 100.146, 1.212], ["M5", 100.146, 3.912],
  ["M5", 100.146, 6.612], ["M5", 100.146, 9.312], ["M5", 100.146, 12.012], ["M5", 100.146, 14.712],
  ["M5", 100.146, 17.412], ["M5", 100.146, 20.112], ["M5", 100.146, 22.812], ["M5", 100.146, 25.512],
  ["M5", 100.146, 28.212], ["M5", 100.146, 30.912], ["M5", 100.146, 33.612], ["M5", 100.146, 36.312],
  ["M5", 100.146, 39.012], ["M5", 100.146, 41.712], ["M5", 100.146, 44.412], ["M5", 100.146, 47.112],
  ["M5", 100.146, 49.812], ["M5", 100.146, 52.512], ["M5", 100.146, 55.212], ["M5", 103.026, 1.212],
  ["M5", 103.026, 3.912], ["M5", 103.026, 6.612], ["M5", 103.026, 9.312], ["M5", 103.026, 12.012],
  ["M5", 103.026, 14.712], ["M5", 103.026, 17.412], ["M5", 103.026, 20.112], ["M5", 103.026, 22.812],
  ["M5", 103.026, 25.512], ["M5", 103.026, 28.212], ["M5", 103.026, 30.912], ["M5", 103.026, 33.612],
  ["M5", 103.026, 36.312], ["M5", 103.026, 39.012], ["M5", 103.026, 41.712], ["M5", 103.026, 44.412],
  ["M5", 103.026, 47.112], ["M5", 103.026, 49.812], ["M5", 103.026, 52.512], ["M5", 103.026, 55.212],
  ["M5", 105.906, 1.212], ["M5", 105.906, 3.912], ["M5", 105.906, 6.612], ["M5", 105.906, 9.312],
  ["M5", 105.906, 12.012], ["M5", 105.906, 14.712], ["M5", 105.906, 17.412], ["M5", 105.906, 20.112],
  ["M5", 105.906, 22.812], ["M5", 105.906, 25.512], ["M5", 105.906, 28.212], ["M5", 105.906, 30.912],
  ["M5", 105.906, 33.612], ["M5", 105.906, 36.312], ["M5", 105.906, 39.012], ["M5", 105.906, 41.712],
  ["M5", 105.906, 44.412], ["M5", 105.906, 47.112], ["M5", 105.906, 49.812], ["M5", 105.906, 52.512],
  ["M5", 105.906, 55.212], ["M5", 108.786, 1.212], ["M5", 108.786, 3.912], ["M5", 108.786, 6.612],
  ["M5", 108.786, 9.312], ["M5", 108.786, 12.012], ["M5", 108.786, 14.712], ["M5", 108.786, 17.412],
  ["M5", 108.786, 20.112], ["M5", 108.786, 22.812], ["M5", 108.786, 25.512], ["M5", 108.786, 28.212],
  ["M5", 108.786, 30.912], ["M5", 108.786, 33.612], ["M5", 108.786, 36.312], ["M5", 108.786, 39.012],
  ["M5", 108.786, 41.712], ["M5", 108.786, 44.412], ["M5", 108.786, 47.112], ["M5", 108.786, 49.812],
  ["M5", 108.786, 52.512], ["M5", 108.786, 55.212], ["M5", 111.666, 1.212], ["M5", 111.666, 3.912],
  ["M5", 111.666, 6.612], ["M5", 111.666, 9.312], ["M5", 111.666, 12.012], ["M5", 111.666, 14.712],
  ["M5", 111.666, 17.412], ["M5", 111.666, 20.112], ["M5", 111.666, 22.812], ["M5", 111.666, 25.512],
  ["M5", 111.666, 28.212], ["M5", 111.666, 30.912], ["M5", 111.666, 33.612], ["M5", 111.666, 36.312],
  ["M5", 111.666, 39.012], ["M5", 111.666, 41.712], ["M5", 111.666, 44.412], ["M5", 111.666, 47.112],
  ["M5", 111.666, 49.812], ["M5", 111.666, 52.512], ["M5", 111.666, 55.212], ["M5", 114.546, 1.212],
  ["M5", 114.546, 3.912], ["M5", 114.546, 6.612], ["M5", 114.546, 9.312], ["M5", 114.546, 12.012],
  ["M5", 114.546, 14.712], ["M5", 114.546, 17.412], ["M5", 114.546, 20.112], ["M5", 114.546, 22.812],
  ["M5", 114.546, 25.512], ["M5", 114.546, 28.212], ["M5", 114.546, 30.912], ["M5", 114.546, 33.612],
  ["M5", 114.546, 36.312], ["M5", 114.546, 39.012], ["M5", 114.546, 41.712], ["M5", 114.546, 44.412],
  ["M5", 114.546, 47.112], ["M5", 114.546, 49.812], ["M5", 114.546, 52.512], ["M5", 114.546, 55.212],
]
