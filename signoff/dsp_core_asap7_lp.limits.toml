# dsp_core hardened on ASAP7 as the low-power base of release 1.5 (Architecture plan,
# section 11): the specification's limits (Requirements, sections 5 and 7), the power run fixed,
# and a power goal 10% under the release 1.3 base.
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

# Clocks. The core clock is 983.04 MHz (32 x 30.72 MHz); scan shift runs at 100 MHz.
# The register port's clock is asynchronous to the core, 100 MHz in both modes.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.01725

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

# Outline, fixed at RTL freeze: 3:2, 52% starting utilization of the core (119.475 x 79.650 um),
# within 1% for the rounding to rows and sites.
[[goal]]
figure = "die_area_um2"
min = 9422.0
max = 9612.0

# Power, on the workload run of the bench (the filter kernel, with all four slots of both
# clusters busy, then register-port readout), in the functional mode at the TT corner,
# from the start of the run: the run, mode, corner and window of the release 1.3 base, so
# that the two figures compare.
[power]
workload = "test=workload,cfg_period_ns=10"
mode = "func"
corner = "TT"
from_ns = 0

# 10% under the release 1.3 base on the same run (run release-1.3: 6.154 mW, 95.82 nJ over
# 15,570.8 ns). The run's length is held within one clk cycle (1.017 ns) of the base's, so that
# a longer or shorter run cannot move the figure: most of the run is register-port readout
# with the core frozen.
[[goal]]
figure = "power_mw"
max = 5.53

[[goal]]
figure = "workload_energy_nj"
max = 86.2

[[goal]]
figure = "workload_ns"
min = 15569.8
max = 15571.8

# The block's share of the drop (Floorplan and clocking, 5.4): the chip's grid drop adds to
# the block's, so each rail of the block is held to 1% of the supply within the limit of 3%.
[[goal]]
figure = "ir_drop_pct"
max = 1.0
