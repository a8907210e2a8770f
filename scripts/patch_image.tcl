foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# The DEF holds the changed nets alone, drawn over the cells.
save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(IMAGE)
