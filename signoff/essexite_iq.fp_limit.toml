# release 1.1: the patched bench's runs and the unread inputs once mode bit 3 is stored

# the pointer-read and clock-gate checks of the patched copy, as a second bench of the same runs; it adds the
# saturation of FPHOLD, which takes 131,070 cycles at least and stays out of the runs that the netlists repeat
[[extra_bench]]
top = "essexite_iq_tb"
files = ["build/fp_limit/src/tb/*.sv", "build/fp_limit/src/tests/power/essexite_iq_power.sv"]
plusargs = ["+test=workload +seed=1",
  "+test=latency",
  "+test=flush +seed=2",
  "+test=cam_full",
  "+test=skid",
  "+test=rows",
  "+test=pending_bank",
  "+test=dead_load",
  "+test=resets",
  "+test=mode_limit +seed=3",
  "+test=regport",
  "+test=fp_limit +seed=4",
  "+test=fphold_saturation +seed=6"]

[[allow]]
what = "unread_input"
names = ["reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]",
  "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]",
  "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
  "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
  "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the mode register holds four bits and a write to a counter clears it whatever the data, so the register map ignores the other write bits"
