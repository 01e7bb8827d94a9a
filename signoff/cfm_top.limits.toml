# Kanpur-CFM top level: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# clocks of the 133 MHz grade; uncertainties stay in ns
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "clk_up"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets
[[timing.port]]
name = "dev_cap*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "dev_hold*"
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "exp_*"
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["up_data*", "up_valid"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "up_ready"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

# drivers and loads
[[timing.port]]
name = ["clk_core", "clk_cfg", "clk_up", "scan_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput
[[goal]]
figure = "bench_write_per_cycle"
min = 15.0

[[goal]]
figure = "bench_upload_per_cycle"
min = 0.95

# outline at 53% starting utilisation in the partitions and 2.2:1
[[goal]]
figure = "die_area_um2"
max = 7420000
