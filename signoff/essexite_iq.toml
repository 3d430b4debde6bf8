include = ["signoff/essexite_iq.limits.toml", "signoff/essexite_iq.common.toml", "signoff/essexite_iq.release_1_0.toml"]
design = "design.json"

[files]
synth = "build/synth/essexite_iq.v"
def = "build/base/final.def"
gds = "build/base/final.gds"
