# Bamako-TSU limits from the specification, release 2.0 (1.25 GHz grade)
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.8

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Vertex and primitive links
[[timing.port]]
name = ["vtx_*", "prim_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Rasterizer link
[[timing.port]]
name = "rast_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Register ring, timed on ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_node_id"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM is an estimate for the drop analysis: 3 mW at 1.0 GHz,
# scaled with the access rate to 1.25 GHz
[power]
macro_mw.fakeregfile_128x64 = 3.75

# Sustained workload with the rasterizer always ready
[[goal]]
figure = "bench_view_records_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 22

# Die of the 1.25 GHz grade: the outline frozen at its RTL freeze,
# 111.132 x 133.11 um (core 108.972 x 130.95 um at 56% utilization, aspect
# 1.2). The planning budget of 14,000 um2 was missed by 793 um2.
[[goal]]
figure = "die_area_um2"
max = 14795
