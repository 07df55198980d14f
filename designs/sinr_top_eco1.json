{
  "top": "sinr_top",
  "files": [
    "build/eco1/src/rtl/sinr_pkg.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/delay_line.sv",
    "build/eco1/src/rtl/sram_channel.sv",
    "build/eco1/src/rtl/sram_precoder.sv",
    "build/eco1/src/rtl/reset_pipeline.sv",
    "build/eco1/src/rtl/ingest_port.sv",
    "build/eco1/src/rtl/descriptor_table.sv",
    "build/eco1/src/rtl/packet_decoder.sv",
    "build/eco1/src/rtl/ingest_router.sv",
    "build/eco1/src/rtl/read_sequencer.sv",
    "build/eco1/src/rtl/read_bus.sv",
    "build/eco1/src/rtl/feeder.sv",
    "build/eco1/src/rtl/tile_operands.sv",
    "build/eco1/src/rtl/lane_product.sv",
    "build/eco1/src/rtl/accumulator.sv",
    "build/eco1/src/rtl/power_unit.sv",
    "build/eco1/src/rtl/layer_sums.sv",
    "build/eco1/src/rtl/tile_results.sv",
    "build/eco1/src/rtl/sinr_tile.sv",
    "build/eco1/src/rtl/result_return.sv",
    "build/eco1/src/rtl/result_collector.sv",
    "build/eco1/src/rtl/log2_unit.sv",
    "build/eco1/src/rtl/exp2_unit.sv",
    "build/eco1/src/rtl/post_processor.sv",
    "build/eco1/src/rtl/result_port.sv",
    "build/eco1/src/rtl/sinr_top.sv"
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
  "model": "build/eco1/src/model/sinr_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "sinr_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/sinr_top/config.mk", "sdc": ["constraints/sinr_top.flow.sdc"]},
  "goal": {"figure": "group_cycles_per_chunk", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
