source [file dirname [info script]]/../flow/lib/platform.tcl

read_platform_layout
read_def $::env(PICTURE_LAYOUT)

# SAVE
# The picture shows the block's bounding box with a margin of 5% of its shorter side. The area is given
# because the view, whose repaints wait for the script to end, is not yet fitted to the layout.
set block [ord::get_db_block]
set box [$block getBBox]
set margin [expr {int(0.05 * min([$box getDX], [$box getDY]))}]
set area {}
foreach edge [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] {
    lappend area [ord::dbu_to_microns $edge]
}

# At 0.25 um a pixel a row of cells (0.27 um) is one pixel tall, the least at which the cells are drawn. The
# supply nets are hidden, because their straps would cover the cells and the macros.
save_image -resolution 0.25 -area $area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_IMAGE)
exit
