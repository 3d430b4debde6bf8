include = ["signoff/essexite_iq.limits.toml", "signoff/essexite_iq.common.toml", "signoff/essexite_iq.fp_limit.toml"]
design = "build/fp_limit/src/design.json"

[files]
synth = "build/fp_limit/synth/essexite_iq.v"
def = "build/fp_limit/strip/final.def"
gds = "build/fp_limit/strip/final.gds"

[frozen]
start = "build/strip/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is an ECO on the released routed database of strip: no released cell moves, and ports, pins and outline stay"
