kind = "block"
kit = "asap7"
cells = 50000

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
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# macro power by master
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x28 = 1.0
macro_mw.fakeregfile_32x46 = 2.0

# outline at RTL freeze: 128.712 x 127.980 um die at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 16473
