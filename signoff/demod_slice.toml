include = ["signoff/demod_slice.limits.toml", "signoff/demod_slice.common.toml"]
design = "designs/demod_slice.json"

[files]
synth = "build/synth/demod_slice/synth.v"
def = "build/layout/demod_slice/final.def"
gds = "build/layout/demod_slice/final.gds"

