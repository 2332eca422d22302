# PERIODS: THE 1.2 GHZ GRADE
# The core clock's period in ps, which the constraints of both modes read
# after this file; the control clock runs at half the core clock's rate.
set clk_period 833
