--timescale 1ns/1ps
rtl/sinr_pkg.sv
rtl/clock_gate.sv
rtl/tile_operands.sv
rtl/lane_product.sv
rtl/accumulator.sv
rtl/power_unit.sv
rtl/layer_sums.sv
rtl/tile_results.sv
rtl/sinr_tile.sv
tests/models/ICGx1_ASAP7_75t_L.v
tb/sinr_tile_tb.sv
