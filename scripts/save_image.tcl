foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# The supply grid would hide the cells.
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
