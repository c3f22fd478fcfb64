set flow_platform $::env(FLOW_PLATFORM)
set flow_corners {slow SS typical TT fast FF}

# The two SRAM shapes of the new release, and nothing else of the kit's memories
set flow_memories {fakeram_256x64 fakeram_32x46}

# Cells without a scan twin, with an asynchronous control or a falling edge, and the kit's slow and
# crowded sizes, are never placed by a repair. SLVT is freed only where timing repair needs it.
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_SL}

proc read_platform_layout {} {
    global flow_platform flow_memories
    read_lef $flow_platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL} {
        read_lef $flow_platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach memory $flow_memories {
        read_lef $flow_platform/lef/$memory.lef
    }
    if {[info exists ::env(FLOW_BLOCKS)]} {
        foreach block $::env(FLOW_BLOCKS) {
            read_lef $::env(FLOW_BLOCK_VIEWS)/$block.lef
        }
    }
}

# One corner, or several in one session (slow and fast, for hold repair at both)
proc read_platform_timing {corners} {
    global flow_platform flow_corners flow_memories
    set several [expr {[llength $corners] > 1}]
    if {$several} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set option [expr {$several ? [list -corner $corner] : {}}]
        set process [dict get $flow_corners $corner]
        set lib $flow_platform/lib/NLDM
        foreach vt {LVT SLVT} {
            read_liberty {*}$option $lib/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
            read_liberty {*}$option $lib/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
            read_liberty {*}$option $lib/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
            read_liberty {*}$option $lib/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
            read_liberty {*}$option $lib/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        }

        # The SRAM views are typical only and serve every corner; the SDC derates them twice as much.
        foreach memory $flow_memories {
            read_liberty {*}$option $lib/$memory.lib
        }

        if {[info exists ::env(FLOW_BLOCKS)]} {
            foreach block $::env(FLOW_BLOCKS) {
                read_liberty {*}$option $::env(FLOW_BLOCK_VIEWS)/${block}_$corner.lib
            }
        }
    }
}

# Timing repair may use SLVT cells once the clock tree stands.
proc allow_slvt {} {
    global flow_dont_use
    unset_dont_use *_ASAP7_75t_SL
    set_dont_use [lsearch -all -inline -not -exact $flow_dont_use *_ASAP7_75t_SL]
}

# Hold repair may use the kit's delay cells, which the rule against the slow xp sizes bars elsewhere: one delay
# cell mends an end that would take two to four buffers.
set flow_delay_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc allow_delay_cells {allowed} {
    global flow_delay_cells
    set cells [get_lib_cells [lmap cell $flow_delay_cells { string cat */ $cell }]]
    if {$allowed} {
        unset_dont_use $cells
    } else {
        set_dont_use $cells
    }
}

proc read_parasitic_settings {} {
    global flow_platform
    source $flow_platform/setRC.tcl
}
