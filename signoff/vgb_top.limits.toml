# vgb_top: the shared top with eight vgb_part copies
kind = "block"
kit = "asap7"
cells = 56000                      # twice the 28,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.0                  # top's share of the 3% static drop a rail

[routing]
top_layer = "M7"                   # top signals up to M7
top_supply_layer = "M9"            # top power on M8 and M9

# scan shift: the 200 MHz test clock on core_clk and every clock derived from it
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

# functional: csr_clk and its forwarded copy csr_clk_out, core_clk divided by two
[[timing.clock]]
name = "csr_clk*"
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.010, 0.025]

# functional: core_clk at 1.4 GHz at SS, 0.63 V, 100 C
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.010, 0.025]

# event stream from the adjacent sensor interface
[[timing.port]]
name = "s_evt_*"
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# drain stream to the NPU across the die
[[timing.port]]
name = "m_vox_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# AXI4-Lite registers, timed from the forwarded csr_clk_out at its pin
[[timing.port]]
name = "s_csr_*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained hot-stripe workload: events accepted per 1,000 cycles
[[goal]]
figure = "bench_events_per_kcycle"
min = 1990

# a tile leaves its partition in 64 cycles
[[goal]]
figure = "bench_drain_cycles_per_tile"
max = 64

# outline: two rows of four partitions about the spine, channels at most 10 um,
# 599.2 x 296.5 um
[[goal]]
figure = "die_area_um2"
max = 177700
