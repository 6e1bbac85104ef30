# release 1.1: the counter change as an ECO on the release 1.0 database (eco/eco.mk)
include = ["signoff/dsp_core_asap7.limits.toml", "signoff/dsp_core_asap7_eco1.frozen.toml"]
design = "designs/dsp_core_asap7_eco1.json"

[files]
synth = "build/eco1/asap7/synth/dsp_core.v"   # the patched RTL, resynthesised
def = "build/eco1/asap7/eco/dsp_core.def"
gds = "build/eco1/asap7/eco/dsp_core.gds"

# modes
# one file serves both: SIGNOFF_MODE holds scan_en at 0 in func and at 1 in shift; the ECO's
# file bounds the counters' new crossing
[[mode]]
name = "func"
sdc = ["constraints/asap7/flow.sdc", "eco/constraints/asap7.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asap7/flow.sdc", "eco/constraints/asap7.sdc"]

# register port crossings (dsp_core interface, section 7; Architecture plan, section 3)
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.req_level"]
reason = "request level from the cfg_clk side into the two-flop synchroniser u_cfg_core.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_core.ack_level"]
reason = "acknowledge level from the clk side into the two-flop synchroniser u_cfg.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_core.core_hold"]
reason = "reset state of the clk side into the two-flop synchroniser u_cfg.u_hold_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.hold_we", "u_cfg.hold_addr", "u_cfg.hold_wdata"]
reason = "access words held stable from the request until the acknowledge; the clk side loads them through a clock gate enabled by the synchronised request, and the counters CYCLES and MACS take the held write word through a select driven by the performed access, which follows from the same synchroniser (release 1.1)"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_core.read_data"]
reason = "read data held stable from the acknowledge until the next request; the cfg_clk side loads it through a clock gate enabled by the synchronised acknowledge or reset state"

# structures that the specification asks for
[[allow]]
what = "constant_output"
names = ["mem0_addr[0]", "mem0_addr[1]", "mem1_addr[0]", "mem1_addr[1]"]
reason = "memory addresses are word addresses with the two low bits 0 (dsp_core specification, section 5.6)"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL ties scan_out low"

[power]
workload = "test=workload,cfg_period_ns=10"
# the chip feeds each supply pin at both ends, on the north and south edges (Floorplan
# and clocking, section 5); these points are the floorplan stage's supply_feeds.txt, half a
# pin width inside the ends of the M9 pins, and follow the die and the grid's pitch
sources.VDD = [
  ["M9", 5.940, 1.000],
  ["M9", 5.940, 78.650],
  ["M9", 12.420, 1.000],
  ["M9", 12.420, 78.650],
  ["M9", 18.900, 1.000],
  ["M9", 18.900, 78.650],
  ["M9", 25.380, 1.000],
  ["M9", 25.380, 78.650],
  ["M9", 31.860, 1.000],
  ["M9", 31.860, 78.650],
  ["M9", 38.340, 1.000],
  ["M9", 38.340, 78.650],
  ["M9", 44.820, 1.000],
  ["M9", 44.820, 78.650],
  ["M9", 51.300, 1.000],
  ["M9", 51.300, 78.650],
  ["M9", 57.780, 1.000],
  ["M9", 57.780, 78.650],
  ["M9", 64.260, 1.000],
  ["M9", 64.260, 78.650],
  ["M9", 70.740, 1.000],
  ["M9", 70.740, 78.650],
  ["M9", 77.220, 1.000],
  ["M9", 77.220, 78.650],
  ["M9", 83.700, 1.000],
  ["M9", 83.700, 78.650],
  ["M9", 90.180, 1.000],
  ["M9", 90.180, 78.650],
  ["M9", 96.660, 1.000],
  ["M9", 96.660, 78.650],
  ["M9", 103.140, 1.000],
  ["M9", 103.140, 78.650],
  ["M9", 109.620, 1.000],
  ["M9", 109.620, 78.650],
  ["M9", 116.100, 1.000],
  ["M9", 116.100, 78.650]
]
sources.VSS = [
  ["M9", 2.700, 1.000],
  ["M9", 2.700, 78.650],
  ["M9", 9.180, 1.000],
  ["M9", 9.180, 78.650],
  ["M9", 15.660, 1.000],
  ["M9", 15.660, 78.650],
  ["M9", 22.140, 1.000],
  ["M9", 22.140, 78.650],
  ["M9", 28.620, 1.000],
  ["M9", 28.620, 78.650],
  ["M9", 35.100, 1.000],
  ["M9", 35.100, 78.650],
  ["M9", 41.580, 1.000],
  ["M9", 41.580, 78.650],
  ["M9", 48.060, 1.000],
  ["M9", 48.060, 78.650],
  ["M9", 54.540, 1.000],
  ["M9", 54.540, 78.650],
  ["M9", 61.020, 1.000],
  ["M9", 61.020, 78.650],
  ["M9", 67.500, 1.000],
  ["M9", 67.500, 78.650],
  ["M9", 73.980, 1.000],
  ["M9", 73.980, 78.650],
  ["M9", 80.460, 1.000],
  ["M9", 80.460, 78.650],
  ["M9", 86.940, 1.000],
  ["M9", 86.940, 78.650],
  ["M9", 93.420, 1.000],
  ["M9", 93.420, 78.650],
  ["M9", 99.900, 1.000],
  ["M9", 99.900, 78.650],
  ["M9", 106.380, 1.000],
  ["M9", 106.380, 78.650],
  ["M9", 112.860, 1.000],
  ["M9", 112.860, 78.650]
]

# the ECO's own targets (release 1.1). The edit foretells its cells (eco/flow/apply.tcl,
# before any repair): the hand edit's cells and the plan's copies for the held write
# word (210), the 29 new held write-data registers, 2 clock leaf buffers and a port
# buffer for each of the 29 new inputs, 270 in all; and the release's cells that feed
# only pins that the edit moves (0: none, as the edit keeps the release's nets). Each
# count may reach twice its forecast.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 540

[[goal]]
figure = "cells_removed"
max = 0

# setup and hold no more than 5 ps under release 1.0's sign-off (+64.5 ps setup at the slow
# corner, +11.2 ps hold, run release-1.0)
[[goal]]
figure = "setup_slack_ns"
min = 0.0595

[[goal]]
figure = "hold_slack_ns"
min = 0.0062

[[goal]]
figure = "router_violations"
max = 0

[[goal]]
figure = "drc_violations"
max = 0

# static drop no worse than release 1.0's on the worse rail, as the release records it
# (README, targets and results: 0.82% VDD, 1.19% VSS, run release-1.0), as the release's slack
# figures above are taken; sign-off compares its own finer figure with that bound. Each
# rail alone is compared at the recorded digits by checks/drop_per_rail.py in make
# eco1-signoff. Finer than those digits the figure follows the layout as well as the
# current: with release 1.0's currents and metal unchanged, a fill made anew around the
# new cells moved ASAP7's VDD drop from 5.74 to 5.95 mV (Release 1.1 ECO, section 3)
[[goal]]
figure = "ir_drop_pct"
max = 1.19

# the [frozen] table is written from the ECO's report (eco/frozen_table.py)
[[rebuilt]]
committed = "signoff/dsp_core_asap7_eco1.frozen.toml"
built = "build/eco1/asap7/eco/frozen.toml"
