kind = "block"
kit = "asap7"
# the requirements fix about 118,000 cells in all and only estimate the levels; the top holds a load
# command for every load data queue slot, and the banks stay below their estimate
cells = 40000

[limits]
ir_drop_pct = 1.0

[timing]
max_slew_ns = 0.150
max_delay_ns = 1.25

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# port budgets by interface
[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power by master
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

# sustained load throughput of the workload run
[[goal]]
figure = "bench_sustained_load_mbps"
min = 25600

# sustained store throughput: unit-stride full-block stores, 128-cycle write round trip
[[goal]]
figure = "bench_sustained_store_mbps"
min = 25600

# segment load throughput: the lowest over the supported formats, 128-cycle read round trip
[[goal]]
figure = "bench_segment_load_mbps"
min = 25600

# outline at RTL freeze: the 538.272 x 359.100 um box that holds the L
[[goal]]
figure = "die_area_um2"
max = 193294
