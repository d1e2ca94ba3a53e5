kind = "block"
kit = "asap7"
cells = 48000

[timing]

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_pix"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 1.5

[[goal]]
figure = "die_area_um2"
max = 13930
