# tge at the 1.1 GHz speed grade: the same layout and outline as tge, timed at a 0.909 ns core_clk
kind = "block"
kit = "asap7"

# ceiling: twice the planned 48,000 instances
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the 1.0 GHz figures scaled with frequency
[power]
macro_mw.fakeram_256x64 = 3.3
macro_mw.fakeregfile_64x64 = 1.1
macro_mw.fakeregfile_32x46 = 0.55

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 3.0]

# Port budgets keep the shares of the cycle that the 1.0 GHz grade gives outside the block,
# since the cluster and the fabric close at the faster clock too.

# shader read port, north edge; the cluster abuts
[[timing.port]]
name = "sh_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# L2 fabric request and return, south edge; one fabric hop away
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

# register ring links, west edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# clocks, resets and test ports
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# architecture figures in cycles, printed by the workload run of the testbench
[[goal]]
figure = "bench_gather_bytes_per_cycle"
min = 32.0

[[goal]]
figure = "bench_read_bytes_per_cycle"
min = 128.0

[[goal]]
figure = "bench_read_latency_cycles"
max = 4

# the outline of tge, frozen at its RTL freeze
[[goal]]
figure = "die_area_um2"
max = 39613.0
