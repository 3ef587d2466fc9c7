# Kazanlak-PLB tile: limits from the specification
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.port]]
name = "crd_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "fw_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "apb_*"
modes = ["func", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Reset pins are test inputs while capturing
[[timing.port]]
name = "rst_n"
modes = ["capture"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "presetn"
modes = ["capture"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_pairs_per_kcycle"
min = 240

# Outline frozen with release 1.1: 232.416 x 268.110 um
[[goal]]
figure = "die_area_um2"
max = 62313.1
