foreach lef $::env(PNR_LEFS) {
  read_lef $lef
}
read_def $::env(PNR_DEF)

# VIEW
# The supply straps are hidden so the cells and keep-outs show. The options go to save_image,
# which applies them without the GUI.
set hidden {}
foreach option {Layers/Metal5 Layers/TopMetal1 Layers/TopMetal2 Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $option false]
}
set width 1200
if {[info exists ::env(PNR_PICTURE_WIDTH)]} {
  set width $::env(PNR_PICTURE_WIDTH)
}
save_image -width $width {*}$hidden $::env(PNR_PICTURE)
