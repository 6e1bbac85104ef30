# dsp_core hardened on IHP SG13G2 as the low-power base of release 1.4 (Architecture plan,
# section 10): the specification's limits (Requirements, sections 5 and 7), the power run fixed,
# and a power goal 10% under the release 1.3 base.
# Corners are the kit's defaults: slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C (hold).
kind = "block"
kit = "ihp-sg13g2"
cells = 68000                      # ceiling: twice the required size of about 34,000 cells; the corrected
                                   # size of about 41,000 logic cells (specification, section 1.4) lies within it

[limits]
derate_percent = 5                 # 5% OCV, early and late
ir_drop_pct = 2                    # static drop per rail

[routing]
top_layer = "Metal5"               # signal on Metal1-Metal5
top_supply_layer = "TopMetal1"      # grid on TopMetal1; TopMetal2 is left to the chip

# Clocks. The core clock is 196.608 MHz (4,096 x 48 kHz); scan shift runs at 25 MHz.
# The register port's clock is asynchronous to the core: 50 MHz in func, the 25 MHz shift clock in shift.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 5.08626

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 20.0

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
modes = ["func", "shift"]
uncertainty_ns = [0.050, 0.150]    # hold, setup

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
driver = "sg13g2_buf_4"
load_ff = 20.0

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

# Outline, fixed at RTL freeze: 3:2, 52% starting utilization of the core (1,468.530 x 979.020 um),
# within 1% for the rounding to rows and sites.
[[goal]]
figure = "die_area_um2"
min = 1423400.0
max = 1452100.0

# Power, on the workload run of the bench (the filter kernel, with all four slots of both
# clusters busy, then register-port readout), in the functional mode at the typical corner,
# from the start of the run: the run, mode, corner and window of the release 1.3 base, so
# that the two figures compare.
[power]
workload = "test=workload,cfg_period_ns=20"
mode = "func"
corner = "typ_1p20V_25C"
from_ns = 0

# 10% under the release 1.3 base on the same run (run release-1.3: 44.16 mW, 1,850.0 nJ over
# 41,895.9 ns). The run's length is held within one clk cycle (5.086 ns) of the base's, so that
# a longer or shorter run cannot move the figure: most of the run is register-port readout
# with the core frozen.
[[goal]]
figure = "power_mw"
max = 39.7

[[goal]]
figure = "workload_energy_nj"
max = 1663.0

[[goal]]
figure = "workload_ns"
min = 41890.8
max = 41901.0
