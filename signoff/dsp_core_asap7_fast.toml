# release 1.2: the ASAP7 speed grade at 1,105.92 MHz, with release 1.1's function (grade/grade.mk);
# from release 1.7 with the register port's reset mend and REV 0x40 (r17/r17.mk)
include = "signoff/dsp_core_asap7_fast.limits.toml"
design = "designs/dsp_core_asap7_fast.json"

[files]
synth = "build/asap7_fast/synth/dsp_core.v"   # the patched RTL, synthesised at the grade's clock
def = "build/asap7_fast/eco/dsp_core.def"
gds = "build/asap7_fast/eco/dsp_core.gds"

# modes
# one file serves both: SIGNOFF_MODE holds scan_en at 0 in func and at 1 in shift; it also
# bounds the counters' crossing of release 1.1
[[mode]]
name = "func"
sdc = ["constraints/asap7_fast/flow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asap7_fast/flow.sdc"]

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

# the grade's own goals (release 1.2): setup and hold at least +10 ps in sign-off, at every
# corner and in both modes (release 1.0's hold margin of +11.2 ps is thin), and no
# violation left by the router
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "router_violations"
max = 0
