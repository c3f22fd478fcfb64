# OUTLINE
# The die is about 396 um wide: a core of 7256 sites inside a margin of 2.16 um, a multiple of the row, site
# and M3 to M5 track pitches. Its height holds a bank, the band of about 60 um along the north edge and the
# margins, in whole rows; with banks sized from the first routed bank that is 268.65 um, about 3:2.
set site_width 0.054
set row_height 0.27
set margin 2.16
set band_height 60.0
set bank_master [[ord::get_db] findMaster filter_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set core_width [expr {7256 * $site_width}]
set core_height [expr {ceil(($bank_height + $band_height - $margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $flow_platform/openRoad/make_tracks.tcl
source $flow_block_dir/setup.tcl

# KEEP-OUT
# The tile's process monitor and thermal diode take the 30 x 30 um south-east corner on every layer.
set keepout [list [expr {$die_width - 30}] 0 $die_width 30]
create_blockage -region $keepout
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create [ord::get_db_block] $layer {*}[lmap value $keepout {ord::microns_to_dbu $value}]
}

# BANKS
# The four banks stand in a row on the south edge of the core, u_bank0 in the west, with channels of about
# 8 um, the row centred on the die. Their origins lie on a 0.432 um grid, which every site and track pitch
# from M1 to M5 divides, so the banks' pins fall on the top's tracks. u_bank3 stands 32.4 um higher to clear
# the keep-out.
set grid 0.432
set bank_pitch [expr {ceil(($bank_width + 8.0) / $grid) * $grid}]
set bank_west [expr {round(($die_width - 3 * $bank_pitch - $bank_width) / 2 / $grid) * $grid}]
set bank_raise [expr {15 * 2.16}]
set bank_north [expr {$margin + $bank_height}]
foreach inst [block_macros] {
    if {![regexp {^u_bank(\d+)$} [$inst getName] -> bank]} continue
    set south [expr {$margin + ($bank == 3 ? $bank_raise : 0)}]
    place_macro -macro_name [$inst getName] -orientation R0 -exact \
        -location [list [expr {$bank_west + $bank * $bank_pitch}] $south]
}

# RETRY LIST
# The two retry-list macros stand back to back in the middle of the band, on its south side, with their pins
# facing the grant arbiter and ingress logic at either side. The band north of them keeps its full width for
# the mesh ports' registers. The pair's middle lies 0.41 um east of a pair of the band's M5 straps (5.4 um
# pitch), so that no strap ends on one of the macros' M4 supply pins, where it would get no via.
set strap_pitch 5.4
set strap_offset 1.0
set band_south [expr {ceil(($bank_north + 2.0) / 0.048) * 0.048}]
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x64] getWidth]]
set strap_start [expr {$margin + $strap_offset + 0.412}]
set middle [expr {$strap_start + round(($die_width / 2 - $sram_width - $strap_start) / $strap_pitch) * $strap_pitch + $sram_width}]
foreach inst [block_macros] {
    if {![regexp {^u_retry_ram_(low|high)\.u_macro$} [$inst getName] -> half]} continue
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    if {$half eq "low"} {
        place_macro -macro_name [$inst getName] -orientation R0 -location [list [expr {$middle - $width}] $band_south]
    } else {
        place_macro -macro_name [$inst getName] -orientation MY -location [list $middle $band_south]
    }
}
foreach inst [block_macros] {
    $inst setPlacementStatus FIRM
}
check_macros

# ROWS
# The top's cells stand in the band alone: rows south of the banks' north edge go, which leaves the channels
# between the banks, the strips beside them and the keep-out to wires.
foreach row [[ord::get_db_block] getRows] {
    if {[ord::dbu_to_microns [[$row getBBox] yMin]] < $bank_north} {
        odb::dbRow_destroy $row
    }
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

# POWER GRID
# Rails and M5 straps serve the band's cells. M6 straps cross the whole die and land on the banks' M5 supply
# pins; M7 straps join them to an M8 and M9 mesh, where the chip's grid lands on each M9 strap every 40 um.
# Each bank draws 46 mW through this grid. With M7 every 21.6 um and M8 and M9 every 20 um the drop at the
# banks reached 4.6% of VDD, most of it along the thin M9 and M7 straps, so those straps stand twice as dense.
# M8 and M9 carry no signal, and the deck allows them no wider than 2 um. Vias between M6 and M7, and between
# M8 and M9, need a wider cut pitch than pdngen's default to meet the spacing rules of those via layers.
#
# Sign-off feeds each bank's current into the middle and the two ends of every M5 supply pin, so the drop at a
# bank also grows with the length of pin between those points and the nearest M6 strap of its rail. Each VSS
# and VDD pair of M6 straps is centred on the banks' mid-height, which leaves every rail 0.19 um from the
# middle of the pins. u_bank3 keeps that phase only while its raise is a whole number of M6 pitches.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
set m6_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
if {abs($bank_raise / $m6_pitch - round($bank_raise / $m6_pitch)) > 1e-6} {
    error "power grid: the raise of u_bank3 is not a whole number of M6 pitches"
}
set m6_offset [format %.3f [expr {fmod($bank_height / 2 - ($m6_width + $m6_spacing) / 2, $m6_pitch)}]]
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name banks -macro -cells filter_bank -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M5 M6}

define_pdn_grid -name srams -macro -cells $flow_memories -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}

# The band's M5 straps stop 2 um short of each bank's north edge. The wires to the banks' pins come down on
# M5 there, and a strap ending right at the edge left them too little room beside its end.
set block [ord::get_db_block]
set strips {}
foreach inst [block_macros] {
    if {![regexp {^u_bank\d+$} [$inst getName]]} continue
    set box [$inst getBBox]
    lappend strips [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
        [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + [ord::microns_to_dbu 2.0]}]]
}
pdngen
foreach strip $strips {
    odb::dbObstruction_destroy $strip
}
check_supplies

# PINS
# Mesh ports on the north edge over the middle of the band. AXI4-Lite, clocks, resets and scan on the west
# edge of the band, the clocks in its middle, each on the least width that M6's width table allows. The pins
# stand where release 1.0 put them, which the chip's floorplan takes from its abstract: pins.tsv holds each
# pin's layer and shape, written from that release's final layout by scripts/pin_plan.py. A pin placer would
# move them with every change of the netlist.
set block [ord::get_db_block]
set file [open $flow_block_dir/pins.tsv]
set placed 0
foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign [split $line \t] name layer_name xmin ymin xmax ymax
    set bterm [$block findBTerm $name]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
        error "pins: $name on $layer_name names no port or no layer"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer {*}[lmap value [list $xmin $ymin $xmax $ymax] { ord::microns_to_dbu $value }]
    $pin setPlacementStatus FIRM
    incr placed
}
close $file
foreach bterm [$block getBTerms] {
    if {![[$bterm getNet] isSpecial] && ![llength [$bterm getBPins]]} {
        error "pins: [$bterm getName] has no place in pins.tsv"
    }
}
puts "pins: $placed signal pins placed from pins.tsv"
