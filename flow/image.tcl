# ====================================================================
# image.tcl    Layout and clock pictures from the final DEF
# ====================================================================

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

set resolution $::env(IMAGE_RESOLUTION)

# The straps and fill would hide the cells and wires
set plain [list \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false}]

save_image -resolution $resolution {*}$plain $::env(IMAGE_OUT)

# Clock nets alone, to show the trunk and the tree
save_image -resolution $resolution {*}$plain \
    -display_option {Nets/Signal false} \
    $::env(IMAGE_CLOCK_OUT)
