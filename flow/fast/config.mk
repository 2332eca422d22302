# CLOCK TREE
# The tree is built of SLVT buffers no weaker than BUFx4, and every clock
# gate is an ICGx5. At 833 ps this took the registers' mean insertion at the
# slow corner from 345 to 284 ps, and the setup margin that the derates take
# on the worst paths from 34 to 28 ps. Without BUFx2 and BUFx3, which the
# tree had used as weak delay cells, the port registers at the strip's ends
# stay within 25 ps of the mean.
export CLOCK_GATE_CELL = ICGx5_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25 -max_sink_slew 60 \
                  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
                             BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
