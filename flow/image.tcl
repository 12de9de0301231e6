# run by openroad: a picture of one stage's DEF, without the supply grid
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set options {}
foreach control {Nets/Power Nets/Ground Blockages/Routing} {
  lappend options -display_option [list $control false]
}
set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(IMAGE_PNG)
