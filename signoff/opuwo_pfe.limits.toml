kind = "block"
kit = "asap7"

# twice the planned 82,000 cells, since synthesis settings alone move the count by half
cells = 164000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power estimates
[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_256x32 = 1.0
macro_mw.fakeregfile_64x64 = 0.8

# crossings and asynchronous inputs
[timing]
max_delay_ns = 0.9

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9346
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# host side, west
[[timing.port]]
name = ["desc_*", "fill_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 50]

# fetch engine side, east
[[timing.port]]
name = ["hit_*", "pf_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 50]

# register port, on mgmt_clk
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0, 2.0]
output_ns = [0, 2.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 50]

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# throughput, one line and one descriptor a cycle (71 GB/s of lines at 1.11 GHz)
[[goal]]
figure = "bench_fill_lines_per_cycle"
min = 0.9994

[[goal]]
figure = "bench_desc_per_cycle"
min = 0.9994

# latency without contention
[[goal]]
figure = "bench_desc_latency_cycles"
max = 11

[[goal]]
figure = "bench_fill_latency_cycles"
max = 12

# outline fixed at RTL freeze: 236.736 x 183.6 um, 1.3:1 at 63% starting utilization
[[goal]]
figure = "die_area_um2"
max = 43500
