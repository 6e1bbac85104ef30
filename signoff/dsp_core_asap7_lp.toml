# release 1.5: the low-power ASAP7 base (Architecture plan, section 11), release 1.4's RTL
# (XERR, REV 0x20 and release 1.4's power measures) with the ASAP7 wrappers, built in full
# with the spare islands of release 1.3's ASAP7 plan (flow/asap7_lp/spares.plan), the
# revision ties, the grid at the pass-through columns and the power recovery stage
# (r15/layout.mk). Modes, crossings and the rest are the release 1.3 base's
# (signoff/dsp_core_asap7_r13.toml), with the crossing of XERR's clear added
# (flow/asap7_lp/crossing.sdc)
include = "signoff/dsp_core_asap7_lp.limits.toml"
design = "designs/dsp_core_asap7_lp.json"

# the layout stage read: recover (the level's last stage, the power recovery), or with
# -D stage=eco the ECO stage before it (make r15-layout RECOVER=0); the layout's folder:
# build/asap7_lp, or another that R15_LAYOUT gave a trial (make r15-layout
# R15_LAYOUT=...), as -D layout=...
[vars]
stage = "recover"
layout = "build/asap7_lp"

[files]
synth = "$layout/synth/dsp_core.v"
def = "$layout/$stage/dsp_core.def"
gds = "$layout/$stage/dsp_core.gds"

[[mode]]
name = "func"
sdc = ["constraints/asap7/flow.sdc", "eco/constraints/asap7.sdc", "flow/asap7_lp/crossing.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asap7/flow.sdc", "eco/constraints/asap7.sdc", "flow/asap7_lp/crossing.sdc"]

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
# from_ns), and no end is set here (Architecture plan, section 11).
# The chip feeds each supply pin at both ends, on the north and south edges (Floorplan
# and clocking, section 5): the release 1.3 base's points, half a pin width inside the
# ends of the M9 pins, so that the level's drop compares with the base's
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

# the level's own goals (Architecture plan, section 11): the base's margins for a later
# metal-only change, setup at least +54.5 ps (no more than 10 ps under release 1.0's
# +64.5 ps, run release-1.0) and hold at least +10 ps in sign-off, and no violation left by
# the router. The drop goal of 1.0% per rail (the block's share) is the lock's
[[goal]]
figure = "setup_slack_ns"
min = 0.0545

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "router_violations"
max = 0
