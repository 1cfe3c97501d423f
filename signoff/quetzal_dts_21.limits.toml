# Power recovery on the compact outline: the same block in the same 3:1 die, with
# less power in full operation. Every other figure is the statement of work's at
# 1.125 GHz.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# power at TT in the functional mode, on the workload run from 8,700 to 12,200 ns
# (core cycles 9,787 to 13,725), where samples, bins and the spectrum read-out all
# stream; each SRAM with 3 mW added
[power]
workload = "test=workload"
mode = "func"
corner = "TT"
from_ns = 8700
to_ns = 12200
macro_mw.fakeram7_2048x39 = 3.0

# functional clocks: setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = ["cfg_clk", "cfg_clk_out"]
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.0534]

[[timing.clock]]
name = "lane_clk*"
modes = ["func"]
period_ns = 3.5556
uncertainty_ns = [0.008, 0.1067]

# scan shift: one 200 MHz clock to every domain
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# west: PHY lanes, valid from 1.4 ns after the launching edge to 0.2 ns after the next
[[timing.port]]
name = ["lane0_*", "lane1_*", "lane2_*", "lane3_*"]
modes = ["func"]
input_ns = [0.2, 1.4]
against = "pin"

# east: samples to the FFT and bins from it
[[timing.port]]
name = ["smp_*", "bin_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

# north: spectrum to the packetizer
[[timing.port]]
name = "spec_*"
modes = ["func"]
output_ns = [0.0, 0.44]

# south: AXI4-Lite and its interrupt, on cfg_clk as forwarded at cfg_clk_out
[[timing.port]]
name = ["axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.98]
output_ns = [0.0, 0.98]
against = "pin"

# scan shift: the tester's window, 20% of the shift period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# neighbours' drive and load, every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput: four samples per core cycle less the resampler's slips, and no other stall
[[goal]]
figure = "bench_samples_per_cycle"
min = 3.995

[[goal]]
figure = "bench_stall_cycles"
max = 0

# latency from the slowest lane's marker at its port to the matching samples at the FFT port
[[goal]]
figure = "bench_max_latency_cycles"
max = 40

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 1

# outline of the compact derivative: the 1.0 freeze's cells and macros (35,472 um2)
# at 65% of the core, 2.16 um margin, 3:1
[[goal]]
figure = "die_area_um2"
max = 56934

# the workload's timeline, which places the power window
[[goal]]
figure = "bench_cycles"
min = 13942
max = 13942

[[goal]]
figure = "workload_ns"
min = 3490

# power in the window: release 2.0's 83.96 mW there less a tenth of the
# 34.26 mW outside the SRAMs
[[goal]]
figure = "power_mw"
max = 80.5
