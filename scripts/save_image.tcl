foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# The supply grid would hide the cells.
set width 1200
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
