--timescale 1ns/1ps
rtl/sinr_pkg.sv
rtl/clock_gate.sv
rtl/sram_channel.sv
rtl/sram_precoder.sv
rtl/reset_pipeline.sv
rtl/ingest_port.sv
rtl/packet_decoder.sv
rtl/descriptor_table.sv
rtl/ingest_router.sv
rtl/read_sequencer.sv
rtl/read_bus.sv
rtl/feeder.sv
rtl/tile_operands.sv
rtl/lane_product.sv
rtl/accumulator.sv
rtl/power_unit.sv
rtl/layer_sums.sv
rtl/tile_results.sv
rtl/sinr_tile.sv
rtl/result_return.sv
rtl/log2_unit.sv
rtl/exp2_unit.sv
rtl/delay_line.sv
rtl/result_collector.sv
rtl/post_processor.sv
rtl/result_port.sv
rtl/sinr_top.sv
tests/models/fakeram_256x128.sv
tests/models/fakeram7_64x256.sv
tests/models/ICGx1_ASAP7_75t_L.v
tb/sinr_top_tb.sv
