include = "signoff/agg_lane.limits.toml"
design = "designs/agg_lane.json"

[files]
synth = "build/agg_lane/1_synth.v"
def = "build/agg_lane/final.def"
gds = "build/agg_lane/final.gds"

# the flow's deck reports no gap under 18 nm on M1 to M3 that ends at an edge under 36 nm (its S.1 leaves such
# gaps out, and its S.2 those that touch a longer edge); this own rule reports them
[decks]
own = ["rules/short_edge_space.drc"]

[[mode]]
name = "func"
sdc = ["constraints/agg_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agg_lane_shift.sdc"]

# the lane alone at its ports, with the spine's side and a reference model in the bench
[[extra_bench]]
top = "lane_port_tb"
files = ["tests/lane/lane_port_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=levels", "+test=wrap", "+test=random +seed=3", "+test=reset"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the layout flow"

# the lane registers every port, so half a period is left for the spine's wire on each side
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# the specification's spill bound with every lane overflowed (DR-2, DR-21), in steady state: records written with
# the partitions in turn and at random, and pairs accepted at the ingress
[[goal]]
figure = "bench_spill_sustained_records_per_cycle"
min = 3.6

[[goal]]
figure = "bench_spill_random_records_per_cycle"
min = 3.6

[[goal]]
figure = "bench_spill_ingress_pairs_per_cycle"
min = 3.6
