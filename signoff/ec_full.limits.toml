# estuary_ec, full outline (current stepping): limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 68000                       # ceiling: twice the 34,000-cell estimate

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # TopMetal2 belongs to the chip

# Clocks ---------------------------------------------------------------
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.233                   # 138.24 MHz, 18 cycles per sample
uncertainty_ns = [0.05, 0.22]       # hold, setup

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 20.0                    # 50 MHz scan shift
uncertainty_ns = [0.05, 0.22]

# Ports ----------------------------------------------------------------
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["mon_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 15

# Bench figures --------------------------------------------------------
[[goal]]
figure = "bench_max_latency_cycles"         # receive sample in to cancelled sample out
max = 4

[[goal]]
figure = "bench_max_latency_spread_cycles"  # every sample takes the same latency
max = 0

[[goal]]
figure = "bench_max_loop_cycles"            # block's last sample to the estimate three blocks on
max = 1152

[[goal]]
figure = "bench_sample_cycles"              # sustained throughput, 7.68 Msps
max = 18

# Outline ---------------------------------------------------------------
[[goal]]
figure = "die_area_um2"                     # full outline at about 45% utilization
min = 3100000
max = 3240000
