source [file dirname [info script]]/../lib/stage.tcl

open_stage
global_placement -timing_driven -density $placement_density
save_stage
