include = ["signoff/demod_slice.limits.toml", "signoff/demod_slice.common.toml"]
design = "build/eco/designs/demod_slice.json"

[files]
synth = "build/eco/synth/demod_slice/synth.v"
def = "build/eco/layout/demod_slice/final.def"
gds = "build/eco/layout/demod_slice/final.gds"

# the routed slice of release 1.0
[frozen]
start = "build/layout/demod_slice/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
reason = "the top of release 1.0 is routed to these pins and this outline, and no register is added, so the tree stays as built"
