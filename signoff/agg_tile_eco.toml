include = "signoff/agg_tile_eco.limits.toml"
# the base's RTL and bench with the revision's flow settings and constraints
design = "designs/agg_tile_eco.json"

# the revision's layout; its logic is the base's netlist, repaired on the routed tile
[files]
synth = "build/agg_tile/1_synth.v"
def = "build/agg_tile_eco/final.def"
gds = "build/agg_tile_eco/final.gds"

# the flow's deck reports no gap under 18 nm on M1 to M3 that ends at an edge under 36 nm (its S.1 leaves such
# gaps out, and its S.2 those that touch a longer edge); this own rule reports them
[decks]
own = ["rules/short_edge_space.drc"]

[[mode]]
name = "func"
sdc = ["constraints/eco/agg_tile_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco/agg_tile_eco_shift.sdc"]

# The revision starts from the base's routed tile. Its clock tree, logic and outline stay, while the result pins
# move to the south edge.
[frozen]
start = "build/agg_tile/final.def"
keep = ["clock_tree", "logic", "outline"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# the lane abstract with its obstructions on M3 to M5 clipped to the outline, as the tile was built with it
[[macro]]
name = "agg_lane"
lef = "build/agg_lane/views/agg_lane.lef"
gds = "build/agg_lane/final.gds"
lib = { slow = "build/agg_lane/views/agg_lane_slow.lib", fast = "build/agg_lane/views/agg_lane_fast.lib", typical = "build/agg_lane/views/agg_lane_typical.lib" }

# Bumps over the M9 straps, 43.2 um apart for each net (VDD counted from the south-west corner, VSS from the
# north-east one), each fed at three points along its strap under a 16 um pad, none over the keep-out
# (flow/agg_tile/ir_drop.tcl writes them)
[power]
sources.VDD = [
    ["M9", 19.600, 7.800], ["M9", 19.600, 13.800], ["M9", 19.600, 19.800], ["M9", 62.800, 7.800],
    ["M9", 62.800, 13.800], ["M9", 62.800, 19.800], ["M9", 106.000, 7.800], ["M9", 106.000, 13.800],
    ["M9", 106.000, 19.800], ["M9", 149.200, 7.800], ["M9", 149.200, 13.800], ["M9", 149.200, 19.800],
    ["M9", 192.400, 7.800], ["M9", 192.400, 13.800], ["M9", 192.400, 19.800], ["M9", 235.600, 7.800],
    ["M9", 235.600, 13.800], ["M9", 235.600, 19.800], ["M9", 278.800, 7.800], ["M9", 278.800, 13.800],
    ["M9", 278.800, 19.800], ["M9", 322.000, 7.800], ["M9", 322.000, 13.800], ["M9", 322.000, 19.800],
    ["M9", 365.200, 7.800], ["M9", 365.200, 13.800], ["M9", 365.200, 19.800], ["M9", 19.600, 47.200],
    ["M9", 19.600, 53.200], ["M9", 19.600, 59.200], ["M9", 62.800, 47.200], ["M9", 62.800, 53.200],
    ["M9", 62.800, 59.200], ["M9", 106.000, 47.200], ["M9", 106.000, 53.200], ["M9", 106.000, 59.200],
    ["M9", 149.200, 47.200], ["M9", 149.200, 53.200], ["M9", 149.200, 59.200], ["M9", 192.400, 47.200],
    ["M9", 192.400, 53.200], ["M9", 192.400, 59.200], ["M9", 235.600, 47.200], ["M9", 235.600, 53.200],
    ["M9", 235.600, 59.200], ["M9", 278.800, 47.200], ["M9", 278.800, 53.200], ["M9", 278.800, 59.200],
    ["M9", 322.000, 47.200], ["M9", 322.000, 53.200], ["M9", 322.000, 59.200], ["M9", 365.200, 47.200],
    ["M9", 365.200, 53.200], ["M9", 365.200, 59.200], ["M9", 19.600, 90.400], ["M9", 19.600, 96.400],
    ["M9", 19.600, 102.400], ["M9", 62.800, 90.400], ["M9", 62.800, 96.400], ["M9", 62.800, 102.400],
    ["M9", 106.000, 90.400], ["M9", 106.000, 96.400], ["M9", 106.000, 102.400], ["M9", 149.200, 90.400],
    ["M9", 149.200, 96.400], ["M9", 149.200, 102.400], ["M9", 192.400, 90.400], ["M9", 192.400, 96.400],
    ["M9", 192.400, 102.400], ["M9", 235.600, 90.400], ["M9", 235.600, 96.400], ["M9", 235.600, 102.400],
    ["M9", 278.800, 90.400], ["M9", 278.800, 96.400], ["M9", 278.800, 102.400], ["M9", 322.000, 90.400],
    ["M9", 322.000, 96.400], ["M9", 322.000, 102.400], ["M9", 365.200, 90.400], ["M9", 365.200, 96.400],
    ["M9", 365.200, 102.400], ["M9", 19.600, 133.600], ["M9", 19.600, 139.600], ["M9", 19.600, 145.600],
    ["M9", 62.800, 133.600], ["M9", 62.800, 139.600], ["M9", 62.800, 145.600], ["M9", 106.000, 133.600],
    ["M9", 106.000, 139.600], ["M9", 106.000, 145.600], ["M9", 149.200, 133.600], ["M9", 149.200, 139.600],
    ["M9", 149.200, 145.600], ["M9", 192.400, 133.600], ["M9", 192.400, 139.600], ["M9", 192.400, 145.600],
    ["M9", 235.600, 133.600], ["M9", 235.600, 139.600], ["M9", 235.600, 145.600], ["M9", 278.800, 133.600],
    ["M9", 278.800, 139.600], ["M9", 278.800, 145.600], ["M9", 322.000, 133.600], ["M9", 322.000, 139.600],
    ["M9", 322.000, 145.600], ["M9", 365.200, 133.600], ["M9", 365.200, 139.600], ["M9", 365.200, 145.600],
    ["M9", 19.600, 176.800], ["M9", 19.600, 182.800], ["M9", 19.600, 188.800], ["M9", 62.800, 176.800],
    ["M9", 62.800, 182.800], ["M9", 62.800, 188.800], ["M9", 106.000, 176.800], ["M9", 106.000, 182.800],
    ["M9", 106.000, 188.800], ["M9", 149.200, 176.800], ["M9", 149.200, 182.800], ["M9", 149.200, 188.800],
    ["M9", 192.400, 176.800], ["M9", 192.400, 182.800], ["M9", 192.400, 188.800], ["M9", 235.600, 176.800],
    ["M9", 235.600, 182.800], ["M9", 235.600, 188.800], ["M9", 278.800, 176.800], ["M9", 278.800, 182.800],
    ["M9", 278.800, 188.800], ["M9", 322.000, 176.800], ["M9", 322.000, 182.800], ["M9", 322.000, 188.800],
    ["M9", 365.200, 176.800], ["M9", 365.200, 182.800], ["M9", 365.200, 188.800], ["M9", 73.600, 220.000],
    ["M9", 73.600, 226.000], ["M9", 73.600, 232.000], ["M9", 116.800, 220.000], ["M9", 116.800, 226.000],
    ["M9", 116.800, 232.000], ["M9", 160.000, 220.000], ["M9", 160.000, 226.000], ["M9", 160.000, 232.000],
    ["M9", 203.200, 220.000], ["M9", 203.200, 226.000], ["M9", 203.200, 232.000], ["M9", 246.400, 220.000],
    ["M9", 246.400, 226.000], ["M9", 246.400, 232.000], ["M9", 289.600, 220.000], ["M9", 289.600, 226.000],
    ["M9", 289.600, 232.000], ["M9", 332.800, 220.000], ["M9", 332.800, 226.000], ["M9", 332.800, 232.000],
    ["M9", 376.000, 220.000], ["M9", 376.000, 226.000], ["M9", 376.000, 232.000], ["M9", 73.600, 263.200],
    ["M9", 73.600, 269.200], ["M9", 73.600, 275.200], ["M9", 116.800, 263.200], ["M9", 116.800, 269.200],
    ["M9", 116.800, 275.200], ["M9", 160.000, 263.200], ["M9", 160.000, 269.200], ["M9", 160.000, 275.200],
    ["M9", 203.200, 263.200], ["M9", 203.200, 269.200], ["M9", 203.200, 275.200], ["M9", 246.400, 263.200],
    ["M9", 246.400, 269.200], ["M9", 246.400, 275.200], ["M9", 289.600, 263.200], ["M9", 289.600, 269.200],
    ["M9", 289.600, 275.200], ["M9", 332.800, 263.200], ["M9", 332.800, 269.200], ["M9", 332.800, 275.200],
    ["M9", 376.000, 263.200], ["M9", 376.000, 269.200], ["M9", 376.000, 275.200], ["M9", 73.600, 306.400],
    ["M9", 73.600, 312.400], ["M9", 73.600, 318.400], ["M9", 116.800, 306.400], ["M9", 116.800, 312.400],
    ["M9", 116.800, 318.400], ["M9", 160.000, 306.400], ["M9", 160.000, 312.400], ["M9", 160.000, 318.400],
    ["M9", 203.200, 306.400], ["M9", 203.200, 312.400], ["M9", 203.200, 318.400], ["M9", 246.400, 306.400],
    ["M9", 246.400, 312.400], ["M9", 246.400, 318.400], ["M9", 289.600, 306.400], ["M9", 289.600, 312.400],
    ["M9", 289.600, 318.400], ["M9", 332.800, 306.400], ["M9", 332.800, 312.400], ["M9", 332.800, 318.400],
    ["M9", 376.000, 306.400], ["M9", 376.000, 312.400], ["M9", 376.000, 318.400]
]
sources.VSS = [
    ["M9", 393.600, 317.800], ["M9", 393.600, 323.800], ["M9", 393.600, 329.800], ["M9", 350.400, 317.800],
    ["M9", 350.400, 323.800], ["M9", 350.400, 329.800], ["M9", 307.200, 317.800], ["M9", 307.200, 323.800],
    ["M9", 307.200, 329.800], ["M9", 264.000, 317.800], ["M9", 264.000, 323.800], ["M9", 264.000, 329.800],
    ["M9", 220.800, 317.800], ["M9", 220.800, 323.800], ["M9", 220.800, 329.800], ["M9", 177.600, 317.800],
    ["M9", 177.600, 323.800], ["M9", 177.600, 329.800], ["M9", 134.400, 317.800], ["M9", 134.400, 323.800],
    ["M9", 134.400, 329.800], ["M9", 91.200, 317.800], ["M9", 91.200, 323.800], ["M9", 91.200, 329.800],
    ["M9", 393.600, 278.912], ["M9", 393.600, 284.912], ["M9", 393.600, 290.912], ["M9", 350.400, 278.912],
    ["M9", 350.400, 284.912], ["M9", 350.400, 290.912], ["M9", 307.200, 278.912], ["M9", 307.200, 284.912],
    ["M9", 307.200, 290.912], ["M9", 264.000, 278.912], ["M9", 264.000, 284.912], ["M9", 264.000, 290.912],
    ["M9", 220.800, 278.912], ["M9", 220.800, 284.912], ["M9", 220.800, 290.912], ["M9", 177.600, 278.912],
    ["M9", 177.600, 284.912], ["M9", 177.600, 290.912], ["M9", 134.400, 278.912], ["M9", 134.400, 284.912],
    ["M9", 134.400, 290.912], ["M9", 91.200, 278.912], ["M9", 91.200, 284.912], ["M9", 91.200, 290.912],
    ["M9", 393.600, 235.712], ["M9", 393.600, 241.712], ["M9", 393.600, 247.712], ["M9", 350.400, 235.712],
    ["M9", 350.400, 241.712], ["M9", 350.400, 247.712], ["M9", 307.200, 235.712], ["M9", 307.200, 241.712],
    ["M9", 307.200, 247.712], ["M9", 264.000, 235.712], ["M9", 264.000, 241.712], ["M9", 264.000, 247.712],
    ["M9", 220.800, 235.712], ["M9", 220.800, 241.712], ["M9", 220.800, 247.712], ["M9", 177.600, 235.712],
    ["M9", 177.600, 241.712], ["M9", 177.600, 247.712], ["M9", 134.400, 235.712], ["M9", 134.400, 241.712],
    ["M9", 134.400, 247.712], ["M9", 91.200, 235.712], ["M9", 91.200, 241.712], ["M9", 91.200, 247.712],
    ["M9", 393.600, 192.512], ["M9", 393.600, 198.512], ["M9", 393.600, 204.512], ["M9", 350.400, 192.512],
    ["M9", 350.400, 198.512], ["M9", 350.400, 204.512], ["M9", 307.200, 192.512], ["M9", 307.200, 198.512],
    ["M9", 307.200, 204.512], ["M9", 264.000, 192.512], ["M9", 264.000, 198.512], ["M9", 264.000, 204.512],
    ["M9", 220.800, 192.512], ["M9", 220.800, 198.512], ["M9", 220.800, 204.512], ["M9", 177.600, 192.512],
    ["M9", 177.600, 198.512], ["M9", 177.600, 204.512], ["M9", 134.400, 192.512], ["M9", 134.400, 198.512],
    ["M9", 134.400, 204.512], ["M9", 91.200, 192.512], ["M9", 91.200, 198.512], ["M9", 91.200, 204.512],
    ["M9", 48.000, 192.512], ["M9", 48.000, 198.512], ["M9", 48.000, 204.512], ["M9", 4.800, 192.512],
    ["M9", 4.800, 198.512], ["M9", 4.800, 204.512], ["M9", 393.600, 149.312], ["M9", 393.600, 155.312],
    ["M9", 393.600, 161.312], ["M9", 350.400, 149.312], ["M9", 350.400, 155.312], ["M9", 350.400, 161.312],
    ["M9", 307.200, 149.312], ["M9", 307.200, 155.312], ["M9", 307.200, 161.312], ["M9", 264.000, 149.312],
    ["M9", 264.000, 155.312], ["M9", 264.000, 161.312], ["M9", 220.800, 149.312], ["M9", 220.800, 155.312],
    ["M9", 220.800, 161.312], ["M9", 177.600, 149.312], ["M9", 177.600, 155.312], ["M9", 177.600, 161.312],
    ["M9", 134.400, 149.312], ["M9", 134.400, 155.312], ["M9", 134.400, 161.312], ["M9", 91.200, 149.312],
    ["M9", 91.200, 155.312], ["M9", 91.200, 161.312], ["M9", 48.000, 149.312], ["M9", 48.000, 155.312],
    ["M9", 48.000, 161.312], ["M9", 4.800, 149.312], ["M9", 4.800, 155.312], ["M9", 4.800, 161.312],
    ["M9", 393.600, 106.112], ["M9", 393.600, 112.112], ["M9", 393.600, 118.112], ["M9", 350.400, 106.112],
    ["M9", 350.400, 112.112], ["M9", 350.400, 118.112], ["M9", 307.200, 106.112], ["M9", 307.200, 112.112],
    ["M9", 307.200, 118.112], ["M9", 264.000, 106.112], ["M9", 264.000, 112.112], ["M9", 264.000, 118.112],
    ["M9", 220.800, 106.112], ["M9", 220.800, 112.112], ["M9", 220.800, 118.112], ["M9", 177.600, 106.112],
    ["M9", 177.600, 112.112], ["M9", 177.600, 118.112], ["M9", 134.400, 106.112], ["M9", 134.400, 112.112],
    ["M9", 134.400, 118.112], ["M9", 91.200, 106.112], ["M9", 91.200, 112.112], ["M9", 91.200, 118.112],
    ["M9", 48.000, 106.112], ["M9", 48.000, 112.112], ["M9", 48.000, 118.112], ["M9", 4.800, 106.112],
    ["M9", 4.800, 112.112], ["M9", 4.800, 118.112], ["M9", 393.600, 62.912], ["M9", 393.600, 68.912],
    ["M9", 393.600, 74.912], ["M9", 350.400, 62.912], ["M9", 350.400, 68.912], ["M9", 350.400, 74.912],
    ["M9", 307.200, 62.912], ["M9", 307.200, 68.912], ["M9", 307.200, 74.912], ["M9", 264.000, 62.912],
    ["M9", 264.000, 68.912], ["M9", 264.000, 74.912], ["M9", 220.800, 62.912], ["M9", 220.800, 68.912],
    ["M9", 220.800, 74.912], ["M9", 177.600, 62.912], ["M9", 177.600, 68.912], ["M9", 177.600, 74.912],
    ["M9", 134.400, 62.912], ["M9", 134.400, 68.912], ["M9", 134.400, 74.912], ["M9", 91.200, 62.912],
    ["M9", 91.200, 68.912], ["M9", 91.200, 74.912], ["M9", 48.000, 62.912], ["M9", 48.000, 68.912],
    ["M9", 48.000, 74.912], ["M9", 4.800, 62.912], ["M9", 4.800, 68.912], ["M9", 4.800, 74.912],
    ["M9", 393.600, 19.712], ["M9", 393.600, 25.712], ["M9", 393.600, 31.712], ["M9", 350.400, 19.712],
    ["M9", 350.400, 25.712], ["M9", 350.400, 31.712], ["M9", 307.200, 19.712], ["M9", 307.200, 25.712],
    ["M9", 307.200, 31.712], ["M9", 264.000, 19.712], ["M9", 264.000, 25.712], ["M9", 264.000, 31.712],
    ["M9", 220.800, 19.712], ["M9", 220.800, 25.712], ["M9", 220.800, 31.712], ["M9", 177.600, 19.712],
    ["M9", 177.600, 25.712], ["M9", 177.600, 31.712], ["M9", 134.400, 19.712], ["M9", 134.400, 25.712],
    ["M9", 134.400, 31.712], ["M9", 91.200, 19.712], ["M9", 91.200, 25.712], ["M9", 91.200, 31.712],
    ["M9", 48.000, 19.712], ["M9", 48.000, 25.712], ["M9", 48.000, 31.712], ["M9", 4.800, 19.712],
    ["M9", 4.800, 25.712], ["M9", 4.800, 31.712]
]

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

# the replay bound, set by the spine's read scheduler and crossbar (DR-21)
[[goal]]
figure = "bench_replay_records_per_cycle"
min = 3.6

# outputs and inputs that the interface fixes or ignores (doc/interface.rst, control port, memory port, pair and
# spill record formats)
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "every AHB transfer completes with no wait state and an OKAY response"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_awlen"]
reason = "every burst is four beats"

[[allow]]
what = "constant_output"
names = [
    "m_axi_wdata[57]", "m_axi_wdata[58]", "m_axi_wdata[59]", "m_axi_wdata[60]", "m_axi_wdata[61]",
    "m_axi_wdata[62]", "m_axi_wdata[63]", "m_axi_wdata[121]", "m_axi_wdata[122]", "m_axi_wdata[123]",
    "m_axi_wdata[124]", "m_axi_wdata[125]", "m_axi_wdata[126]", "m_axi_wdata[127]", "m_axi_wdata[185]",
    "m_axi_wdata[186]", "m_axi_wdata[187]", "m_axi_wdata[188]", "m_axi_wdata[189]", "m_axi_wdata[190]",
    "m_axi_wdata[191]", "m_axi_wdata[249]", "m_axi_wdata[250]", "m_axi_wdata[251]", "m_axi_wdata[252]",
    "m_axi_wdata[253]", "m_axi_wdata[254]", "m_axi_wdata[255]"
]
reason = "bits 63:57 of every spill record are zero"

[[allow]]
what = "unread_input"
names = [
    "ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]",
    "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]",
    "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]",
    "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]",
    "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hsize", "ahb_htrans[0]"
]
reason = "address bits 7:2 select the register and the others are ignored; every transfer is taken as 32-bit; HTRANS bit 1 tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = [
    "s_axis_tdata[56]", "s_axis_tdata[57]", "s_axis_tdata[58]", "s_axis_tdata[59]", "s_axis_tdata[60]",
    "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]", "s_axis_tdata[120]", "s_axis_tdata[121]",
    "s_axis_tdata[122]", "s_axis_tdata[123]", "s_axis_tdata[124]", "s_axis_tdata[125]",
    "s_axis_tdata[126]", "s_axis_tdata[127]", "s_axis_tdata[184]", "s_axis_tdata[185]",
    "s_axis_tdata[186]", "s_axis_tdata[187]", "s_axis_tdata[188]", "s_axis_tdata[189]",
    "s_axis_tdata[190]", "s_axis_tdata[191]", "s_axis_tdata[248]", "s_axis_tdata[249]",
    "s_axis_tdata[250]", "s_axis_tdata[251]", "s_axis_tdata[252]", "s_axis_tdata[253]",
    "s_axis_tdata[254]", "s_axis_tdata[255]"
]
reason = "bits 63:56 of every pair are reserved and ignored on input"

[[allow]]
what = "unread_input"
names = [
    "m_axi_rdata[57]", "m_axi_rdata[58]", "m_axi_rdata[59]", "m_axi_rdata[60]", "m_axi_rdata[61]",
    "m_axi_rdata[62]", "m_axi_rdata[63]", "m_axi_rdata[121]", "m_axi_rdata[122]", "m_axi_rdata[123]",
    "m_axi_rdata[124]", "m_axi_rdata[125]", "m_axi_rdata[126]", "m_axi_rdata[127]", "m_axi_rdata[185]",
    "m_axi_rdata[186]", "m_axi_rdata[187]", "m_axi_rdata[188]", "m_axi_rdata[189]", "m_axi_rdata[190]",
    "m_axi_rdata[191]", "m_axi_rdata[249]", "m_axi_rdata[250]", "m_axi_rdata[251]", "m_axi_rdata[252]",
    "m_axi_rdata[253]", "m_axi_rdata[254]", "m_axi_rdata[255]"
]
reason = "bits 63:57 of every spill record read back are zero"

[[allow]]
what = "unread_input"
names = [
    "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"
]
reason = "no register has bits 31:28"

[[allow]]
what = "unread_input"
names = [
    "m_axi_bid[7]", "m_axi_rid[7]", "m_axi_rid[0]", "m_axi_rid[1]", "m_axi_rid[2]",
    "m_axi_rid[3]"
]
reason = "the tile drives ID bit 7 as 0, and a lane has one region's reads outstanding at a time, so read data need only the lane bits of the ID"

[[allow]]
what = "unread_input"
names = [
    "m_axi_rdata[40]", "m_axi_rdata[41]", "m_axi_rdata[42]", "m_axi_rdata[43]",
    "m_axi_rdata[44]", "m_axi_rdata[45]", "m_axi_rdata[46]", "m_axi_rdata[47]",
    "m_axi_rdata[48]", "m_axi_rdata[49]", "m_axi_rdata[50]", "m_axi_rdata[51]",
    "m_axi_rdata[52]", "m_axi_rdata[53]", "m_axi_rdata[54]", "m_axi_rdata[55]",
    "m_axi_rdata[104]", "m_axi_rdata[105]", "m_axi_rdata[106]", "m_axi_rdata[107]",
    "m_axi_rdata[108]", "m_axi_rdata[109]", "m_axi_rdata[110]", "m_axi_rdata[111]",
    "m_axi_rdata[112]", "m_axi_rdata[113]", "m_axi_rdata[114]", "m_axi_rdata[115]",
    "m_axi_rdata[116]", "m_axi_rdata[117]", "m_axi_rdata[118]", "m_axi_rdata[119]",
    "m_axi_rdata[168]", "m_axi_rdata[169]", "m_axi_rdata[170]", "m_axi_rdata[171]",
    "m_axi_rdata[172]", "m_axi_rdata[173]", "m_axi_rdata[174]", "m_axi_rdata[175]",
    "m_axi_rdata[176]", "m_axi_rdata[177]", "m_axi_rdata[178]", "m_axi_rdata[179]",
    "m_axi_rdata[180]", "m_axi_rdata[181]", "m_axi_rdata[182]", "m_axi_rdata[183]",
    "m_axi_rdata[232]", "m_axi_rdata[233]", "m_axi_rdata[234]", "m_axi_rdata[235]",
    "m_axi_rdata[236]", "m_axi_rdata[237]", "m_axi_rdata[238]", "m_axi_rdata[239]",
    "m_axi_rdata[240]", "m_axi_rdata[241]", "m_axi_rdata[242]", "m_axi_rdata[243]",
    "m_axi_rdata[244]", "m_axi_rdata[245]", "m_axi_rdata[246]", "m_axi_rdata[247]"
]
reason = "only pairs in the GROUP_BASE block are spilled, so bits 55:40 of every record read back equal GROUP_BASE, which the tile takes in their place"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.start_req", "u_registers.snapshot_req", "u_control.start_ack", "u_control.snapshot_ack"]
reason = "single bits of the four-phase start and snapshot handshakes between hclk and clk, each into a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.start_config", "u_control.snapshot"]
reason = "configuration and snapshot words, held stable by their handshake from before the request until after the acknowledge, each bit into a two-flop synchroniser"

# spine cells added, removed, resized and moved together, at most 2% of its 64,795 cells in the base
[[goal]]
figure = "cells_disturbed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1295
