source [file dirname [info script]]/../flow/lib/platform.tcl

read_platform_layout
read_def $::env(PICTURE_LAYOUT)

# CLOCK NETS
# Every net of the clock from its pin through buffers and inverters: the trunk to the banks and the delay
# chains behind its stops in the first highlight colour, the rest of the tree in the second. Highlights need the
# GUI, which runs without a display here.
set block [ord::get_db_block]
set queue [list [[$block findBTerm $::env(PICTURE_CLOCK)] getNet]]
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set group [expr {[regexp {_(trunk|delay)_} [$net getName]] ? 0 : 1}]
    select -type Net -name [$net getName] -highlight $group
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}
puts "clock picture: [dict size $seen] nets of $::env(PICTURE_CLOCK)"

# SAVE
set box [$block getBBox]
set margin [expr {int(0.05 * min([$box getDX], [$box getDY]))}]
set area {}
foreach edge [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] {
    lappend area [ord::dbu_to_microns $edge]
}
save_image -resolution 0.25 -area $area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(PICTURE_IMAGE)
exit
