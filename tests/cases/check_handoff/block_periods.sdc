# deliberate test input: a period file whose hash the report does not hold
set clk_period 909
