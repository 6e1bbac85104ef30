# dsp_core hardened on ASAP7 at the faster speed grade, 1,105.92 MHz: the specification's limits
# (Requirements, sections 5 and 7) with the core clock of the speed grade.
# Corners are the kit's defaults: SS 0.63 V 100 C (slow), TT, FF (hold), in the Vt flavours used.
kind = "block"
kit = "asap7"
cells = 56000                      # ceiling: twice the corrected size of about 28,000 logic cells (specification, section 1.4)

[limits]
derate_percent = 5                 # 5% OCV, early and late
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # signal on M1-M7
top_supply_layer = "M9"            # grid on M8-M9

# Clocks. The core clock of this grade is 1,105.92 MHz (36 x 30.72 MHz); scan shift runs at 100 MHz.
# The register port's clock is asynchronous to the core, 100 MHz in both modes.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.90422

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
modes = ["func", "shift"]
uncertainty_ns = [0.010, 0.030]    # hold, setup

# Port budgets, as a share of the period of the clock that times the port, in each mode.
[[timing.port]]
name = ["bnd0_*", "bnd1_*", "stall", "rst_n", "scan_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["mem0_*", "mem1_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["pt_in_*", "pt_out_*"]
modes = ["func", "shift"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["cfg_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput and latency, from the bench's FIGURE lines.
[[goal]]
figure = "bench_macs_per_cycle"         # four multiply-accumulates per cycle, sustained
min = 4.0

[[goal]]
figure = "bench_xread_stall_cycles"     # cycles lost per cross-cluster read
max = 1.0

[[goal]]
figure = "bench_mac_rf_latency_cycles"  # bundle to its MAC result in the register file
max = 7

# Outline: that of the 983.04 MHz macro, so that this grade drops into the same place in the chip
# (3:2, 52% starting utilization of the core, 119.475 x 79.650 um), within 1% for the rounding to
# rows and sites.
[[goal]]
figure = "die_area_um2"
min = 9422.0
max = 9612.0
