# THE 1.1 GHZ GRADE
# The default grade (make signoff). The parts that both grades share stand in
# signoff/jialing_hdr_common.toml.
include = ["signoff/jialing_hdr.limits.toml", "signoff/jialing_hdr_common.toml"]
design = "design.json"
related_clocks = [["clk", "ctrl_clk"]]

[files]
synth = "build/synth/jialing_hdr.v"
def = "build/flow/results/asap7/jialing_hdr/base/6_final.def"
gds = "build/flow/results/asap7/jialing_hdr/base/6_final.gds"

# MODES
# The grade's period file goes first; the constraints of each mode read it.
[[mode]]
name = "func"
sdc = ["constraints/jialing_hdr_periods.sdc", "constraints/jialing_hdr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jialing_hdr_periods.sdc", "constraints/jialing_hdr_shift.sdc"]
