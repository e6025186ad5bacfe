# vgb_part: the partition, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 76000                      # twice the 38,000-cell estimate at LANES = 2

[limits]
ir_drop_pct = 1.0                  # partition's share of the 3% static drop a rail

[routing]
top_layer = "M5"                   # partition signals on M1 to M5

# static IR drop is judged with each register file drawing at least the
# specification's 2 mW, added to what its view gives on the workload
[power]
macro_mw.fakeregfile_128x64 = 2.0

# scan shift: the 200 MHz test clock on core_clk
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

# functional: core_clk at 1.4 GHz at SS, 0.63 V, 100 C
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.010, 0.025]

# outline at 60% starting utilization of the frozen netlist, 142.56 x 133.92 um
[[goal]]
figure = "die_area_um2"
max = 19100
