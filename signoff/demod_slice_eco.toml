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

# at most 2% of the start's 29,237 cells, fill aside
[[goal]]
figure = "cells_moved"
max = 584

# The change alone rewires 3,896 nets, 13% of the start's 29,613: every sum
# bit of the 18 saturating tap adders changes, so the 3,049 new cells each
# drive a new net, 288 register inputs move to them and 559 kept nets gain
# or lose loads. The repair's buffers and the router's rip-up of neighbouring
# wires in the crowded tap file column add the rest, so the goal is 30% and
# not 5%.
[[goal]]
figure = "nets_rerouted"
max = 8884
