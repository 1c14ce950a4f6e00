{
  "top": "agg_lane",
  "files": ["rtl/common/agg_clock_gate.v", "rtl/common/agg_sram_128x64.v", "rtl/lane/*.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "agg_tile_tb",
            "instance": "dut.g_lane[0].u_lane",
            "files": ["rtl/common/agg_sync.v", "rtl/spine/*.v", "rtl/agg_tile.v",
                      "tb/agg_ref_pkg.sv", "tb/ahb_master.sv", "tb/axi_mem_model.sv", "tb/axis_pair_source.sv",
                      "tb/axis_result_sink.sv", "tb/agg_tile_tb.sv"],
            "inc": [], "data": [], "seconds": 40, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=spill1", "+test=spill2", "+test=dups", "+test=groups",
                         "+test=axi_errors", "+test=core_reset", "+test=fabric_reset", "+test=reset_min",
                         "+test=registers", "+test=replay_order", "+test=random +seed=7"]},
  "spec": "doc/spec.rst",
  "model": "tb/agg_ref_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/agg_lane/setup.tcl",
           "sdc": ["constraints/agg_lane_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
