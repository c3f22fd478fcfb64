source [file dirname [info script]]/../flow/lib/platform.tcl

read_platform_layout
read_def $::env(PICTURE_LAYOUT)

# The patch's nets in the first highlight colour and its cells in the second, over the cells alone: every other
# net is hidden. Highlights need the GUI, which runs without a display here.
set channel [open $::env(PICTURE_PATCH)]
foreach line [split [read $channel] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 4 || [string index $line 0] eq "#" || [lindex $fields 0] eq "group"} continue
    lassign $fields cell pin old new
    select -type Inst -name $cell -highlight 1
    foreach net [list $old $new] {
        if {$net ne "-"} {
            select -type Net -name $net -highlight 0
        }
    }
}
close $channel

save_image -resolution 0.04 -area $::env(PICTURE_AREA) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(PICTURE_IMAGE)
exit
