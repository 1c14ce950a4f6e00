# run in openroad, which reads the layout as DEF
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, macros and signal pins; no supply straps, taps or cell pins
set hidden {
    "Nets/Power" "Nets/Ground" "Instances/Physical/*" "Misc/Instances/Pins"
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_PNG)
