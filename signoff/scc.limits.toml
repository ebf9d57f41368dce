# Evaporite-SCC sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned 50,000 placed cells; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

# powers that the static drop takes for the SRAMs
[power.macro_mw]
fakeregfile_64x64 = 2.0
fakeram_256x128 = 5.0

# signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Gray pointer buses and other crossings reach their synchronizer within 1.0 ns
[timing]
max_delay_ns = 1.0

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.01, 0.06]

[[timing.clock]]
name = ["rx_clk_*"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.01, 0.16]

# tester clock, setup uncertainty 1% of its period
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.1]

# lane ports, south edge west part, against rx_clk_i at the pin
[[timing.port]]
name = ["rx_data_*", "rx_valid_*"]
modes = ["func"]
input_ns = [0.25, 1.8]
against = "pin"

# sample bus to the DDC, south edge east part
[[timing.port]]
name = ["ddc_data", "ddc_valid"]
modes = ["func"]
output_ns = [0.0, 0.45]

# AXI4-Lite, north edge
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

# scan ports, north edge
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

# every port during shift, driven and strobed by the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput, eight samples per core cycle
[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

# release to corrected sample at the pins
[[goal]]
figure = "bench_max_release_latency_cycles"
max = 12

# identical latency at every lane skew
[[goal]]
figure = "release_latency_spread_cycles"
value = "bench_max_release_latency_cycles - bench_min_release_latency_cycles"
max = 0

# outline at RTL freeze: 53% starting utilization on a 5:2 core, long side south.
# Release 1.1's die (275.67 um x 112.86 um) gives 58.2% for release 1.3's
# netlist (run r18: 17,141 um2 at the floorplan), and 53% - 0.5 for it needs
# a die of at most 34,400 um2 (about 290.0 um x 118.6 um).
[[goal]]
figure = "die_area_um2"
max = 34400
