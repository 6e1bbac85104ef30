# release 1.3: the metal-only change on the base (XERR in STATUS bit 3, REV 0x11), made on
# the base's signed-off database by reconnecting spare cells and routing the touched nets
# under the held masks (r13/change.mk, r13/route.mk)
include = ["signoff/dsp_core_ihp.limits.toml", "signoff/dsp_core_ihp.decks_$decks.toml"]
design = "designs/dsp_core_ihp_r13m.json"

# the deck set: main (the kit's main rules, as at a release) or, with -D decks=extra, the
# main and the extra rules
[vars]
decks = "main"

[files]
synth = "build/r13m/ihp/synth/dsp_core.v"   # the change's RTL, resynthesised
def = "build/r13m/ihp/route/dsp_core.def"
gds = "build/r13m/ihp/route/dsp_core.gds"

# modes
# one file serves both: SIGNOFF_MODE holds scan_en at 0 in func and at 1 in shift; release
# 1.1's ECO file bounds the counters' crossing, the change's file XERR's clear
[[mode]]
name = "func"
sdc = ["constraints/ihp/flow.sdc", "eco/constraints/ihp.sdc", "r13/change/ihp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ihp/flow.sdc", "eco/constraints/ihp.sdc", "r13/change/ihp.sdc"]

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
workload = "test=workload,cfg_period_ns=20"
# the chip feeds each supply pin at both ends, on the north and south edges (Floorplan
# and clocking, section 5); these points are the floorplan stage's supply_feeds.txt, half a
# pin width inside the ends of the TopMetal1 pins, and follow the die and the grid's pitch
sources.VDD = [
  ["TopMetal1", 59.080, 2.000],
  ["TopMetal1", 59.080, 977.020],
  ["TopMetal1", 134.680, 2.000],
  ["TopMetal1", 134.680, 977.020],
  ["TopMetal1", 210.280, 2.000],
  ["TopMetal1", 210.280, 977.020],
  ["TopMetal1", 285.880, 2.000],
  ["TopMetal1", 285.880, 977.020],
  ["TopMetal1", 361.480, 2.000],
  ["TopMetal1", 361.480, 977.020],
  ["TopMetal1", 437.080, 2.000],
  ["TopMetal1", 437.080, 977.020],
  ["TopMetal1", 512.680, 2.000],
  ["TopMetal1", 512.680, 977.020],
  ["TopMetal1", 588.280, 2.000],
  ["TopMetal1", 588.280, 977.020],
  ["TopMetal1", 663.880, 2.000],
  ["TopMetal1", 663.880, 977.020],
  ["TopMetal1", 739.480, 2.000],
  ["TopMetal1", 739.480, 977.020],
  ["TopMetal1", 815.080, 2.000],
  ["TopMetal1", 815.080, 977.020],
  ["TopMetal1", 890.680, 2.000],
  ["TopMetal1", 890.680, 977.020],
  ["TopMetal1", 966.280, 2.000],
  ["TopMetal1", 966.280, 977.020],
  ["TopMetal1", 1041.880, 2.000],
  ["TopMetal1", 1041.880, 977.020],
  ["TopMetal1", 1117.480, 2.000],
  ["TopMetal1", 1117.480, 977.020],
  ["TopMetal1", 1193.080, 2.000],
  ["TopMetal1", 1193.080, 977.020],
  ["TopMetal1", 1268.680, 2.000],
  ["TopMetal1", 1268.680, 977.020],
  ["TopMetal1", 1344.280, 2.000],
  ["TopMetal1", 1344.280, 977.020],
  ["TopMetal1", 1419.880, 2.000],
  ["TopMetal1", 1419.880, 977.020]
]
sources.VSS = [
  ["TopMetal1", 21.280, 2.000],
  ["TopMetal1", 21.280, 977.020],
  ["TopMetal1", 96.880, 2.000],
  ["TopMetal1", 96.880, 977.020],
  ["TopMetal1", 172.480, 2.000],
  ["TopMetal1", 172.480, 977.020],
  ["TopMetal1", 248.080, 2.000],
  ["TopMetal1", 248.080, 977.020],
  ["TopMetal1", 323.680, 2.000],
  ["TopMetal1", 323.680, 977.020],
  ["TopMetal1", 399.280, 2.000],
  ["TopMetal1", 399.280, 977.020],
  ["TopMetal1", 474.880, 2.000],
  ["TopMetal1", 474.880, 977.020],
  ["TopMetal1", 550.480, 2.000],
  ["TopMetal1", 550.480, 977.020],
  ["TopMetal1", 626.080, 2.000],
  ["TopMetal1", 626.080, 977.020],
  ["TopMetal1", 701.680, 2.000],
  ["TopMetal1", 701.680, 977.020],
  ["TopMetal1", 777.280, 2.000],
  ["TopMetal1", 777.280, 977.020],
  ["TopMetal1", 852.880, 2.000],
  ["TopMetal1", 852.880, 977.020],
  ["TopMetal1", 928.480, 2.000],
  ["TopMetal1", 928.480, 977.020],
  ["TopMetal1", 1004.080, 2.000],
  ["TopMetal1", 1004.080, 977.020],
  ["TopMetal1", 1079.680, 2.000],
  ["TopMetal1", 1079.680, 977.020],
  ["TopMetal1", 1155.280, 2.000],
  ["TopMetal1", 1155.280, 977.020],
  ["TopMetal1", 1230.880, 2.000],
  ["TopMetal1", 1230.880, 977.020],
  ["TopMetal1", 1306.480, 2.000],
  ["TopMetal1", 1306.480, 977.020],
  ["TopMetal1", 1382.080, 2.000],
  ["TopMetal1", 1382.080, 977.020],
  ["TopMetal1", 1457.680, 2.000],
  ["TopMetal1", 1457.680, 977.020]
]

# what the metal-only change keeps of the base: its signed-off database (after fill, final
# and the flow's ECO stage), every cell in its place, fill included, the clock tree, the
# ports, pins, pin order and outline, and every shape on the held masks (Architecture
# plan, section 9)
[frozen]
start = "build/ihp_r13/eco/dsp_core.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2"]
reason = "release 1.3 metal-only change (XERR, REV 0x11): spare cells of island c3r5 (eleven gates and the flop spare_c3r5_flop0) and the revision tie-high of bit 0 are reconnected, no cell is added, removed, moved or resized, and the touched nets are routed on Metal1 to Metal4 under the held masks"

# the change's own targets (release 1.3): no cell added, removed, moved or resized; no more
# nets rerouted than the forecast: the edit's touched nets (build/r13m/ihp/edit/
# touched_nets.txt: 14 tapped nets of the base, 4 spare tie nets that lose pins, the 2
# nets of REV bit 0 and 11 new gate outputs, 31) and the 2 nets of the base routed again
# for pin access (r13/change/ihp_access_nets.txt), 33 in all; the plan's forecast was
# about fifteen; setup and hold no more than 20 ps under the base's sign-off and at least
# +10 ps (base, run r13-1: setup +316.78 ps, hold +60.48 ps)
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
max = 33

[[goal]]
figure = "setup_slack_ns"
min = 0.2968

[[goal]]
figure = "hold_slack_ns"
min = 0.0405

[[goal]]
figure = "router_violations"
max = 0
