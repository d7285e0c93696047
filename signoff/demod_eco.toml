include = ["signoff/demod.limits.toml", "signoff/demod.common.toml"]
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/synth/demod/synth.v"
def = "build/eco/layout/demod/final.def"
gds = "build/eco/layout/demod/final.gds"

# the routed top of release 1.0
# Its layout is the ECO's top layout byte for byte, and sign-off takes a
# start equal to the final layout for an error, so the start is 1.0's
# netlist and the check holds ports and netlist. The own check eco-top-kept
# holds placement, pins and outline through the DEF itself.
[frozen]
start = "build/layout/demod/views/demod.v"
keep = ["ports", "netlist"]
reason = "only the slices change in release 1.1, inside outlines and pins that stay"

# views of the slice after the ECO
[[macro]]
name = "demod_slice"
lef = "build/eco/layout/demod_slice/views/demod_slice.lef"
gds = "build/eco/layout/demod_slice/final.gds"
lib = { slow = "build/eco/layout/demod_slice/views/demod_slice_slow.lib", typical = "build/eco/layout/demod_slice/views/demod_slice_typ.lib", fast = "build/eco/layout/demod_slice/views/demod_slice_fast.lib" }
report = "build/signoff/demod_slice_eco/report.json"
