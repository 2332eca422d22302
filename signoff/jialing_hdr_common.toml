# The configuration that both speed grades share: SRAM views, scan, allowed
# constants, resets and the supply bumps. Each grade's file includes it.

# The layout uses the routing views that scripts/sram_view.py writes from
# the kit's LEFs. The line buffers lie on their side, and their view opens
# the M4 obstruction at each signal pin; the upright banks keep the kit's.
[[macro]]
name = "fakeram7_2048x39"
lef = "build/views/fakeram7_2048x39.lef"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "build/views/fakeram7_256x32.lef"
model = ["tb/macros/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

# AXI
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words, and the interface ignores address bits 1:0"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each into its own two-flop synchroniser"

# POWER
# Each rail has its own bumps on a 50 um array in three rows, the VSS array
# 25 um east of the VDD one. A 10 um bump lands on the two M9 straps of its net
# nearest to it, and each of these is fed there.
[power]
sources.VDD = [
  ["M9", 11.61, 22.36], ["M9", 17.01, 22.36], ["M9", 65.61, 22.36], ["M9", 71.01, 22.36],
  ["M9", 114.21, 22.36], ["M9", 119.61, 22.36], ["M9", 162.81, 22.36], ["M9", 168.21, 22.36],
  ["M9", 211.41, 22.36], ["M9", 216.81, 22.36], ["M9", 265.41, 22.36], ["M9", 270.81, 22.36],
  ["M9", 314.01, 22.36], ["M9", 319.41, 22.36], ["M9", 362.61, 22.36], ["M9", 368.01, 22.36],
  ["M9", 411.21, 22.36], ["M9", 416.61, 22.36], ["M9", 465.21, 22.36], ["M9", 470.61, 22.36],
  ["M9", 513.81, 22.36], ["M9", 519.21, 22.36], ["M9", 562.41, 22.36], ["M9", 567.81, 22.36],
  ["M9", 611.01, 22.36], ["M9", 616.41, 22.36], ["M9", 665.01, 22.36], ["M9", 670.41, 22.36],
  ["M9", 11.61, 72.36], ["M9", 17.01, 72.36], ["M9", 65.61, 72.36], ["M9", 71.01, 72.36],
  ["M9", 114.21, 72.36], ["M9", 119.61, 72.36], ["M9", 162.81, 72.36], ["M9", 168.21, 72.36],
  ["M9", 211.41, 72.36], ["M9", 216.81, 72.36], ["M9", 265.41, 72.36], ["M9", 270.81, 72.36],
  ["M9", 314.01, 72.36], ["M9", 319.41, 72.36], ["M9", 362.61, 72.36], ["M9", 368.01, 72.36],
  ["M9", 411.21, 72.36], ["M9", 416.61, 72.36], ["M9", 465.21, 72.36], ["M9", 470.61, 72.36],
  ["M9", 513.81, 72.36], ["M9", 519.21, 72.36], ["M9", 562.41, 72.36], ["M9", 567.81, 72.36],
  ["M9", 611.01, 72.36], ["M9", 616.41, 72.36], ["M9", 665.01, 72.36], ["M9", 670.41, 72.36],
  ["M9", 11.61, 122.36], ["M9", 17.01, 122.36], ["M9", 65.61, 122.36], ["M9", 71.01, 122.36],
  ["M9", 114.21, 122.36], ["M9", 119.61, 122.36], ["M9", 162.81, 122.36], ["M9", 168.21, 122.36],
  ["M9", 211.41, 122.36], ["M9", 216.81, 122.36], ["M9", 265.41, 122.36], ["M9", 270.81, 122.36],
  ["M9", 314.01, 122.36], ["M9", 319.41, 122.36], ["M9", 362.61, 122.36], ["M9", 368.01, 122.36],
  ["M9", 411.21, 122.36], ["M9", 416.61, 122.36], ["M9", 465.21, 122.36], ["M9", 470.61, 122.36],
  ["M9", 513.81, 122.36], ["M9", 519.21, 122.36], ["M9", 562.41, 122.36], ["M9", 567.81, 122.36],
  ["M9", 611.01, 122.36], ["M9", 616.41, 122.36], ["M9", 665.01, 122.36], ["M9", 670.41, 122.36],
]
sources.VSS = [
  ["M9", 35.91, 22.36], ["M9", 41.31, 22.36], ["M9", 89.91, 22.36], ["M9", 95.31, 22.36],
  ["M9", 138.51, 22.36], ["M9", 143.91, 22.36], ["M9", 187.11, 22.36], ["M9", 192.51, 22.36],
  ["M9", 235.71, 22.36], ["M9", 241.11, 22.36], ["M9", 289.71, 22.36], ["M9", 295.11, 22.36],
  ["M9", 338.31, 22.36], ["M9", 343.71, 22.36], ["M9", 386.91, 22.36], ["M9", 392.31, 22.36],
  ["M9", 435.51, 22.36], ["M9", 440.91, 22.36], ["M9", 489.51, 22.36], ["M9", 494.91, 22.36],
  ["M9", 538.11, 22.36], ["M9", 543.51, 22.36], ["M9", 586.71, 22.36], ["M9", 592.11, 22.36],
  ["M9", 635.31, 22.36], ["M9", 640.71, 22.36], ["M9", 689.31, 22.36], ["M9", 694.71, 22.36],
  ["M9", 35.91, 72.36], ["M9", 41.31, 72.36], ["M9", 89.91, 72.36], ["M9", 95.31, 72.36],
  ["M9", 138.51, 72.36], ["M9", 143.91, 72.36], ["M9", 187.11, 72.36], ["M9", 192.51, 72.36],
  ["M9", 235.71, 72.36], ["M9", 241.11, 72.36], ["M9", 289.71, 72.36], ["M9", 295.11, 72.36],
  ["M9", 338.31, 72.36], ["M9", 343.71, 72.36], ["M9", 386.91, 72.36], ["M9", 392.31, 72.36],
  ["M9", 435.51, 72.36], ["M9", 440.91, 72.36], ["M9", 489.51, 72.36], ["M9", 494.91, 72.36],
  ["M9", 538.11, 72.36], ["M9", 543.51, 72.36], ["M9", 586.71, 72.36], ["M9", 592.11, 72.36],
  ["M9", 635.31, 72.36], ["M9", 640.71, 72.36], ["M9", 689.31, 72.36], ["M9", 694.71, 72.36],
  ["M9", 35.91, 122.36], ["M9", 41.31, 122.36], ["M9", 89.91, 122.36], ["M9", 95.31, 122.36],
  ["M9", 138.51, 122.36], ["M9", 143.91, 122.36], ["M9", 187.11, 122.36], ["M9", 192.51, 122.36],
  ["M9", 235.71, 122.36], ["M9", 241.11, 122.36], ["M9", 289.71, 122.36], ["M9", 295.11, 122.36],
  ["M9", 338.31, 122.36], ["M9", 343.71, 122.36], ["M9", 386.91, 122.36], ["M9", 392.31, 122.36],
  ["M9", 435.51, 122.36], ["M9", 440.91, 122.36], ["M9", 489.51, 122.36], ["M9", 494.91, 122.36],
  ["M9", 538.11, 122.36], ["M9", 543.51, 122.36], ["M9", 586.71, 122.36], ["M9", 592.11, 122.36],
  ["M9", 635.31, 122.36], ["M9", 640.71, 122.36], ["M9", 689.31, 122.36], ["M9", 694.71, 122.36],
]
