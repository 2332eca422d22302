# THE 1.2 GHZ GRADE
# The same RTL, floorplan and memories as the 1.1 GHz grade, laid out with the
# core clock at 833 ps (make signoff GRADE=fast). The parts that both grades
# share stand in signoff/jialing_hdr_common.toml.
include = ["signoff/jialing_hdr_fast.limits.toml", "signoff/jialing_hdr_common.toml"]
design = "design_fast.json"
related_clocks = [["clk", "ctrl_clk"]]

[files]
synth = "build/synth_fast/jialing_hdr.v"
def = "build/flow_fast/results/asap7/jialing_hdr/fast/6_final.def"
gds = "build/flow_fast/results/asap7/jialing_hdr/fast/6_final.gds"

# MODES
# The grade's period file goes first; the constraints of each mode read it.
[[mode]]
name = "func"
sdc = ["constraints/jialing_hdr_fast_periods.sdc", "constraints/jialing_hdr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jialing_hdr_fast_periods.sdc", "constraints/jialing_hdr_shift.sdc"]
