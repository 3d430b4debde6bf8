# release 1.0: its bench runs and its unread inputs

# the pointer-read and clock-gate checks bind to the macro and clock gate cells, which the bench may not reach,
# so they run as a second bench of the same runs; the command counts it for coverage and mutants, but not at a
# release
[[extra_bench]]
top = "essexite_iq_tb"
files = ["tb/*.sv", "tests/power/essexite_iq_power.sv"]
plusargs = ["+test=workload +seed=1",
  "+test=latency",
  "+test=flush +seed=2",
  "+test=cam_full",
  "+test=skid",
  "+test=rows",
  "+test=pending_bank",
  "+test=dead_load",
  "+test=reset_core",
  "+test=reset_reg",
  "+test=modes +seed=3",
  "+test=regport"]

[[allow]]
what = "unread_input"
names = ["reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]",
  "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]",
  "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]",
  "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
  "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the mode register holds three bits and a write to a counter clears it whatever the data, so the register map ignores the other write bits"
