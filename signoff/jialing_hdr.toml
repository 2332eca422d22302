include = "signoff/jialing_hdr.limits.toml"
design = "design.json"
related_clocks = [["clk", "ctrl_clk"]]

[files]
synth = "build/synth/jialing_hdr.v"
def = "build/flow/results/asap7/jialing_hdr/base/6_final.def"
gds = "build/flow/results/asap7/jialing_hdr/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/jialing_hdr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jialing_hdr_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each into its own two-flop synchroniser"
