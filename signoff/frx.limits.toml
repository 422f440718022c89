kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "pl*"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "eg_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

[[goal]]
figure = "bench_cell_interval_cycles"
max = 10.0

[[goal]]
figure = "bench_drain_interval_cycles"
max = 8.0

# Outline fixed at RTL freeze: 46% starting utilization at 1.4:1 on the frozen netlist with scan twins
# and the ten memories, die 183.384 x 130.950 um.
[[goal]]
figure = "die_area_um2"
min = 24013.0
max = 24015.0
