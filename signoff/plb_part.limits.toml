# Kazanlak-PLB partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_256x32 = 1.6

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# Outline frozen with release 1.1: 76.464 x 129.870 um
[[goal]]
figure = "die_area_um2"
max = 9930.4
