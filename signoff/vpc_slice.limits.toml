kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # twice the 31,000-cell estimate

[limits]
ir_drop_pct = 1.6              # 2% per rail at 1.25 times the functional peak

[power]
from_ns = "peak_from_ns"       # the workload's back-to-back window, after its tables are loaded
to_ns = "peak_to_ns"
# five taps per rail on TopMetal1 under the chip's TopMetal2 grid, fixed at RTL freeze
sources.VDD = [["TopMetal1", 741.88, 615.02], ["TopMetal1", 1044.28, 619.92], ["TopMetal1", 1346.68, 619.92], ["TopMetal1", 1573.48, 619.92], ["TopMetal1", 1875.88, 615.02]]
sources.VSS = [["TopMetal1", 704.08, 665.02], ["TopMetal1", 1082.08, 661.50], ["TopMetal1", 1308.88, 661.50], ["TopMetal1", 1611.28, 661.50], ["TopMetal1", 1913.68, 665.02]]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

# CLOCKS
[[timing.clock]]
name = "core_clk"              # 137.5 MHz
modes = ["func", "shift"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "scan_clk*"             # four staggered shift clocks
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# PORT BUDGETS
[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_*"]              # gated off in functional mode
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]                   # functional ports while shifting
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_symbol" # one symbol of the band within 2,048 core cycles
max = 2048

# OUTLINE, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"           # 2,552.64 x 1,288.98 um, 52% at the start of placement
max = 3295000
