source [file dirname [info script]]/../flow/lib/platform.tcl

read_platform_layout
read_def $::env(PICTURE_LAYOUT)

# At 0.25 um a pixel a row of cells (0.27 um) is one pixel tall, the least at which the cells are drawn. The
# supply nets are hidden, because their straps would cover the cells and the macros.
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_IMAGE)
