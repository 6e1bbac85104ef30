# release 1.4: the low-power IHP base (Architecture plan, section 10), release 1.3's change
# written into the RTL with REV 0x20 and the power changes, built in full with the spare
# islands (each with its own clock gate, GATE on the core reset: flow/ihp_lp/spares.plan),
# the revision ties, the grid at the pass-through columns and the power recovery stage
# (r14/layout.mk)
include = ["signoff/dsp_core_ihp_lp.limits.toml", "signoff/dsp_core_ihp.decks_$decks.toml"]
design = "designs/dsp_core_ihp_lp.json"

# the deck set: main (the kit's main rules, as at a release) or, with -D decks=extra, the
# main and the extra rules; the layout stage read: recover (the level's last stage, the
# power recovery), or with -D stage=eco the ECO stage before it (make r14-layout
# RECOVER=0), or with -D stage=gate_probe the spare
# gate's dry run (make r14-gate-probe), whose function is not the RTL's: time it alone
# (--only timing); the layout's folder: build/ihp_lp, or another that R14_LAYOUT gave a
# trial (make r14-layout R14_LAYOUT=...), as -D layout=...
[vars]
decks = "main"
stage = "recover"
layout = "build/ihp_lp"

[files]
synth = "$layout/synth/dsp_core.v"
def = "$layout/$stage/dsp_core.def"
gds = "$layout/$stage/dsp_core.gds"

# modes
# one set serves both: SIGNOFF_MODE holds scan_en at 0 in func and at 1 in shift; release
# 1.1's ECO file bounds the counters' crossing, the level's file XERR's clear
[[mode]]
name = "func"
sdc = ["constraints/ihp/flow.sdc", "eco/constraints/ihp.sdc", "flow/ihp_lp/crossing.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ihp/flow.sdc", "eco/constraints/ihp.sdc", "flow/ihp_lp/crossing.sdc"]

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
reason = "access words held stable from the request until the acknowledge; the clk side loads them through a clock gate enabled by the synchronised request, and the counters CYCLES and MACS take the held write word through a select driven by the performed access, which follows from the same synchroniser (release 1.1); XERR's clear takes write data bit 3 through a gate enabled by the same performed access (release 1.3's change, in the RTL since release 1.4)"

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
# the limits set the run, mode, corner and start of the window (workload, mode, corner,
# from_ns), and no end is set here (design review, DR-18)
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

# the level's own goals (Architecture plan, section 10; design review, DR-20 and DR-21):
# the base's margins for a later metal-only change, setup at least +226.6 ps (no more than
# 50 ps under release 1.0's +276.6 ps, run release-1.0) and hold at least +30 ps in
# sign-off; no violation left by the router; and the drop of each rail within the block's
# share (Floorplan and clocking, 5.4: 0.67% of 1.2 V on IHP, 0.667%). ir_drop_pct is the
# larger of the two rails' drops, so its bound holds each rail
[[goal]]
figure = "setup_slack_ns"
min = 0.2266

[[goal]]
figure = "hold_slack_ns"
min = 0.030

[[goal]]
figure = "router_violations"
max = 0

[[goal]]
figure = "ir_drop_pct"
max = 0.667
