# release 1.1: the counter change as an ECO on the release 1.0 database (eco/eco.mk)
include = ["signoff/dsp_core_ihp.limits.toml", "signoff/dsp_core_ihp.decks_$decks.toml", "signoff/dsp_core_ihp_eco1.frozen.toml"]
design = "designs/dsp_core_ihp_eco1.json"

# the deck set: main (the kit's main rules, as at a release) or, with -D decks=extra, the
# main and the extra rules
[vars]
decks = "main"

[files]
synth = "build/eco1/ihp/synth/dsp_core.v"   # the patched RTL, resynthesised
def = "build/eco1/ihp/eco/dsp_core.def"
gds = "build/eco1/ihp/eco/dsp_core.gds"

# modes
# one file serves both: SIGNOFF_MODE holds scan_en at 0 in func and at 1 in shift; the ECO's
# file bounds the counters' new crossing
[[mode]]
name = "func"
sdc = ["constraints/ihp/flow.sdc", "eco/constraints/ihp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ihp/flow.sdc", "eco/constraints/ihp.sdc"]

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

# the ECO's own targets (release 1.1). The edit foretells its cells (eco/flow/apply.tcl,
# before any repair): the hand edit's cells and the plan's copies for the held write
# word (202), the 29 new held write-data registers, 4 clock leaf buffers and a port
# buffer for each of the 29 new inputs, 264 in all; and the release's cells that feed
# only pins that the edit moves (3: the scan-enable buffers that fed only the counters'
# registers). Each count may reach twice its forecast.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 528

[[goal]]
figure = "cells_removed"
max = 6

# setup and hold no more than 20 ps under release 1.0's sign-off (+276.6 ps setup at the slow
# corner, +59.1 ps hold, run release-1.0)
[[goal]]
figure = "setup_slack_ns"
min = 0.2566

[[goal]]
figure = "hold_slack_ns"
min = 0.0391

[[goal]]
figure = "router_violations"
max = 0

[[goal]]
figure = "drc_violations"
max = 0

# static drop no worse than release 1.0's on the worse rail, as the release records it
# (README, targets and results: 0.668% VDD, 0.575% VSS, run release-1.0), as the release's slack
# figures above are taken; sign-off compares its own finer figure with that bound. Each
# rail alone is compared at the recorded digits by checks/drop_per_rail.py in make
# eco1-signoff. Finer than those digits the figure follows the layout as well as the
# current: with release 1.0's currents and metal unchanged, a fill made anew around the
# new cells moved ASAP7's VDD drop from 5.74 to 5.95 mV (Release 1.1 ECO, section 3)
[[goal]]
figure = "ir_drop_pct"
max = 0.668

# the [frozen] table is written from the ECO's report (eco/frozen_table.py)
[[rebuilt]]
committed = "signoff/dsp_core_ihp_eco1.frozen.toml"
built = "build/eco1/ihp/eco/frozen.toml"
