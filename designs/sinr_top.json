{
  "top": "sinr_top",
  "files": [
    "rtl/sinr_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/delay_line.sv",
    "rtl/sram_channel.sv",
    "rtl/sram_precoder.sv",
    "rtl/reset_pipeline.sv",
    "rtl/ingest_port.sv",
    "rtl/descriptor_table.sv",
    "rtl/packet_decoder.sv",
    "rtl/ingest_router.sv",
    "rtl/read_sequencer.sv",
    "rtl/read_bus.sv",
    "rtl/feeder.sv",
    "rtl/tile_operands.sv",
    "rtl/lane_product.sv",
    "rtl/accumulator.sv",
    "rtl/power_unit.sv",
    "rtl/layer_sums.sv",
    "rtl/tile_results.sv",
    "rtl/sinr_tile.sv",
    "rtl/result_return.sv",
    "rtl/result_collector.sv",
    "rtl/log2_unit.sv",
    "rtl/exp2_unit.sv",
    "rtl/post_processor.sv",
    "rtl/result_port.sv",
    "rtl/sinr_top.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.678168, "target_ns": 0.678168}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "sinr_top_tb",
    "files": ["tb/sinr_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=random",
      "+test=saturation",
      "+test=order_config",
      "+test=order_channel",
      "+test=stalls",
      "+test=rewrite",
      "+test=reset",
      "+test=workload",
      "+test=channel_update",
      "+test=low_power",
      "+test=framing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sinr_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "sinr_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/sinr_top/config.mk", "sdc": ["constraints/sinr_top.flow.sdc"]},
  "goal": {"figure": "group_cycles_per_chunk", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
