kind = "block"
kit = "asap7"
cells = 32000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
against = "mean"

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
against = "mean"

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
against = "mean"

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
against = "mean"

[[goal]]
figure = "bench_resident_pairs_per_cycle"
min = 4.0

# the replay bound with a memory that returns each read burst whole, in the order of the addresses
[[goal]]
figure = "bench_replay_in_order_records_per_cycle"
min = 3.6

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# outline fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 140000
