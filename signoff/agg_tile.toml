include = "signoff/agg_tile.limits.toml"
design = "designs/agg_tile.json"

[files]
synth = "build/agg_tile/1_synth.v"
def = "build/agg_tile/final.def"
gds = "build/agg_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/agg_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agg_tile_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "agg_lane"
lef = "build/agg_lane/views/agg_lane.lef"
gds = "build/agg_lane/final.gds"
lib = { slow = "build/agg_lane/views/agg_lane_slow.lib", fast = "build/agg_lane/views/agg_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the layout flow"

# ports that the specification gives no budget: resets, test ports and clocks, at 40% of their clock at least
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# the specification's bounds on spilling and replaying with every lane overflowed (DR-2), from the bench's spill1 run
[[goal]]
figure = "bench_spill_records_per_cycle"
min = 3.6

[[goal]]
figure = "bench_replay_records_per_cycle"
min = 3.6
