# Picture of the final layout, from the DEF

foreach lef [split $::env(LEFS)] { read_lef $lef }
read_def $::env(DEF_FILE)

# The rails and straps would hide the cells, so the picture leaves out the
# supply nets and the lowest layers.
set hidden {}
foreach layer {M1 M2 V1 V2 M8 M9 V7 V8} { lappend hidden [list "Layers/$layer" false] }
lappend hidden {"Nets/Power" false} {"Nets/Ground" false}
set options {}
foreach item $hidden { lappend options -display_option $item }
save_image -resolution 0.25 {*}$options $::env(IMAGE_FILE)
