source [file dirname [info script]]/../lib/stage.tcl
source [file dirname [info script]]/../lib/spares.tcl

open_stage

# SPARE CELLS
# Placed and fixed ahead of global placement, so that the placer works around them. Where the block's settings
# ask for them near the densest logic, a trial placement first shows where that is, and is then discarded.
if {$spare_spread eq "dense"} {
    set unplaced [lmap inst [[ord::get_db_block] getInsts] { expr {[$inst isPlaced] ? [continue] : $inst} }]
    global_placement -density $placement_density
    set points [spare_dense_points $spare_clusters]
    foreach inst $unplaced {
        $inst setPlacementStatus NONE
    }
} else {
    set points [spare_even_points $spare_clusters]
}
place_spare_cells $points $spare_clock scan_en

global_placement -timing_driven -density $placement_density
save_stage
