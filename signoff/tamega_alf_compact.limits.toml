# Tamega-ALF block limits, compact derivative, from the specification
# Everything but the outline equals the 1.125 GHz block's.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling, twice the estimated 50,000 cells

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer = "M7"               # signals and clocks on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_128x64 = 1.5

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# Sample bus, functional mode
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Result stream, functional mode
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Register ring, functional mode, against ring_clk
[[timing.port]]
name = ["ring_si", "ring_shift", "ring_update", "ring_so"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Scan ports, shift mode, 30% of the shift period each side
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Every other port and mode: drive and load only
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Throughput, cycles per 1000 picture samples in steady state (54/L at L = 18)
[[goal]]
figure = "bench_cycles_per_ksample"
max = 3000

# Results leave within 100,000 cycles of a picture's last sample
[[goal]]
figure = "bench_max_latency_cycles"
max = 100000

# Leakage at the typical corner, recorded before and after Vt recovery
[[goal]]
figure = "leakage_power_mw"

# Compact outline: 65% utilization at the floorplan (scan cell area
# 10,242 um2 and macros 6,701 um2 over a core of about 26,060 um2, 3:2 with
# the long side north, about 197.6 x 131.8 um) inside a 1.08 um margin
[[goal]]
figure = "die_area_um2"
max = 26800
