{
  "top": "sinr_tile",
  "files": [
    "rtl/sinr_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/tile_operands.sv",
    "rtl/lane_product.sv",
    "rtl/accumulator.sv",
    "rtl/power_unit.sv",
    "rtl/layer_sums.sv",
    "rtl/tile_results.sv",
    "rtl/sinr_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.678168, "target_ns": 0.678168}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "sinr_tile_tb",
    "files": ["tb/sinr_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=saturation", "+test=random", "+test=reset", "+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/sinr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/sinr_tile/config.mk", "sdc": ["constraints/sinr_tile.flow.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
