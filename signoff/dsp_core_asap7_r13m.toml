# release 1.3: the metal-only change on the base (XERR in STATUS bit 3, REV 0x11), made on
# the base's signed-off database by reconnecting spare cells and routing the touched nets
# under the held masks (r13/change.mk, r13/route.mk)
include = "signoff/dsp_core_asap7.limits.toml"
design = "designs/dsp_core_asap7_r13m.json"

[files]
synth = "build/r13m/asap7/synth/dsp_core.v"   # the change's RTL, resynthesised
def = "build/r13m/asap7/route/dsp_core.def"
gds = "build/r13m/asap7/route/dsp_core.gds"

# modes
# one file serves both: SIGNOFF_MODE holds scan_en at 0 in func and at 1 in shift; release
# 1.1's ECO file bounds the counters' crossing, the change's file XERR's clear
[[mode]]
name = "func"
sdc = ["constraints/asap7/flow.sdc", "eco/constraints/asap7.sdc", "r13/change/asap7.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asap7/flow.sdc", "eco/constraints/asap7.sdc", "r13/change/asap7.sdc"]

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
reason = "access words held stable from the request until the acknowledge; the clk side loads them through a clock gate enabled by the synchronised request, and the counters CYCLES and MACS take the held write word through a select driven by the performed access, which follows from the same synchroniser (release 1.1); XERR's clear takes write data bit 3 through a gate enabled by the same performed access (release 1.3 change)"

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

# what the metal-only change keeps of the base: its signed-off database (after fill, final
# and the flow's ECO stage), every cell in its place, fill included, the clock tree, the
# ports, pins, pin order and outline, and every shape on the held masks (Architecture
# plan, section 9)
[frozen]
start = "build/asap7_r13/eco/dsp_core.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "release 1.3 metal-only change (XERR, REV 0x11): spare cells of island c3r3 (nine gates and the flop spare_c3r3_flop1) and the revision tie-high of bit 0 are reconnected, no cell is added, removed, moved or resized, and the touched nets are routed on M1 to M4 under the held masks"

# the change's own targets (release 1.3): no cell added, removed, moved or resized; no more
# nets rerouted than the edit's forecast (its touched nets, build/r13m/asap7/edit/
# touched_nets.txt: 14 tapped nets of the base, 5 spare tie nets that lose pins, the 2
# nets of REV bit 0 and 9 new gate outputs, 30 in all; the plan's forecast was about
# fifteen); setup and hold no more than 5 ps under the base's sign-off and at least
# +10 ps (base, run r13-1: setup +80.177 ps, hold +14.586 ps)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30

[[goal]]
figure = "setup_slack_ns"
min = 0.0752

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "router_violations"
max = 0
