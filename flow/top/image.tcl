# rpm_top layout picture

source $::env(TOP_FLOW)/settings.tcl
read_db $::env(TOP_IMAGE_DB)

# Show cells and signal wires without the supply straps
save_image -width $image_width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Misc/Scale bar} true} \
    $::env(TOP_IMAGE)
