Mutants and coverage
====================

The first mutant runs passed the bars at both levels but left survivors:
seven in the tile and five in the top. Each got a better test, the design
unchanged.

=====================================  ============================  =======================================
Survivor                               Change                        Test that now catches it
=====================================  ============================  =======================================
tile, acc_im negative rail             ``value < -ACC_LIMIT`` at 0    imaginary rails in ``tile_saturation``
tile, lane sum bit 0                   stuck at 1                    lane sums ending in six ones
tile, res_leakage reset                reset lost                    outputs zero during reset (tile reset run)
tile, result register enables          always enabled                outputs hold between results
top, low power bit in u_tile2          inverted                      ``low_power`` case
top, leading-zero count in log2        bit 3 stuck at 1              ``low_power``: all 37 counts
top, ``head_norm == 0``                stuck at 0                    ``low_power``: zero norm, live signal
top, read-bus region reset             inverted                      reset sweep over 16 schedule phases
=====================================  ============================  =======================================

After: tile 30 of 30 and 18 of 20 control mutants caught, top 29 of 30
and 19 of 20. Coverage: tile 100% of lines and branches, top 99.7% of
lines and 99.5% of branches (the decoder's default arm is excluded, since
the state register holds only named states).

Remaining survivors, each with the reason no legal input shows it:

- tile, ``~rst_n`` stuck at 0 in the signal enable of the layer sums: a
  stale signal is always overwritten, because every layer has exactly one
  SIGNAL product before its NORM product.
- tile, reset of ``power_valid`` lost: visible only with a reset shorter
  than two cycles, below the specification's 16-cycle minimum.
- top, ``next_valid`` of one feeder stuck at 1: extra chunks only load the
  accumulator between products, and the next first chunk overwrites it.
- top, reset of a tile's ``stage_kind``: proved equivalent in two runs,
  undecided in time in a third.
