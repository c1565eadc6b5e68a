# Level views

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set view $::env(PARTITION_VIEW)

# Read the partitions' views of the same revision
if {[info exists ::env(PARTITION_SUFFIX)] && $::env(PARTITION_SUFFIX) ne ""} {
    proc partition_dir {name} {
        return [file join [file dirname $::build_dir] $name$::env(PARTITION_SUFFIX)]
    }
}

# Write the abstract
if {$view eq "abstract"} {
    stage_banner "abstract"
    read_db $build_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
    puts "Abstract of $level written"
    exit
}

# Write the timing view of one corner
# Each corner gets a session of its own, since with several loaded the fast view takes slow delays.
stage_banner "timing view at $view"
read_libraries [list $view]
read_db $build_dir/6_final.odb

# Leave out port drivers, which the model would count into every arc.
set ::skip_port_drivers 1
set ::clock_tree_built 1
read_sdc $build_dir/synth.sdc
set_propagated_clock [all_clocks]
read_spef -corner $view $build_dir/6_final.spef

write_timing_model -corner $view -library_name ${level}_$view $build_dir/$level.$view.lib
puts "Timing view of $level at $view written"
