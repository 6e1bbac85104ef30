# release 1.1: what the ECO keeps of the release 1.0 layout
# written by eco/frozen_table.py from build/eco1/ihp/eco/eco_report.txt; do not edit by hand

[frozen]
start = "build/ihp/eco/dsp_core.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 ECO (dsp_core interface, section 12): the cells listed are the registers and clock buffers that the change adds to the clock tree: the 29 registers that hold write data bits 31:3 on cfg_clk, which release 1.0 does not have (it reads bits 2:0 only), and the leaf buffers that clock them (IHP: within the fanout limit of 8); the hand edit of the counters takes out no cell of the release"
except = [
  "rebuffer56216",
  "rebuffer65483",
  "rebuffer67811",
  "eco1_clkbuf_30",
  "eco1_clkbuf_31",
  "eco1_clkbuf_32",
  "eco1_clkbuf_33",
  "u_cfg.hold_wdata[10]$_DFF_P_",
  "u_cfg.hold_wdata[11]$_DFF_P_",
  "u_cfg.hold_wdata[12]$_DFF_P_",
  "u_cfg.hold_wdata[13]$_DFF_P_",
  "u_cfg.hold_wdata[14]$_DFF_P_",
  "u_cfg.hold_wdata[15]$_DFF_P_",
  "u_cfg.hold_wdata[16]$_DFF_P_",
  "u_cfg.hold_wdata[17]$_DFF_P_",
  "u_cfg.hold_wdata[18]$_DFF_P_",
  "u_cfg.hold_wdata[19]$_DFF_P_",
  "u_cfg.hold_wdata[20]$_DFF_P_",
  "u_cfg.hold_wdata[21]$_DFF_P_",
  "u_cfg.hold_wdata[22]$_DFF_P_",
  "u_cfg.hold_wdata[23]$_DFF_P_",
  "u_cfg.hold_wdata[24]$_DFF_P_",
  "u_cfg.hold_wdata[25]$_DFF_P_",
  "u_cfg.hold_wdata[26]$_DFF_P_",
  "u_cfg.hold_wdata[27]$_DFF_P_",
  "u_cfg.hold_wdata[28]$_DFF_P_",
  "u_cfg.hold_wdata[29]$_DFF_P_",
  "u_cfg.hold_wdata[30]$_DFF_P_",
  "u_cfg.hold_wdata[31]$_DFF_P_",
  "u_cfg.hold_wdata[3]$_DFF_P_",
  "u_cfg.hold_wdata[4]$_DFF_P_",
  "u_cfg.hold_wdata[5]$_DFF_P_",
  "u_cfg.hold_wdata[6]$_DFF_P_",
  "u_cfg.hold_wdata[7]$_DFF_P_",
  "u_cfg.hold_wdata[8]$_DFF_P_",
  "u_cfg.hold_wdata[9]$_DFF_P_",
]
