# release 1.1: what the ECO keeps of the release 1.0 layout
# written by eco/frozen_table.py from build/eco1/ihp/eco/eco_report.txt; do not edit by hand

[frozen]
start = "build/ihp/eco/dsp_core.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 ECO (dsp_core interface, section 12): the cells listed are the release's own fan-in cones of the counters CYCLES and MACS and of their clock gates' enables, which drive nothing once the patched RTL's cones are in, and the registers and clock buffers that the change adds to the clock tree: the 29 registers that hold write data bits 31:3 on cfg_clk, which release 1.0 does not have (it reads bits 2:0 only), and on IHP the leaf buffers that clock them within the fanout limit of 8"
except = [
  "_38803_",
  "_38804_",
  "_38805_",
  "_38806_",
  "_38807_",
  "_38808_",
  "_38809_",
  "_38810_",
  "_38811_",
  "_40444_",
  "_40445_",
  "_41472_",
  "_41473_",
  "_41474_",
  "_41475_",
  "_41476_",
  "_43867_",
  "_43869_",
  "_48400_",
  "_50164_",
  "_50165_",
  "_50219_",
  "_50220_",
  "_50221_",
  "_50222_",
  "_50223_",
  "_50224_",
  "_50225_",
  "_50227_",
  "_50228_",
  "_50465_",
  "_50971_",
  "_50972_",
  "_50974_",
  "_51344_",
  "_51345_",
  "_51346_",
  "_51347_",
  "_52066_",
  "_52419_",
  "_52420_",
  "_59209_",
  "_59211_",
  "_59212_",
  "_59213_",
  "_65020_",
  "_65021_",
  "_69930_",
  "_69931_",
  "_69932_",
  "_69933_",
  "_69934_",
  "_69935_",
  "_69936_",
  "_69937_",
  "_70637_",
  "_70643_",
  "_70644_",
  "_70645_",
  "_76056_",
  "_76066_",
  "_76067_",
  "_76445_",
  "_77119_",
  "_77120_",
  "_77121_",
  "_77122_",
  "_77123_",
  "_77124_",
  "_77125_",
  "_77126_",
  "_77127_",
  "_77128_",
  "_77129_",
  "_77130_",
  "_77131_",
  "_77132_",
  "_77133_",
  "_77134_",
  "_77135_",
  "_77136_",
  "_77137_",
  "_77138_",
  "_77139_",
  "_77140_",
  "_77141_",
  "_77142_",
  "_77143_",
  "_77144_",
  "_77145_",
  "_77146_",
  "_77147_",
  "_77148_",
  "_77150_",
  "_77151_",
  "_77152_",
  "_77153_",
  "_77154_",
  "_77155_",
  "_77156_",
  "_77157_",
  "_77158_",
  "_77159_",
  "_77160_",
  "_77161_",
  "_77162_",
  "_77163_",
  "_77164_",
  "_77165_",
  "_77166_",
  "_77167_",
  "_77168_",
  "_77169_",
  "_77170_",
  "_77171_",
  "_77172_",
  "_77173_",
  "_77174_",
  "_77175_",
  "_77176_",
  "_77177_",
  "_77178_",
  "_77179_",
  "_77180_",
  "_77181_",
  "_77182_",
  "_77183_",
  "_77184_",
  "_77185_",
  "_77186_",
  "_77187_",
  "_77188_",
  "_77189_",
  "_77190_",
  "_77191_",
  "_77192_",
  "_77193_",
  "_77194_",
  "_77195_",
  "_77196_",
  "_77197_",
  "_77198_",
  "_77199_",
  "_77200_",
  "_77201_",
  "_77202_",
  "_77203_",
  "_77204_",
  "_77205_",
  "_77206_",
  "_77207_",
  "_77208_",
  "_77209_",
  "_77210_",
  "_77211_",
  "_77212_",
  "_77213_",
  "_77214_",
  "_77215_",
  "_77216_",
  "_77217_",
  "_77218_",
  "_77219_",
  "_77220_",
  "_77221_",
  "_77222_",
  "_77223_",
  "_77224_",
  "_77225_",
  "_77226_",
  "_77227_",
  "_77228_",
  "_77229_",
  "_77230_",
  "_77231_",
  "_77232_",
  "_77233_",
  "_77234_",
  "_77235_",
  "_77236_",
  "_77237_",
  "_77238_",
  "_77483__5477",
  "_77484__5478",
  "_77485__5479",
  "_77486__5480",
  "_77487__5481",
  "_77488__5482",
  "_77489__5483",
  "_77490__5484",
  "_77491__5485",
  "_77492__5486",
  "_77493__5487",
  "_77494__5488",
  "_77495__5489",
  "_77496__5490",
  "_77497__5491",
  "_77498__5492",
  "rebuffer51731",
  "rebuffer64211",
  "remap69428",
  "remap69429",
  "remap69430",
  "remap69717",
  "remap69718",
  "eco1_clkbuf_476",
  "eco1_clkbuf_477",
  "eco1_clkbuf_478",
  "eco1_clkbuf_479",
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
