# corr_chip_compact_lp: the specification's limits for the low-power revision of the compact die, which has the
# function of corr_chip_compact_eco1 on the same outline and pads

kind = "block"
kit = "ihp-sg13g2"

# ceiling, twice the 31,000-cell estimate
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# The drop limit is 2% per rail at 1.25 times peak-workload power.
# Static drop is linear in the load current, so at the workload's own power it is 2% / 1.25.
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

# clocks: setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 7.405
uncertainty_ns = [0.05, 0.222]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "adc_clk"
modes = ["func", "mbist"]
period_ns = 22.216
uncertainty_ns = [0.05, 0.666]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# forwarded result clock, core / 4
[[timing.clock]]
name = "res_clk"
modes = ["func", "mbist"]
period_ns = 29.62
uncertainty_ns = [0.05, 0.889]

# JTAG, up to 10 MHz
[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# ADC bus against adc_clk
[[timing.port]]
name = "adc_i*"
modes = ["func", "mbist"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "adc_q*"
modes = ["func", "mbist"]
input_ns = [0.0, 9.0]

# time mark, held four core cycles
[[timing.port]]
name = "time_mark"
modes = ["func", "mbist"]
input_ns = [0.0, 13.0]

# register ring against ring_clk
[[timing.port]]
name = "ring_*_in"
modes = ["func", "mbist"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_*_out"
modes = ["func", "mbist"]
output_ns = [0.0, 20.0]

# reset release, timed so that all four chips leave reset on one core edge
[[timing.port]]
name = "rst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]

# result port against res_clk
[[timing.port]]
name = "res_data*"
modes = ["func", "mbist"]
output_ns = [0.0, 13.0]

[[timing.port]]
name = "res_frame"
modes = ["func", "mbist"]
output_ns = [0.0, 13.0]

# throughput: 16 channels at 45.012 MS/s, from the workload run's FIGURE channel_msps
[[goal]]
figure = "bench_channel_msps"
min = 720.0

# compact outline: the cell and macro area of release 1.1 at placement (about 874,000 and 802,106 um2) at 65%
# utilization gives a core of about 1,606 um square, and with the same pad ring a die of at most 2,326 um square
# (5,410,276 um2)
[[goal]]
figure = "die_area_um2"
max = 5410300

# workload power at typical: 13% below release 2.2's 62.32 mW, on the same workload run
[[goal]]
figure = "power_mw"
max = 54.0
