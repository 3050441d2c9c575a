# Poolet-RXE sign-off limits, from the requirements

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 82,000 as placed
cells = 164000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis (estimates given with the requirements)
[power.macro_mw]
fakeram_256x64 = 5.0
fakeregfile_128x64 = 4.0

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 0.6779
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "link_clk"
modes = ["func", "capture"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# West, L2 fabric
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# East, die-to-die adapter (abutted)
[[timing.port]]
name = "d2d_*"
modes = ["func"]
input_ns = [0.025, 0.220]
output_ns = [0.025, 0.220]

# North, register ring
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# South, scan and test
[[timing.port]]
name = "dft_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Sustained throughput, one sector per core cycle each way
[[goal]]
figure = "bench_outgoing_sectors_per_kcycle"
min = 1000

[[goal]]
figure = "bench_arriving_sectors_per_kcycle"
min = 1000

# Latency without contention: 6 core plus 8 link cycles west to east, 7 link plus 7 core cycles east to west
[[goal]]
figure = "bench_latency_out_ns"
max = 9.0674

[[goal]]
figure = "bench_latency_in_ns"
max = 9.1203

# Outline frozen with the RTL: 63% starting utilization, west and east edges 1.5 times north and south
[[goal]]
figure = "die_area_um2"
max = 41055
