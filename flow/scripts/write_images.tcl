# layout pictures
# drawn from the level's DEF, in the open layout tool
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, macros, fences and the upper supply layers, without signal wiring
# unless the level is routed
set plain {{Misc/Regions true} {Misc/Instances/Names true}}
if { !$::env(IMAGE_ROUTED) } {
  lappend plain {Nets/Signal false} {Nets/Clock false} {Layers/Metal1 false} {Layers/Metal2 false} \
    {Layers/Metal3 false} {Layers/Metal4 false}
}
foreach layer $::env(IMAGE_HIDDEN_LAYERS) {
  lappend plain [list Layers/$layer false]
}
set options {}
foreach option $plain {
  lappend options -display_option $option
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)

# estimated congestion of the placement over the same view
if { $::env(IMAGE_ROUTED) } {
  exit
}
lappend options -display_option {{Heat Maps/Estimated Congestion (RUDY)} true}
lappend options -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_CONGESTION)
