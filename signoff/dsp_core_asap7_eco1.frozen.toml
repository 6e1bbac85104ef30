# release 1.1: what the ECO keeps of the release 1.0 layout
# written by eco/frozen_table.py from build/eco1/asap7/eco/eco_report.txt; do not edit by hand

[frozen]
start = "build/asap7/eco/dsp_core.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 ECO (dsp_core interface, section 12): the cells listed are the release's own fan-in cones of the counters CYCLES and MACS and of their clock gates' enables, which drive nothing once the patched RTL's cones are in, and the registers and clock buffers that the change adds to the clock tree: the 29 registers that hold write data bits 31:3 on cfg_clk, which release 1.0 does not have (it reads bits 2:0 only), and on IHP the leaf buffers that clock them within the fanout limit of 8"
except = [
  "_29727_",
  "_29728_",
  "_29729_",
  "_29730_",
  "_29731_",
  "_29732_",
  "_29733_",
  "_29734_",
  "_29735_",
  "_29736_",
  "_29737_",
  "_29738_",
  "_29739_",
  "_29740_",
  "_29741_",
  "_29742_",
  "_29743_",
  "_29744_",
  "_29745_",
  "_29746_",
  "_29747_",
  "_29748_",
  "_29749_",
  "_30564_",
  "_30565_",
  "_30567_",
  "_30698_",
  "_30721_",
  "_30722_",
  "_30723_",
  "_30724_",
  "_30725_",
  "_30726_",
  "_30727_",
  "_30728_",
  "_30729_",
  "_30730_",
  "_30731_",
  "_30732_",
  "_30982_",
  "_31412_",
  "_31537_",
  "_31538_",
  "_45292_",
  "_45707_",
  "_51020_",
  "_51021_",
  "_51022_",
  "_51023_",
  "_51024_",
  "_51025_",
  "_51026_",
  "_51027_",
  "_51028_",
  "_51029_",
  "_51030_",
  "_51031_",
  "_51032_",
  "_51033_",
  "_51034_",
  "_51035_",
  "_51036_",
  "_51037_",
  "_51038_",
  "_51039_",
  "_51040_",
  "_51041_",
  "_51042_",
  "_51043_",
  "_51044_",
  "_51045_",
  "_51046_",
  "_51047_",
  "_51048_",
  "_51049_",
  "_51050_",
  "_51051_",
  "_51052_",
  "_51053_",
  "_51054_",
  "_51055_",
  "_51056_",
  "_51057_",
  "_51058_",
  "_51059_",
  "_51060_",
  "_51061_",
  "_51062_",
  "_51063_",
  "_51064_",
  "_51065_",
  "_51066_",
  "_51067_",
  "_51068_",
  "_51069_",
  "_51070_",
  "_51071_",
  "_51072_",
  "_51073_",
  "_51074_",
  "_51075_",
  "_51076_",
  "_51077_",
  "_51078_",
  "_51079_",
  "_51080_",
  "_51081_",
  "_51082_",
  "_51083_",
  "_51084_",
  "_51085_",
  "_51086_",
  "_51087_",
  "_51088_",
  "_51089_",
  "_51090_",
  "_51091_",
  "_51092_",
  "_51093_",
  "_51094_",
  "_51095_",
  "_51096_",
  "_51097_",
  "_51098_",
  "_51099_",
  "_51100_",
  "_51101_",
  "_51102_",
  "_51103_",
  "_51104_",
  "_51105_",
  "_51106_",
  "_51107_",
  "_51108_",
  "_51109_",
  "_51110_",
  "_51111_",
  "_51112_",
  "_51113_",
  "_51114_",
  "_51115_",
  "_51116_",
  "_51117_",
  "_51118_",
  "_51119_",
  "_51120_",
  "_51121_",
  "_51122_",
  "_51123_",
  "_51124_",
  "_51125_",
  "_51126_",
  "_51127_",
  "_51128_",
  "_51129_",
  "_51130_",
  "_51131_",
  "_51132_",
  "_51133_",
  "_51134_",
  "_51135_",
  "_51136_",
  "_51137_",
  "_51138_",
  "_51139_",
  "_51140_",
  "_51141_",
  "_51142_",
  "_51143_",
  "_51144_",
  "_51145_",
  "_51146_",
  "_51147_",
  "_51148_",
  "_51149_",
  "_51150_",
  "_51151_",
  "_51152_",
  "_51153_",
  "_51154_",
  "_51155_",
  "_51156_",
  "_51157_",
  "_51158_",
  "_51159_",
  "eco1_clkbuf_397",
  "eco1_clkbuf_398",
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
