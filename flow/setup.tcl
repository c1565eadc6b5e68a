# Session setup

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build_dir [file normalize $::env(BUILD_DIR)]
set report_dir $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site_name asap7sc7p5t
file mkdir $report_dir

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

source $flow_dir/$level.tcl

# Source router hooks
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

# Convert units by the technology, which holds before the floorplan
proc to_dbu {microns} {
    return [expr {round($microns * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
    return [expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

# Read another level's settings into a namespace
# They are read in an interpreter of their own, since a namespace would take globals of the same names.
proc read_settings {level} {
    set reader [interp create]
    interp eval $reader [list source $::flow_dir/$level.tcl]
    namespace eval ::$level {}
    foreach name [interp eval $reader {info vars}] {
        if {![interp eval $reader [list array exists $name]]} {
            set ::${level}::$name [interp eval $reader [list set $name]]
        }
    }
    interp delete $reader
    return ::$level
}

proc partition_dir {name} {
    return [file join [file dirname $::build_dir] $name]
}

# Read physical views
proc read_physical {} {
    global platform_dir macro_masters partitions
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
    set abstracts {}
    foreach partition $partitions {
        lappend abstracts [partition_dir $partition]/$partition.lef
    }
    if {[info exists ::facing_master]} {
        lappend abstracts [partition_dir $::facing_master]/$::facing_master.pins.lef
    }
    foreach lef $abstracts {
        if {![file exists $lef]} {
            error "missing abstract $lef: build that partition first"
        }
        read_lef $lef
    }
}

# Read timing views
# Standard cells come first, since the first library sets the units.
proc read_libraries {corners} {
    global platform_dir macro_masters partitions
    set lib_dir $platform_dir/lib/NLDM
    set tags [dict create slow SS typical TT fast FF]
    define_corners {*}$corners
    foreach corner $corners {
        set tag [dict get $tags $corner]
        foreach vt {LVT RVT SLVT} {
            foreach group {AO OA SIMPLE} {
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
            }
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        # The macros ship one view, used at every corner.
        foreach master $macro_masters {
            read_liberty -corner $corner $lib_dir/$master.lib
        }
        foreach partition $partitions {
            set lib [partition_dir $partition]/$partition.$corner.lib
            if {![file exists $lib]} {
                error "missing timing view $lib: build the views of $partition first"
            }
            read_liberty -corner $corner $lib
        }
    }
}

# Set wires and cell choices
proc set_layout_defaults {} {
    global platform_dir min_routing_layer max_routing_layer
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
}

proc stage_banner {text} {
    puts "\n== $::level: $text"
}

# Write stage checkpoints
proc write_stage {name} {
    global build_dir
    stage_banner "writing $name"
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# Give each input port a buffer of its own again
# Timing repair can hang logic on a port's net beside the port's buffer, and sign-off wants a buffer alone there.
proc mend_port_buffers {buffer_cell} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set mended 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
            continue
        }
        if {[$bterm getName] in $clock_ports} {
            continue
        }
        if {[llength [$net getITerms]] < 2} {
            continue
        }
        set loads [get_pins -of_objects [get_nets -of_objects [get_ports [$bterm getName]]] -filter "direction == input"]
        insert_buffer -buffer_cell $buffer_cell -load_pins $loads -buffer_name port_buffer
        incr mended
    }
    puts "Port buffers: $mended inputs given their own buffer again"
}

