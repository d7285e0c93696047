include = ["signoff/demod.limits.toml", "signoff/demod.common.toml"]
design = "design.json"
patience = 3

[vars]
slice_views = "build/layout/demod_slice/abstract"

[files]
synth = "build/synth/demod/synth.v"
def = "build/layout/demod/final.def"
gds = "build/layout/demod/final.gds"

# views of the routed slice
[[macro]]
name = "demod_slice"
lef = "build/layout/demod_slice/views/demod_slice.lef"
gds = "build/layout/demod_slice/final.gds"
lib = { slow = "build/layout/demod_slice/views/demod_slice_slow.lib", typical = "build/layout/demod_slice/views/demod_slice_typ.lib", fast = "build/layout/demod_slice/views/demod_slice_fast.lib" }
