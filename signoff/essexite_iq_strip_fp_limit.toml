include = ["signoff/essexite_iq.limits.toml", "signoff/essexite_iq.common.toml", "signoff/essexite_iq.fp_limit.toml"]
design = "build/fp_limit/src/design.json"

[files]
synth = "build/fp_limit/synth/essexite_iq.v"
def = "build/fp_limit/strip/final.def"
gds = "build/fp_limit/strip/final.gds"

# own targets of the ECO and its repair stage, derived in the records of the runs: no released cell moved or
# resized, at most 750 cells added (the change list's 311, a repair cell for each of its 311 output nets, 72
# masked picker pins and 20 scan and clock pins, and the scan_en port buffer with its hold buffers, at most 20,
# rounded up), at most the 60 released gates of the old read multiplexer and request fan-out removed, and at
# most 2,250 rerouted nets, three for each added cell (the cell's own output, the net that it joins or splits,
# and one routed neighbour that the router rips up where the cell takes a free site); the routed nets that the
# M7 straps over the macros displace, 127 in base and 95 in strip, fit in what the 557 and 716 cells added leave
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 750

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 2250

[frozen]
start = "build/strip/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is an ECO on the released routed database of strip: no released cell moves, and ports, pins and outline stay; the exceptions are the released gates that the change leaves without loads, and the new registers and clock gate that join the clock tree"
# the new registers, clock gate and its two leaf buffers, added to the clock tree at its leaves, and the gates of
# the register port's old read multiplexer and the buffers of the picker's old request fan-out, which the change
# leaves without loads and removes
except = ["fp_limit_eco_clkbuf_*", "u_entries.fp_hold$_SDFF_PP0_", "u_regport.held_wdata[3]$_DFFE_PP_",
  "u_regport.u_core.mode[3]$_SDFFE_PP0P_", "u_regport.u_core.u_fphold.*", "_102434_", "_102435_", "_102437_",
  "_102438_", "_102439_", "_102440_", "_102441_", "_102442_", "_102443_", "_102444_", "_102445_", "_102446_",
  "_102447_", "_102448_", "_102449_", "_102450_", "_085248_", "_085251_", "_085253_", "_085254_", "_085256_",
  "_085258_", "_085259_", "_085261_", "_085263_", "_085264_", "_085266_", "_085268_", "_085269_", "_085270_",
  "_102433_", "_102436_", "_085247_", "_085249_", "_085250_", "_085252_", "_085255_", "_085257_", "_085260_",
  "_085262_", "_085265_", "_085267_", "_095379_", "_085169_", "_085172_", "_085246_"]
