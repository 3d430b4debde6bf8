include = ["signoff/essexite_iq.limits.toml", "signoff/essexite_iq.common.toml", "signoff/essexite_iq.release_1_0.toml"]
name = "essexite_iq_strip"
design = "design.json"

[files]
synth = "build/synth/essexite_iq.v"
def = "build/strip/final.def"
gds = "build/strip/final.gds"

[frozen]
start = "build/base/scan_stitch.v"
keep = ["ports", "logic"]
reason = "the strip revision is laid out from the scan-stitched netlist of base, with its chains, so only sizes, buffers and hold cells may differ from it"
