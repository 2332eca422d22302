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

# LOADS FAR FROM THE LINE BUFFERS' NETS
# Each cell load more than 60 um from the driver of a net that reaches
# line-buffer pins gets a buffer beside the driver (flow/route.tcl). At
# 833 ps the route stage's hold repair puts BUFx2 to BUFx4 cells in the
# channels between the line-buffer macros, and the SRAM pin pass then
# routes their nets on M2: closing-fast-1 read 472 and 351 ps at the far
# loads of two such nets, against 320 ps. In the 1.1 GHz grade's closing-6
# every pin met the limit (worst 288.2 ps), with four such loads 66 to
# 173 um away, so that grade keeps its signed-off layout without the split.
# On closing-fast-1's global routes the split takes 8 nets, with loads 98
# to 176 um away; the next load lies 48 um from its driver.
export LINE_BUFFER_SPLIT_UM = 60
